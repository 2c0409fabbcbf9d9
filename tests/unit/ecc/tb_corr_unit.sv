// Correction unit testbench

module tb_corr_unit;

  timeunit 1ns;
  timeprecision 1ps;

  import ecc_ref_pkg::*;

  localparam int TAGW = 8;
  localparam longint EXPECTED_LATENCY = 22;
  localparam int EXPECTED_INTERVAL = 10;

  typedef enum int {
    KIND_CLEAN_ERASED,
    KIND_ERRORS,
    KIND_MIXED,
    KIND_FIVE_ERRORS,
    KIND_BEYOND_RADIUS,
    KIND_MANY_ERASURES,
    KIND_POISON,
    KIND_COUNT
  } kind_t;

  typedef struct {
    int index;
    kind_t kind;
    logic [319:0] received;
    logic [39:0] mask;
    logic [63:0] syn;
    bit expect_ok;
    logic [319:0] expect_errata;
    longint start_cycle;
  } case_t;

  logic clk;
  logic rst;
  logic start;
  logic ready;
  logic [63:0] syn;
  logic [39:0] era_mask;
  logic [TAGW-1:0] tag_in;
  logic done;
  logic [TAGW-1:0] tag_out;
  logic uncorrectable;
  logic [255:0] err;

  ibecc_corr_unit #(.TAGW(TAGW)) dut (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .ready         (ready),
    .syn           (syn),
    .era_mask      (era_mask),
    .tag_in        (tag_in),
    .done          (done),
    .tag_out       (tag_out),
    .uncorrectable (uncorrectable),
    .err           (err)
  );

  case_t pending [$];
  longint cycle;
  int errors_seen;
  int completed;
  int dropped;
  int miscorrected [KIND_COUNT];
  int flagged [KIND_COUNT];
  int issued [KIND_COUNT];
  int erased_unchanged;
  longint last_accept;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic string kind_name(kind_t kind);
    case (kind)
      KIND_CLEAN_ERASED: return "clean with erasures";
      KIND_ERRORS: return "1..4 errors";
      KIND_MIXED: return "erasures and errors, 2e+f<=8";
      KIND_FIVE_ERRORS: return "5 errors";
      KIND_BEYOND_RADIUS: return "erasures and errors, 2e+f=9..10";
      KIND_MANY_ERASURES: return "9..12 erasures";
      KIND_POISON: return "poison pattern";
      default: return "unknown";
    endcase
  endfunction

  // pick distinct positions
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

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32*w +: 32] = $urandom();
    end
    return data;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // build one codeword with its errata
  function automatic case_t make_case(int index, kind_t kind);
    case_t item;
    logic [255:0] data;
    logic [319:0] codeword;
    logic [319:0] injected;
    logic [39:0] error_mask;
    int erasures;
    int errors;
    bit decoded;
    data = random_data();
    codeword = {data, rs_model::encode(data)};
    injected = '0;
    erasures = 0;
    errors = 0;
    case (kind)
      KIND_CLEAN_ERASED: begin
        erasures = $urandom_range(8, 0);
      end
      KIND_ERRORS: begin
        errors = $urandom_range(4, 1);
      end
      KIND_MIXED: begin
        erasures = $urandom_range(8, 1);
        errors = $urandom_range((8 - erasures) / 2, 0);
      end
      KIND_FIVE_ERRORS: begin
        errors = 5;
      end
      KIND_BEYOND_RADIUS: begin
        erasures = $urandom_range(8, 1);
        errors = (8 - erasures) / 2 + 1;
      end
      KIND_MANY_ERASURES: begin
        erasures = $urandom_range(12, 9);
        errors = $urandom_range(1, 0);
      end
      default: begin
      end
    endcase
    item.mask = pick_positions(erasures, '0);
    error_mask = pick_positions(errors, item.mask);
    for (int n = 0; n < 40; n++) begin
      if (item.mask[n] && kind != KIND_CLEAN_ERASED) begin
        injected[8*n +: 8] = 8'($urandom_range(255, 0));
      end
      if (error_mask[n]) begin
        injected[8*n +: 8] = 8'($urandom_range(255, 1));
      end
    end
    if (kind == KIND_POISON) begin
      injected[39:0] = {5{8'hFF}};
    end
    item.index = index;
    item.kind = kind;
    item.received = codeword ^ injected;
    item.syn = rs_model::syndromes(item.received);
    decoded = rs_model::decode(item.syn, item.mask, item.expect_errata);
    item.expect_ok = decoded;

    // the reference must return the injected errata inside the radius
    if (kind inside {KIND_CLEAN_ERASED, KIND_ERRORS, KIND_MIXED}) begin
      if (!decoded || item.expect_errata != injected) begin
        fail($sformatf("reference model missed a correctable word, case %0d kind %s", index, kind_name(kind)));
      end
    end
    if (kind inside {KIND_MANY_ERASURES, KIND_POISON} && decoded) begin
      fail($sformatf("reference model decoded case %0d kind %s", index, kind_name(kind)));
    end
    return item;
  endfunction

  // confirm a claimed correction by re-encoding and measuring the distance
  function automatic bit within_radius(case_t item, logic [255:0] correction);
    logic [255:0] data;
    logic [319:0] corrected;
    int distance;
    data = item.received[319:64] ^ correction;
    corrected = {data, rs_model::encode(data)};
    distance = 0;
    for (int n = 0; n < 40; n++) begin
      if (corrected[8*n +: 8] != item.received[8*n +: 8] && !item.mask[n]) begin
        distance++;
      end
    end
    return 2 * distance + $countones(item.mask) <= 8;
  endfunction

  // check every completion against the reference
  always @(posedge clk) begin
    if (!rst && done) begin
      case_t item;
      logic [255:0] expect_err;
      if (pending.size() == 0) begin
        fail($sformatf("done without a pending word at cycle %0d", cycle));
      end
      else begin
        item = pending.pop_front();
        expect_err = item.expect_ok ? item.expect_errata[319:64] : '0;
        if (tag_out != TAGW'(item.index)) begin
          fail($sformatf("case %0d: tag %0d, expected %0d", item.index, tag_out, item.index % (1 << TAGW)));
        end
        if (cycle - item.start_cycle != EXPECTED_LATENCY) begin
          fail($sformatf("case %0d: latency %0d cycles, expected %0d", item.index, cycle - item.start_cycle, EXPECTED_LATENCY));
        end
        if (uncorrectable != !item.expect_ok || err != expect_err) begin
          fail($sformatf("case %0d kind %s: uncorrectable %0b err %h, expected %0b err %h", item.index,
                   kind_name(item.kind), uncorrectable, err, !item.expect_ok, expect_err));
        end
        if (!uncorrectable && !within_radius(item, err)) begin
          fail($sformatf("case %0d: claimed correction is not a codeword within the radius", item.index));
        end
        if (!uncorrectable) begin
          if (item.kind inside {KIND_FIVE_ERRORS, KIND_BEYOND_RADIUS}) begin
            miscorrected[item.kind]++;
          end
          for (int n = 0; n < 40; n++) begin
            if (item.mask[n] && item.expect_errata[8*n +: 8] == 8'h00) begin
              erased_unchanged++;
              break;
            end
          end
        end
        else begin
          flagged[item.kind]++;
        end
        completed++;
      end
    end
  end

  // send a word, raising start before or after ready
  task automatic send(case_t item, int gap, bit early);
    repeat (gap) @(negedge clk);
    @(negedge clk);
    if (!early) begin
      while (!ready) begin
        @(negedge clk);
      end
    end
    start = 1'b1;
    syn = item.syn;
    era_mask = item.mask;
    tag_in = TAGW'(item.index);
    @(posedge clk);
    while (!ready) begin
      @(posedge clk);
    end
    item.start_cycle = cycle;
    last_accept = cycle;
    pending.push_back(item);
    @(negedge clk);
    start = 1'b0;
    syn = 'x;
    era_mask = 'x;
    tag_in = 'x;
  endtask

  // report a mismatch, printing the first few
  function automatic void fail(string message);
    if (errors_seen < 20) begin
      $display("FAIL %s", message);
    end
    errors_seen++;
  endfunction

  task automatic drain();
    while (pending.size() != 0) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  initial begin
    int per_kind;
    int seed;
    int index;
    if (!$value$plusargs("cases=%d", per_kind)) begin
      per_kind = 3000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rs_model::init();
    $display("tb_corr_unit: seed %0d, %0d words per kind", seed, per_kind);
    cycle = 0;
    errors_seen = 0;
    completed = 0;
    dropped = 0;
    erased_unchanged = 0;
    start = 1'b0;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    index = 0;

    // run each kind with random gaps
    for (int k = 0; k < int'(KIND_COUNT); k++) begin
      int errors_before;
      errors_before = errors_seen;
      for (int i = 0; i < per_kind; i++) begin
        send(make_case(index, kind_t'(k)), $urandom_range(3, 0) == 0 ? $urandom_range(12, 0) : 0, 1'($urandom_range(1, 0)));
        issued[k]++;
        index++;
      end
      drain();
      $display("  %-34s %0d words, %0d uncorrectable, %0d mismatches", kind_name(kind_t'(k)), issued[k],
               flagged[k], errors_seen - errors_before);
    end

    // measure the start interval back to back
    begin
      longint first_accept;
      send(make_case(index, KIND_ERRORS), 0, 1'b1);
      index++;
      first_accept = last_accept;
      for (int i = 1; i < 100; i++) begin
        send(make_case(index, KIND_MIXED), 0, 1'b1);
        index++;
      end
      drain();
      $display("  back to back: 100 words accepted over %0d cycles, one every %0d", last_accept - first_accept,
               (last_accept - first_accept) / 99);
      if (last_accept - first_accept != 99 * EXPECTED_INTERVAL) begin
        fail($sformatf("start interval is not %0d cycles", EXPECTED_INTERVAL));
      end
    end

    // reset in the middle of two words, then decode again
    begin
      int lost;
      send(make_case(index, KIND_ERRORS), 0, 1'b1);
      index++;
      send(make_case(index, KIND_ERRORS), 0, 1'b1);
      index++;
      repeat ($urandom_range(15, 1)) @(posedge clk);
      @(negedge clk);
      rst = 1'b1;
      lost = pending.size();
      pending.delete();
      dropped += lost;
      repeat (2) @(negedge clk);
      rst = 1'b0;
      if (!ready) begin
        fail("not ready after reset");
      end
      for (int i = 0; i < 50; i++) begin
        send(make_case(index, kind_t'($urandom_range(int'(KIND_COUNT) - 1, 0))), $urandom_range(2, 0), 1'b0);
        index++;
      end
      drain();
      $display("  reset during decoding: %0d words dropped, 50 words after reset checked", lost);
    end

    $display("  5 errors decoded to another codeword: %0d of %0d", miscorrected[KIND_FIVE_ERRORS], issued[KIND_FIVE_ERRORS]);
    $display("  2e+f=9..10 decoded to another codeword: %0d of %0d", miscorrected[KIND_BEYOND_RADIUS], issued[KIND_BEYOND_RADIUS]);
    $display("  corrected words with an erased symbol left unchanged: %0d", erased_unchanged);
    if (completed + dropped != index) begin
      fail($sformatf("%0d words sent, %0d completed, %0d dropped by reset", index, completed, dropped));
    end
    if (errors_seen == 0) begin
      $display("PASS tb_corr_unit: %0d words checked", completed);
    end
    else begin
      $display("FAIL tb_corr_unit: %0d errors in %0d words", errors_seen, completed);
      $fatal(1, "testbench failed");
    end
    $finish;
  end

endmodule
