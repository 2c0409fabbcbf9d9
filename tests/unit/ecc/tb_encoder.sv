// Encoder testbench

module tb_encoder;

  timeunit 1ns;
  timeprecision 1ps;

  import ecc_ref_pkg::*;

  localparam int PACKAGE_LATENCY = ibecc_pkg::ENC_LAT;

  logic clk;
  logic rst;
  logic in_valid;
  logic [255:0] in_data;
  logic out_valid;
  logic [63:0] out_check;
  logic [255:0] data_delayed [8];
  logic [255:0] encoded_data;
  logic syn_valid;
  logic [63:0] syn;

  ibecc_encoder dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_check (out_check)
  );

  // Run every encoded word through the syndrome calculator.
  ibecc_syndrome u_syndrome (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (out_valid),
    .in_data   (encoded_data),
    .in_check  (out_check),
    .out_valid (syn_valid),
    .out_syn   (syn)
  );

  logic expect_valid [$];
  logic [63:0] expect_check [$];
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

  // delay the data to meet its check symbols
  always @(posedge clk) begin
    data_delayed[0] <= in_data;
    for (int i = 1; i < 8; i++) begin
      data_delayed[i] <= data_delayed[i-1];
    end
  end

  assign encoded_data = data_delayed[latency-1];

  // compare check symbols with polynomial division
  always @(posedge clk) begin
    if (checking && expect_valid.size() > latency) begin
      logic valid;
      logic [63:0] check;
      valid = expect_valid.pop_front();
      check = expect_check.pop_front();
      if (out_valid !== valid) begin
        fail($sformatf("out_valid %b, expected %b", out_valid, valid));
      end
      else if (valid) begin
        if (out_check !== check) begin
          fail($sformatf("check %h, expected %h", out_check, check));
        end
        checked++;
      end
    end
    if (checking && syn_valid === 1'b1) begin
      if (syn !== '0) begin
        fail($sformatf("encoded word has syndromes %h", syn));
      end
      zero_checked++;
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
  task automatic drive(bit valid, logic [255:0] data);
    @(negedge clk);
    in_valid = valid;
    in_data = data;
    expect_valid.push_back(valid);
    expect_check.push_back(rs_model::encode(data));
  endtask

  initial begin
    int count;
    int seed;
    if (!$value$plusargs("cases=%d", count)) begin
      count = 10000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rs_model::init();
    errors_seen = 0;
    checked = 0;
    zero_checked = 0;
    $display("tb_encoder: seed %0d, %0d random words", seed, count);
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
    repeat (latency + 1) drive(1'b0, '0);

    // random data with random gaps
    for (int i = 0; i < count; i++) begin
      drive($urandom_range(4, 0) != 0, random_data());
    end
    $display("  %0d random words sent", count);

    // single bits and all ones
    for (int b = 0; b < 256; b++) begin
      drive(1'b1, 256'(1) << b);
    end
    drive(1'b1, '1);
    drive(1'b1, '0);
    $display("  258 directed words sent");

    repeat (2 * latency + 1) drive(1'b0, '0);
    if (errors_seen == 0 && checked > 0 && zero_checked == checked) begin
      $display("PASS tb_encoder: %0d words checked, %0d syndromes zero", checked, zero_checked);
    end
    else begin
      $display("FAIL tb_encoder: %0d errors, %0d words checked, %0d syndromes zero", errors_seen, checked, zero_checked);
      $fatal(1, "testbench failed");
    end
    $finish;
  end

endmodule
