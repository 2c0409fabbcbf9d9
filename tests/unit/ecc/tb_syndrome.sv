// Syndrome calculator testbench

module tb_syndrome;

  timeunit 1ns;
  timeprecision 1ps;

  import ecc_ref_pkg::*;

  localparam int PACKAGE_LATENCY = ibecc_pkg::SYN_LAT;

  logic clk;
  logic rst;
  logic in_valid;
  logic [255:0] in_data;
  logic [63:0] in_check;
  logic out_valid;
  logic [63:0] out_syn;

  ibecc_syndrome dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_check  (in_check),
    .out_valid (out_valid),
    .out_syn   (out_syn)
  );

  logic expect_valid [$];
  logic [63:0] expect_syn [$];
  int errors_seen;
  int checked;
  int zero_checked;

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

  // compare outputs with the inputs of two cycles before
  always @(posedge clk) begin
    if (checking && expect_valid.size() > latency) begin
      logic valid;
      logic [63:0] syn;
      valid = expect_valid.pop_front();
      syn = expect_syn.pop_front();
      if (out_valid !== valid) begin
        fail($sformatf("out_valid %b, expected %b", out_valid, valid));
      end
      else if (valid) begin
        if (out_syn !== syn) begin
          fail($sformatf("syndromes %h, expected %h", out_syn, syn));
        end
        checked++;
      end
    end
  end

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32*w +: 32] = $urandom();
    end
    return data;
  endfunction

  // drive one input cycle
  task automatic drive(bit valid, logic [319:0] word);
    @(negedge clk);
    in_valid = valid;
    in_data = word[319:64];
    in_check = word[63:0];
    expect_valid.push_back(valid);
    expect_syn.push_back(rs_model::syndromes(word));
  endtask

  initial begin
    int count;
    int seed;
    logic [255:0] data;
    logic [319:0] word;
    int position;
    if (!$value$plusargs("cases=%d", count)) begin
      count = 5000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rs_model::init();
    errors_seen = 0;
    checked = 0;
    $display("tb_syndrome: seed %0d, %0d words per kind", seed, count);
    // drop a word in flight at a reset
    rst = 1'b1;
    in_valid = 1'b0;
    checking = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    in_valid = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;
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
    $display("  latency %0d cycles, package constant %0d", latency, PACKAGE_LATENCY);
    if (latency != PACKAGE_LATENCY) begin
      fail("latency differs from the package constant");
    end
    checking = 1'b1;

    in_valid = 1'b0;
    repeat (latency) drive(1'b0, '0);

    // encoded words give zero syndromes
    zero_checked = 0;
    for (int i = 0; i < count; i++) begin
      data = random_data();
      word = {data, rs_model::encode(data)};
      if (rs_model::syndromes(word) != '0) begin
        fail("reference syndromes of a codeword are not zero");
      end
      drive(1'b1, word);
      zero_checked++;
      if ($urandom_range(3, 0) == 0) begin
        drive(1'b0, {random_data(), 64'($urandom())});
      end
    end
    $display("  %0d codewords sent, all expected zero", zero_checked);

    // random words with random symbol errors
    for (int i = 0; i < count; i++) begin
      data = random_data();
      word = {data, rs_model::encode(data)};
      for (int e = $urandom_range(6, 1); e > 0; e--) begin
        position = $urandom_range(39, 0);
        word[8*position +: 8] ^= 8'($urandom_range(255, 1));
      end
      drive($urandom_range(4, 0) != 0, word);
    end
    $display("  %0d words with errors sent", count);

    // single bits in every position
    for (int b = 0; b < 320; b++) begin
      drive(1'b1, 320'(1) << b);
    end
    $display("  320 single-bit words sent");

    repeat (latency + 1) drive(1'b0, '0);
    if (errors_seen == 0 && checked > 0) begin
      $display("PASS tb_syndrome: %0d words checked", checked);
    end
    else begin
      $display("FAIL tb_syndrome: %0d errors in %0d words", errors_seen, checked);
      $fatal(1, "testbench failed");
    end
    $finish;
  end

endmodule
