// Erasure fast path testbench

module tb_erasure_fix;

  timeunit 1ns;
  timeprecision 1ps;

  import ecc_ref_pkg::*;

  localparam int PACKAGE_LATENCY = ibecc_pkg::ERA_LAT;

  typedef enum int {
    KIND_CLEAN,
    KIND_ONE_ERASURE,
    KIND_TWO_ERASURES,
    KIND_ONE_ERASURE_ONE_ERROR,
    KIND_TWO_ERASURES_ONE_ERROR,
    KIND_MANY_ERASURES,
    KIND_ERRORS_ONLY,
    KIND_COUNT
  } kind_t;

  typedef struct {
    logic valid;
    kind_t kind;
    logic clean;
    logic fixed;
    logic [255:0] err;
  } expect_t;

  logic clk;
  logic rst;
  logic in_valid;
  logic [63:0] in_syn;
  logic [39:0] in_era_mask;
  logic out_valid;
  logic out_clean;
  logic out_fixed;
  logic [255:0] out_err;
  logic out_to_unit;
  logic syn_valid_q;
  logic [63:0] syn_q;

  // Delay the syndromes by one register, because the unit takes the mask a cycle ahead of them.
  always @(posedge clk) begin
    syn_valid_q <= in_valid;
    syn_q <= in_syn;
  end

  ibecc_erasure_fix dut (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (syn_valid_q),
    .in_syn      (syn_q),
    .in_era_mask (in_era_mask),
    .out_valid   (out_valid),
    .out_clean   (out_clean),
    .out_fixed   (out_fixed),
    .out_err     (out_err),
    .out_to_unit (out_to_unit)
  );

  expect_t expected [$];
  int errors_seen;
  int checked;
  int outcome_clean [KIND_COUNT];
  int outcome_fixed [KIND_COUNT];
  int outcome_unit [KIND_COUNT];

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // the monitor follows the measured latency, so a mismatch with the package shows once
  int latency;
  bit checking;

  function automatic void fail(string message);
    if (errors_seen < 20) begin
      $display("FAIL %s", message);
    end
    errors_seen++;
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      KIND_CLEAN: return "no error, 0..4 erasures";
      KIND_ONE_ERASURE: return "1 erasure";
      KIND_TWO_ERASURES: return "2 erasures";
      KIND_ONE_ERASURE_ONE_ERROR: return "1 erasure and 1 error";
      KIND_TWO_ERASURES_ONE_ERROR: return "2 erasures and 1 error";
      KIND_MANY_ERASURES: return "3..8 erasures";
      KIND_ERRORS_ONLY: return "1..4 errors, no erasure";
      default: return "unknown";
    endcase
  endfunction

  // compare outputs with the inputs of two cycles before
  always @(posedge clk) begin
    if (checking && expected.size() > latency) begin
      expect_t item;
      item = expected.pop_front();
      if (out_valid !== item.valid) begin
        fail($sformatf("out_valid %b, expected %b", out_valid, item.valid));
      end
      else if (item.valid) begin
        if (out_clean !== item.clean || out_fixed !== item.fixed || out_to_unit !== (!item.clean && !item.fixed)
            || out_err !== item.err) begin
          fail($sformatf("kind %s: clean %b fixed %b to_unit %b err %h, expected clean %b fixed %b err %h",
                         kind_name(item.kind), out_clean, out_fixed, out_to_unit, out_err, item.clean, item.fixed,
                         item.err));
        end
        outcome_clean[item.kind] += int'(out_clean);
        outcome_fixed[item.kind] += int'(out_fixed);
        outcome_unit[item.kind] += int'(out_to_unit);
        checked++;
      end
    end
  end

  function automatic logic [39:0] pick_positions(int count, logic [39:0] taken);
    logic [39:0] chosen;
    int n;
    chosen = '0;
    for (int k = 0; k < count; k++) begin
      do begin
        n = $urandom_range(39, 0);
      end while (chosen[n] || taken[n]);
      chosen[n] = 1'b1;
    end
    return chosen;
  endfunction

  // find values on one or two erased positions that give these syndromes
  function automatic bit solve_erasures(logic [63:0] syn, logic [39:0] mask, output logic [319:0] pattern);
    int position [2];
    int count;
    int s0;
    int s1;
    int x0;
    int x1;
    int value1;
    pattern = '0;
    count = 0;
    for (int n = 0; n < 40; n++) begin
      if (mask[n] && count < 2) begin
        position[count] = n;
      end
      count += int'(mask[n]);
    end
    if (count < 1 || count > 2) begin
      return 0;
    end
    s0 = int'(syn[7:0]);
    s1 = int'(syn[15:8]);
    if (count == 1) begin
      pattern[8*position[0] +: 8] = 8'(s0);
    end
    else begin
      x0 = rs_model::alpha_pow(position[0]);
      x1 = rs_model::alpha_pow(position[1]);
      value1 = rs_model::mul(s1 ^ rs_model::mul(x0, s0), rs_model::inv(x0 ^ x1));
      pattern[8*position[1] +: 8] = 8'(value1);
      pattern[8*position[0] +: 8] = 8'(s0 ^ value1);
    end
    return rs_model::syndromes(pattern) == syn;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32*w +: 32] = $urandom();
    end
    return data;
  endfunction

  // build and drive one word
  task automatic drive(bit valid, kind_t kind);
    logic [255:0] data;
    logic [319:0] word;
    logic [39:0] mask;
    logic [39:0] error_mask;
    logic [319:0] pattern;
    expect_t item;
    int erasures;
    int errors;
    data = random_data();
    word = {data, rs_model::encode(data)};
    erasures = 0;
    errors = 0;
    case (kind)
      KIND_CLEAN: erasures = $urandom_range(4, 0);
      KIND_ONE_ERASURE: erasures = 1;
      KIND_TWO_ERASURES: erasures = 2;
      KIND_ONE_ERASURE_ONE_ERROR: begin
        erasures = 1;
        errors = 1;
      end
      KIND_TWO_ERASURES_ONE_ERROR: begin
        erasures = 2;
        errors = 1;
      end
      KIND_MANY_ERASURES: erasures = $urandom_range(8, 3);
      default: errors = $urandom_range(4, 1);
    endcase
    mask = pick_positions(erasures, '0);
    error_mask = pick_positions(errors, mask);
    for (int n = 0; n < 40; n++) begin
      if (mask[n] && kind != KIND_CLEAN) begin
        word[8*n +: 8] ^= 8'($urandom_range(255, 0));
      end
      if (error_mask[n]) begin
        word[8*n +: 8] ^= 8'($urandom_range(255, 1));
      end
    end

    @(negedge clk);
    in_valid = valid;
    in_syn = rs_model::syndromes(word);
    in_era_mask = mask;
    item.valid = valid;
    item.kind = kind;
    item.clean = in_syn == '0;
    item.fixed = !item.clean && solve_erasures(in_syn, mask, pattern);
    item.err = item.fixed ? pattern[319:64] : '0;
    expected.push_back(item);
  endtask

  initial begin
    int count;
    int seed;
    if (!$value$plusargs("cases=%d", count)) begin
      count = 4000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rs_model::init();
    errors_seen = 0;
    checked = 0;
    $display("tb_erasure_fix: seed %0d, %0d words per kind", seed, count);
    // drop a word in flight at a reset
    rst = 1'b1;
    in_valid = 1'b0;
    checking = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    in_valid = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    repeat (8) begin
      if (out_valid !== 1'b0) begin
        fail("a word in flight at a reset came out after it");
      end
      @(negedge clk);
    end
    // measure the latency with a single word
    in_valid = 1'b0;
    checking = 1'b0;
    repeat (4) @(negedge clk);
    in_valid = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;
    latency = 1;
    while (out_valid !== 1'b1 && latency < 8) begin
      @(negedge clk);
      latency++;
    end
    repeat (8) @(negedge clk);
    $display("  latency %0d cycles with the syndrome register, package constant %0d", latency, PACKAGE_LATENCY);
    if (latency != PACKAGE_LATENCY + 1) begin
      fail("latency differs from the package constant");
    end
    checking = 1'b1;

    in_valid = 1'b0;
    repeat (latency) drive(1'b0, KIND_CLEAN);

    // send each kind with random gaps
    for (int k = 0; k < int'(KIND_COUNT); k++) begin
      for (int i = 0; i < count; i++) begin
        drive($urandom_range(4, 0) != 0, kind_t'(k));
      end
      repeat (latency + 1) drive(1'b0, KIND_CLEAN);
      $display("  %-26s clean %0d, fixed %0d, to the units %0d", kind_name(kind_t'(k)), outcome_clean[k],
               outcome_fixed[k], outcome_unit[k]);
    end

    // interleave every kind
    for (int i = 0; i < count; i++) begin
      drive(1'b1, kind_t'($urandom_range(int'(KIND_COUNT) - 1, 0)));
    end
    repeat (latency + 1) drive(1'b0, KIND_CLEAN);
    $display("  %0d mixed words sent back to back", count);

    if (outcome_fixed[KIND_ONE_ERASURE] == 0 || outcome_fixed[KIND_TWO_ERASURES] == 0
        || outcome_unit[KIND_ONE_ERASURE_ONE_ERROR] == 0) begin
      fail("a required outcome was never seen");
    end
    if (errors_seen == 0 && checked > 0) begin
      $display("PASS tb_erasure_fix: %0d words checked", checked);
    end
    else begin
      $display("FAIL tb_erasure_fix: %0d errors in %0d words", errors_seen, checked);
      $fatal(1, "testbench failed");
    end
    $finish;
  end

endmodule
