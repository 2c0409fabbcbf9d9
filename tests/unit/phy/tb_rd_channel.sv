// Read channel testbench

module tb_rd_channel;

  localparam int CORE_PERIOD = 1000;
  localparam int PIN_DELAY = 200;

  logic clk_core = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b1;
  logic core_rst_n;
  logic core_rst;
  logic phy_rvalid = 1'b0;
  logic [127:0] phy_rdata = '0;
  logic lane_ready;
  logic [1:0] lane_empty;
  logic [1:0] lane_pop = '0;
  logic [127:0] lane_data;

  // clock and traffic settings of the running scenario
  bit rclk_running = 1'b0;
  int rclk_high = 500;
  int rclk_low = 500;
  bit send_enable = 1'b0;
  int send_percent = 100;
  int pop_percent = 100;
  bit monitor_enable = 1'b0;
  bit expect_not_ready = 1'b0;

  int errors = 0;
  int received [2];
  logic [63:0] expected [2][$];

  // latency of a beat into an empty FIFO
  bit measure_pending = 1'b0;
  longint measure_capture_time;
  longint latency_min = 1000000;
  longint latency_max = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // forwarded read clock
  initial begin
    forever begin
      wait (rclk_running);
      rclk = 1'b1;
      #(rclk_high);
      rclk = 1'b0;
      #(rclk_low);
    end
  end

  ibecc_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_async(rst_n),
    .rst_n_sync(core_rst_n)
  );

  assign core_rst = !core_rst_n;

  ibecc_rd_channel u_dut (
    .rclk(rclk),
    .rst_n(rst_n),
    .phy_rvalid(phy_rvalid),
    .phy_rdata(phy_rdata),
    .clk_core(clk_core),
    .core_rst(core_rst),
    .lane_ready(lane_ready),
    .lane_empty(lane_empty),
    .lane_pop(lane_pop),
    .lane_data(lane_data),
    .test_mode(1'b0)
  );

  function automatic int outstanding();
    return (expected[0].size() > expected[1].size()) ? expected[0].size() : expected[1].size();
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("  error at %0t: %s", $time, message);
    end
  endtask

  // Drive line halves of two beats after each rclk edge, inside the pin window. Hold back while the FIFO could fill.
  int beats_left = 0;

  always @(posedge rclk) begin
    #(PIN_DELAY);
    if (beats_left == 0 && send_enable && outstanding() <= 6 && $urandom_range(1, 100) <= send_percent) begin
      beats_left = 2;
    end
    if (beats_left > 0) begin
      phy_rvalid = 1'b1;
      phy_rdata = {$urandom(), $urandom(), $urandom(), $urandom()};
      expected[0].push_back(phy_rdata[63:0]);
      expected[1].push_back(phy_rdata[127:64]);
      if (measure_pending && outstanding() == 1) begin
        measure_capture_time = $time - PIN_DELAY + rclk_high + rclk_low;
      end
      beats_left--;
    end else begin
      phy_rvalid = 1'b0;
      phy_rdata = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
  end

  // pop, compare and check the reset state
  always @(negedge clk_core) begin
    if (monitor_enable) begin
      if (!lane_ready && lane_empty !== 2'b11) begin
        fail($sformatf("lane_empty %b while lane_ready is 0", lane_empty));
      end
      if (expect_not_ready && lane_ready !== 1'b0) begin
        fail("lane_ready set while rclk is stopped");
      end
      for (int lane = 0; lane < 2; lane++) begin
        lane_pop[lane] = 1'b0;
        if (lane_empty[lane] === 1'b0 && $urandom_range(1, 100) <= pop_percent) begin
          if (expected[lane].size() == 0) begin
            fail($sformatf("lane %0d: entry %h with nothing sent", lane, lane_data[64*lane +: 64]));
          end else begin
            logic [63:0] head;
            head = expected[lane].pop_front();
            if (lane_data[64*lane +: 64] !== head) begin
              fail($sformatf("lane %0d: read %h, expected %h", lane, lane_data[64*lane +: 64], head));
            end
          end
          received[lane]++;
          lane_pop[lane] = 1'b1;
        end
      end
    end else begin
      lane_pop = '0;
    end
  end

  // time the first non-empty core edge
  always @(posedge clk_core) begin
    #1;
    if (measure_pending && lane_empty[0] === 1'b0 && measure_capture_time > 0) begin
      if ($time - 1 - measure_capture_time < latency_min) begin
        latency_min = $time - 1 - measure_capture_time;
      end
      if ($time - 1 - measure_capture_time > latency_max) begin
        latency_max = $time - 1 - measure_capture_time;
      end
      measure_pending = 1'b0;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic start_rclk(input int phase, input int high, input int low);
    rclk_running = 1'b0;
    #(2100);
    @(posedge clk_core);
    #(phase);
    rclk_high = high;
    rclk_low = low;
    rclk_running = 1'b1;
  endtask

  task automatic apply_reset(input int length);
    send_enable = 1'b0;
    @(negedge rclk or negedge clk_core);
    #(37);
    rst_n = 1'b0;
    beats_left = 0;
    phy_rvalid = 1'b0;
    expected[0].delete();
    expected[1].delete();
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic drain(input string what);
    int waited;
    send_enable = 1'b0;
    waited = 0;
    while (outstanding() > 0 && waited < 200) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(20);
    if (outstanding() > 0) begin
      fail($sformatf("%s: %0d entries never arrived", what, outstanding()));
    end
  endtask

  task automatic run_traffic(input string what, input int cycles, input int send, input int pop);
    int start_count;
    start_count = received[0];
    send_percent = send;
    pop_percent = pop;
    send_enable = 1'b1;
    core_cycles(cycles);
    drain(what);
    pop_percent = 100;
    $display("  %s: %0d beats per lane in order", what, received[0] - start_count);
    if (received[0] - start_count < cycles / 8) begin
      fail($sformatf("%s: too little traffic", what));
    end
  endtask

  // one beat at a time into empty FIFOs
  task automatic measure_latency(input int count);
    for (int trial = 0; trial < count; trial++) begin
      measure_capture_time = 0;
      measure_pending = 1'b1;
      send_percent = 100;
      send_enable = 1'b1;
      wait (outstanding() > 0);
      send_enable = 1'b0;
      core_cycles(8);
      drain("latency");
      core_cycles($urandom_range(1, 5));
    end
  endtask

  initial begin
    // Assert the reset after time zero, so the asynchronous flops see an edge.
    #100;
    rst_n = 1'b0;

    // Give rclk three edges in the power-up reset, unless +rclk_dead_at_power_up is given. Without them, a
    // two-state run with random initial values can start the synchronizer at 0 and lane_ready at 1, a state
    // that the level-sensitive reset of the silicon never shows.
    if (!$test$plusargs("rclk_dead_at_power_up")) begin
      start_rclk(250, 500, 500);
      repeat (3) @(posedge rclk);
      rclk_running = 1'b0;
      $display("rclk stopped in the power-up reset after three edges");
    end else begin
      $display("rclk never started before the reset release");
    end

    // rclk stopped through reset release
    $display("rclk stopped through reset release");
    core_cycles(5);
    rst_n = 1'b1;
    core_cycles(3);
    monitor_enable = 1'b1;
    expect_not_ready = 1'b1;
    phy_rvalid = 1'b1;
    core_cycles(200);
    phy_rvalid = 1'b0;
    expect_not_ready = 1'b0;
    if (lane_ready !== 1'b0 || lane_empty !== 2'b11) begin
      fail("FIFO not empty while rclk is stopped");
    end
    $display("  lane_ready 0 and lanes empty for 200 cycles");

    // start rclk late, no traffic yet
    start_rclk(300, 500, 500);
    core_cycles(50);
    if (lane_ready !== 1'b1) begin
      fail("lane_ready not set after rclk started");
    end
    if (lane_empty !== 2'b11) begin
      fail("phantom entries after rclk started");
    end
    $display("  rclk started: lane_ready %b, lane_empty %b", lane_ready, lane_empty);
    run_traffic("first traffic", 2000, 100, 100);

    // same frequency, eight phases
    for (int phase = 0; phase < 1000; phase += 125) begin
      apply_reset(3000);
      start_rclk(phase, 500, 500);
      wait (lane_ready === 1'b1);
      core_cycles(2);
      run_traffic($sformatf("phase %0d ps, full rate", phase), 1500, 100, 100);
      run_traffic($sformatf("phase %0d ps, stalls", phase), 1500, 70, 50);
      measure_latency(4);
    end

    // small frequency offsets
    apply_reset(3000);
    start_rclk(411, 500, 499);
    wait (lane_ready === 1'b1);
    run_traffic("rclk 999 ps", 6000, 80, 90);
    measure_latency(20);
    apply_reset(3000);
    start_rclk(77, 501, 500);
    wait (lane_ready === 1'b1);
    run_traffic("rclk 1001 ps", 6000, 100, 100);
    measure_latency(20);
    $display("  latency from the capture edge to lane_empty 0: %0d to %0d ps", latency_min, latency_max);

    // reset in mid-traffic
    $display("rst_n in mid-traffic");
    start_rclk(250, 500, 500);
    for (int trial = 0; trial < 6; trial++) begin
      send_percent = 100;
      send_enable = 1'b1;
      core_cycles($urandom_range(20, 200));
      apply_reset(1000 + 1700 * trial);
      core_cycles(2);
      if (lane_empty !== 2'b11) begin
        fail("lanes not empty in reset");
      end
      core_cycles(60);
      if (lane_empty !== 2'b11) begin
        fail("old entries after reset");
      end
      run_traffic($sformatf("after reset %0d", trial), 500, 90, 80);
    end

    // reset with rclk stopped, then restart
    rclk_running = 1'b0;
    apply_reset(2500);
    expect_not_ready = 1'b1;
    core_cycles(100);
    expect_not_ready = 1'b0;
    start_rclk(640, 500, 500);
    wait (lane_ready === 1'b1);
    run_traffic("rclk restarted after reset", 1000, 100, 100);

    if (errors == 0) begin
      $display("PASS tb_rd_channel");
    end else begin
      $display("FAIL tb_rd_channel: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
