// Forwarded write clock testbench

module tb_wclk_fwd;

  logic clk_core = 1'b0;
  logic enable = 1'b0;
  logic test_en = 1'b0;
  logic wclk;

  int errors = 0;
  int wclk_rises = 0;
  realtime core_rise_time = 0;
  realtime core_fall_time = 0;

  always #500 clk_core = ~clk_core;

  ibecc_wclk_fwd u_dut (
    .clk_core(clk_core),
    .enable(enable),
    .test_en(test_en),
    .wclk(wclk)
  );

  always @(posedge clk_core) core_rise_time = $realtime;
  always @(negedge clk_core) core_fall_time = $realtime;

  // every wclk edge must be a full clk_core edge
  always @(posedge wclk) begin
    wclk_rises++;
    if ($realtime != core_rise_time || clk_core !== 1'b1) begin
      errors++;
      $display("  error at %0t: wclk rises away from a clk_core rise", $time);
    end
  end

  always @(negedge wclk) begin
    if ($realtime != core_fall_time && $realtime != 0) begin
      errors++;
      $display("  error at %0t: wclk falls away from a clk_core fall", $time);
    end
  end

  task automatic expect_rises(input string what, input int cycles, input int expected);
    int start;
    start = wclk_rises;
    repeat (cycles) @(posedge clk_core);
    #1;
    if (wclk_rises - start != expected) begin
      errors++;
      $display("  error: %s: %0d wclk rises in %0d cycles, expected %0d", what, wclk_rises - start, cycles, expected);
    end else begin
      $display("  %s: %0d wclk rises in %0d cycles", what, wclk_rises - start, cycles);
    end
  endtask

  initial begin
    $display("gated and forwarded write clock");
    repeat (3) @(posedge clk_core);
    expect_rises("disabled", 20, 0);

    // change the enable while the clock is high
    #200;
    enable = 1'b1;
    expect_rises("enabled", 20, 20);
    #300;
    enable = 1'b0;
    expect_rises("disabled while high", 20, 0);
    #700;
    test_en = 1'b1;
    expect_rises("test enable", 20, 20);
    #100;
    test_en = 1'b0;
    expect_rises("test enable off", 20, 0);

    // toggle the enable at random points
    for (int trial = 0; trial < 200; trial++) begin
      #($urandom_range(1, 2999));
      enable = $urandom_range(0, 1);
    end

    if (errors == 0) begin
      $display("PASS tb_wclk_fwd");
    end else begin
      $display("FAIL tb_wclk_fwd: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
