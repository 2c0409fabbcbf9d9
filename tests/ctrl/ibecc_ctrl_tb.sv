// CTRL writes against a busy flush and the edges of rst_n

`timescale 1ns/1ps

module ibecc_ctrl_tb;

  import ibecc_pkg::*;
  import ibecc_ref_map_pkg::*;
  import ibecc_tb_pkg::*;

  // cfg_clk runs at 5.1 core cycles, so its phase against clk_core walks through a whole core cycle every ten
  // cfg_clk cycles and the sweeps below meet the crossing in every phase
  localparam real CFG_PERIODS = 5.1;

  // rst_n against a register write, in core cycles from the request
  localparam int RESET_CYCLES = 40;
  localparam real ASSERT_FIRST = -4.0;
  localparam real ASSERT_LAST = 60.0;
  localparam real RELEASE_FIRST = -16.0;
  localparam real RELEASE_LAST = 6.0;
  localparam real RELEASE_LEAD = 20.0;
  localparam real OFFSET_STEP = 0.25;
  localparam int TRAFFIC_POINTS = 16;
  localparam real TRAFFIC_STEP = 2.25;

  // flushes
  localparam int FLUSH_LINES = 16;
  localparam int FLUSH_STEP = 3;
  localparam int HELD_DELAYS = 6;
  localparam int SECOND_FLUSH_WINDOW = 600;

  localparam bit [27:0] FLUSH_FIRST_GROUP = 28'h2000;
  localparam bit [27:0] TRAFFIC_FIRST_GROUP = 28'h2100;
  localparam bit [27:0] CHK_BASE_VALUE = 28'h600_0000;
  localparam logic [31:0] CHK_BASE_WRITTEN = 32'h0ABC_DEF0;
  localparam int WATCHDOG_CYCLES = 3000000;
  localparam bit [27:0] READ_FIRST_GROUP = 28'h2200;
  localparam int RCLK_EDGES_AFTER_RESET = 4;
  string only;

  // clocks and resets
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic rclk_a = 1'b0;
  logic rclk_b = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // core port
  logic core_req_valid;
  logic core_req_ready;
  logic [27:0] core_req_addr;
  logic [7:0] core_req_id;
  logic core_req_write;
  logic core_wr_valid;
  logic core_wr_ready;
  logic [255:0] core_wr_data;
  logic [31:0] core_wr_strb;
  logic core_rd_valid;
  logic core_rd_ready;
  logic [255:0] core_rd_data;
  logic [7:0] core_rd_id;
  logic [1:0] core_rd_status;
  logic core_rd_last;
  logic core_wack_valid;
  logic core_wack_ready;
  logic [7:0] core_wack_id;
  logic [1:0] core_wack_status;

  // PHY lanes
  logic phy_a_rvalid;
  logic [127:0] phy_a_rdata;
  logic [15:0] phy_a_rdmi;
  logic wclk_a;
  logic phy_a_wvalid;
  logic [127:0] phy_a_wdata;
  logic [15:0] phy_a_wdmi;
  logic phy_b_rvalid;
  logic [127:0] phy_b_rdata;
  logic [15:0] phy_b_rdmi;
  logic wclk_b;
  logic phy_b_wvalid;
  logic [127:0] phy_b_wdata;
  logic [15:0] phy_b_wdmi;

  // sequencer commands
  logic seq_a_valid;
  logic seq_a_ready;
  logic seq_a_write;
  logic seq_a_mask;
  logic [27:0] seq_a_addr;
  logic seq_a_idle;
  logic seq_b_valid;
  logic seq_b_ready;
  logic seq_b_write;
  logic seq_b_mask;
  logic [27:0] seq_b_addr;
  logic seq_b_idle;

  // register port and scan
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic reg_irq;
  logic [15:0] scan_out;

  ibecc dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_write(core_req_write),
    .core_wr_valid(core_wr_valid),
    .core_wr_ready(core_wr_ready),
    .core_wr_data(core_wr_data),
    .core_wr_strb(core_wr_strb),
    .core_rd_valid(core_rd_valid),
    .core_rd_ready(core_rd_ready),
    .core_rd_data(core_rd_data),
    .core_rd_id(core_rd_id),
    .core_rd_status(core_rd_status),
    .core_rd_last(core_rd_last),
    .core_wack_valid(core_wack_valid),
    .core_wack_ready(core_wack_ready),
    .core_wack_id(core_wack_id),
    .core_wack_status(core_wack_status),
    .rclk_a(rclk_a),
    .phy_a_rvalid(phy_a_rvalid),
    .phy_a_rdata(phy_a_rdata),
    .phy_a_rdmi(phy_a_rdmi),
    .wclk_a(wclk_a),
    .phy_a_wvalid(phy_a_wvalid),
    .phy_a_wdata(phy_a_wdata),
    .phy_a_wdmi(phy_a_wdmi),
    .rclk_b(rclk_b),
    .phy_b_rvalid(phy_b_rvalid),
    .phy_b_rdata(phy_b_rdata),
    .phy_b_rdmi(phy_b_rdmi),
    .wclk_b(wclk_b),
    .phy_b_wvalid(phy_b_wvalid),
    .phy_b_wdata(phy_b_wdata),
    .phy_b_wdmi(phy_b_wdmi),
    .seq_a_valid(seq_a_valid),
    .seq_a_ready(seq_a_ready),
    .seq_a_write(seq_a_write),
    .seq_a_mask(seq_a_mask),
    .seq_a_addr(seq_a_addr),
    .seq_a_idle(seq_a_idle),
    .seq_b_valid(seq_b_valid),
    .seq_b_ready(seq_b_ready),
    .seq_b_write(seq_b_write),
    .seq_b_mask(seq_b_mask),
    .seq_b_addr(seq_b_addr),
    .seq_b_idle(seq_b_idle),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .reg_irq(reg_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  ibecc_tb_core u_core (
    .clk(clk_core),
    .rst_n(rst_n),
    .req_valid(core_req_valid),
    .req_ready(core_req_ready),
    .req_addr(core_req_addr),
    .req_id(core_req_id),
    .req_write(core_req_write),
    .wr_valid(core_wr_valid),
    .wr_ready(core_wr_ready),
    .wr_data(core_wr_data),
    .wr_strb(core_wr_strb),
    .rd_valid(core_rd_valid),
    .rd_ready(core_rd_ready),
    .rd_data(core_rd_data),
    .rd_id(core_rd_id),
    .rd_status(core_rd_status),
    .rd_last(core_rd_last),
    .wack_valid(core_wack_valid),
    .wack_ready(core_wack_ready),
    .wack_id(core_wack_id),
    .wack_status(core_wack_status)
  );

  ibecc_tb_sequencer #(.CHANNEL(0)) u_seq_a (
    .clk_core(clk_core),
    .rclk(rclk_a),
    .rst_n(rst_n),
    .seq_valid(seq_a_valid),
    .seq_ready(seq_a_ready),
    .seq_write(seq_a_write),
    .seq_mask(seq_a_mask),
    .seq_addr(seq_a_addr),
    .seq_idle(seq_a_idle),
    .phy_rvalid(phy_a_rvalid),
    .phy_rdata(phy_a_rdata),
    .phy_rdmi(phy_a_rdmi),
    .wclk(wclk_a),
    .phy_wvalid(phy_a_wvalid),
    .phy_wdata(phy_a_wdata),
    .phy_wdmi(phy_a_wdmi)
  );

  ibecc_tb_sequencer #(.CHANNEL(1)) u_seq_b (
    .clk_core(clk_core),
    .rclk(rclk_b),
    .rst_n(rst_n),
    .seq_valid(seq_b_valid),
    .seq_ready(seq_b_ready),
    .seq_write(seq_b_write),
    .seq_mask(seq_b_mask),
    .seq_addr(seq_b_addr),
    .seq_idle(seq_b_idle),
    .phy_rvalid(phy_b_rvalid),
    .phy_rdata(phy_b_rdata),
    .phy_rdmi(phy_b_rdmi),
    .wclk(wclk_b),
    .phy_wvalid(phy_b_wvalid),
    .phy_wdata(phy_b_wdata),
    .phy_wdmi(phy_b_wdmi)
  );

  ibecc_tb_regs u_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .rst_n(rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .reg_irq(reg_irq)
  );

  ibecc_tb_slot_monitor u_slots (
    .clk(clk_core),
    .rst_n(rst_n),
    .a_valid(seq_a_valid),
    .a_ready(seq_a_ready),
    .a_write(seq_a_write),
    .a_mask(seq_a_mask),
    .a_addr(seq_a_addr),
    .a_idle(seq_a_idle),
    .b_valid(seq_b_valid),
    .b_ready(seq_b_ready),
    .b_write(seq_b_write),
    .b_mask(seq_b_mask),
    .b_addr(seq_b_addr),
    .b_idle(seq_b_idle),
    .req_valid(core_req_valid),
    .req_ready(core_req_ready),
    .req_write(core_req_write),
    .req_addr(core_req_addr)
  );

  always @(posedge clk_core)
    core_cycle++;

  // ports that would show an enabled block after a release of rst_n
  bit watch_enabled = 1'b0;
  int wclk_edges = 0;
  int ready_cycles = 0;

  always @(posedge wclk_a)
    if (watch_enabled)
      wclk_edges++;

  always @(posedge wclk_b)
    if (watch_enabled)
      wclk_edges++;

  always @(posedge clk_core)
    if (watch_enabled && core_req_ready === 1'b1)
      ready_cycles++;

  // One reg_ack rise per access and none while reg_req is 0. Both are sampled before each cfg_clk edge acts, so a
  // rise seen at one edge was made at the edge before, against the request sampled there. An access cut short by
  // cfg_rst_n gets none.
  logic ack_request_seen = 1'b0;
  logic ack_seen = 1'b0;
  int ack_rises = 0;
  int ack_checked = 0;

  always @(posedge cfg_clk) begin
    if (reset_has_acted && cfg_rst_n) begin
      if (reg_req === 1'b1 && ack_request_seen !== 1'b1)
        ack_rises = 0;
      if (reg_ack === 1'b1 && ack_seen !== 1'b1) begin
        if (ack_request_seen !== 1'b1)
          fail("register_ack_once", "reg_ack rose while reg_req is 0");
        else if (ack_rises > 0)
          fail("register_ack_once", "second reg_ack rise in one access");
        ack_rises++;
        ack_checked++;
      end
    end
    ack_request_seen = reg_req;
    ack_seen = reg_ack;
  end

  // times of the last rise of reg_ack and of every rise of reg_irq
  real ack_time = 0.0;
  real irq_rises [$];

  always @(posedge reg_ack)
    ack_time = $realtime;

  always @(posedge reg_irq)
    if (reset_has_acted)
      irq_rises.push_back($realtime);

  // Note the walker's state at each flush start. It serves the coverage of the sweep only; the checks use the ports.
  int start_states [$];

  always @(posedge clk_core)
    if (dut.flush_start === 1'b1)
      start_states.push_back(int'(dut.u_issue.u_flush.state_q));

  // Stop each rclk, when gated, except for the edges owed after a release of rst_n, while the channel has commands
  // in flight and for 8 edges after. An rclk stops only while low, so it never gives a short pulse.
  bit rclk_gated = 1'b0;
  int rclk_owed [2] = '{0, 0};
  int rclk_tail [2] = '{0, 0};
  int rclk_edges [2] = '{0, 0};

  function automatic bit rclk_on(int channel);
    int commands;
    commands = channel == 0 ? u_seq_a.in_flight() : u_seq_b.in_flight();
    return !rclk_gated || rclk_owed[channel] > 0 || commands > 0 || rclk_tail[channel] > 0;
  endfunction

  always @(posedge rclk_a) begin
    rclk_edges[0]++;
    if (rclk_owed[0] > 0)
      rclk_owed[0]--;
    rclk_tail[0] = u_seq_a.in_flight() > 0 ? 8 : (rclk_tail[0] > 0 ? rclk_tail[0] - 1 : 0);
  end

  always @(posedge rclk_b) begin
    rclk_edges[1]++;
    if (rclk_owed[1] > 0)
      rclk_owed[1]--;
    rclk_tail[1] = u_seq_b.in_flight() > 0 ? 8 : (rclk_tail[1] > 0 ? rclk_tail[1] - 1 : 0);
  end

  // clocks
  task automatic start_clocks();
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(0.37 * period_ns);
        forever #(period_ns * CFG_PERIODS / 2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #(0.3 * period_ns);
        forever begin
          #(period_ns / 2.0);
          if (rclk_a || rclk_on(0))
            rclk_a = ~rclk_a;
        end
      end
      begin
        #(0.7 * period_ns);
        forever begin
          #(period_ns / 2.0);
          if (rclk_b || rclk_on(1))
            rclk_b = ~rclk_b;
        end
      end
    join_none
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // hold both resets, release them between clock edges
  task automatic power_up_reset();
    #(0.1 * period_ns);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(20);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    #(1.7 * period_ns);
    cfg_rst_n = 1'b1;
    reset_has_acted = 1'b1;
    wait_cycles(20);
  endtask

  // wait for every response
  task automatic wait_quiet(string what, int limit = 20000);
    int waited;
    waited = 0;
    while (u_core.outstanding() > 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_core.outstanding() > 0)
      fail("progress", $sformatf("%s: %0d requests, %0d reads and %0d writes still open after %0d cycles", what,
                                 model.requests.size(), u_core.expected_reads.size(), u_core.expected_writes.size(),
                                 limit));
  endtask

  task automatic wait_sequencers_idle(int limit = 2000);
    int waited;
    waited = 0;
    while ((u_seq_a.in_flight() > 0 || u_seq_b.in_flight() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(8);
  endtask

  task automatic configure_and_enable();
    u_regs.write_register(REG_CHK_BASE, 32'(chk_base));
    u_regs.write_register(REG_WRITE_LAT, 32'(write_latency));
    u_regs.write_register(REG_IRQ_ENABLE, 32'h2);
    u_regs.write_register(REG_CTRL, 32'h1);
  endtask

  // wait until reg_irq has risen a number of times
  task automatic wait_irq_rises(int count, int limit);
    int waited;
    waited = 0;
    while (irq_rises.size() < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // ------------------------------------------------------------------
  // CTRL.flush written while a flush is busy

  real flush_baseline_ns = 0.0;
  int second_start_states [4] = '{0, 0, 0, 0};
  int flush_runs = 0;
  int flushes_restarted = 0;

  // Dirty one word of each of FLUSH_LINES check lines, flush, and write CTRL.flush again after a delay. With
  // held set, the sequencers hold the writes back, so the flush waits for them before its walk.
  task automatic flush_with_second_write(int delay, bit second, bit held, output real duration,
                                         input logic [31:0] second_data = 32'h3);
    real first_ack;
    real second_ack;
    real irq_time;
    real margin;
    logic [31:0] ignored;
    logic error;
    bit done;
    int flushes;
    int starts_before;
    int waited;
    logic [31:0] status;
    string what;
    if (!second)
      what = "flush without a second write";
    else if (held)
      what = $sformatf("second flush write %0d cycles after the first, writes held", delay);
    else
      what = $sformatf("second flush write %0d cycles after the first", delay);
    if (second && second_data != 32'h3)
      what = $sformatf("CTRL = %h written %0d cycles after the flush write", second_data, delay);
    flush_runs++;

    if (held) begin
      u_seq_a.hold_low_cycles = 150;
      u_seq_b.hold_low_cycles = 150;
    end
    /*verilator unroll_disable*/ for (int i = 0; i < FLUSH_LINES; i++)
      model.write({FLUSH_FIRST_GROUP[25:0] + 26'(i), 2'(i)}, model.random_line(), '1);
    if (held) begin
      waited = 0;
      while (model.requests.size() > 0 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
    end else begin
      wait_quiet({what, ", writes before the flush"});
      wait_sequencers_idle();
    end

    // both writes, each answered without an error
    starts_before = start_states.size();
    irq_rises.delete();
    u_regs.write_register(REG_CTRL, 32'h3);
    first_ack = ack_time;
    second_ack = 0.0;
    if (second) begin
      wait_cycles(delay);
      if (second_data[0]) begin
        u_regs.write_register(REG_CTRL, second_data);
      end else begin
        u_regs.access(1'b1, REG_CTRL, second_data, ignored, error, done);
        if (error !== 1'b1)
          fail("ctrl_enable_in_flush", $sformatf("%s: answered with reg_err %b", what, error));
      end
      second_ack = ack_time;
      if (!second_data[0]) begin
        if (start_states.size() != starts_before + 1)
          fail("ctrl_enable_in_flush", $sformatf("%s: %0d flush starts seen", what, start_states.size() - starts_before));
      end else if (start_states.size() == starts_before + 2)
        second_start_states[start_states[starts_before + 1]]++;
      else
        fail("test_setup", $sformatf("%s: %0d flush starts seen", what, start_states.size() - starts_before));
    end

    // Count the flushes that end by the rises of the flush-done interrupt, clearing it after each. A second flush
    // walks a clean cache and ends well within the window.
    wait_irq_rises(1, 4000);
    if (irq_rises.size() == 0) begin
      fail("flush_done", $sformatf("%s: no flush-done interrupt", what));
      irq_rises.push_back($realtime);
    end
    u_regs.write_register(REG_IRQ_STATUS, 32'h2);
    wait_irq_rises(2, SECOND_FLUSH_WINDOW);
    if (irq_rises.size() > 1)
      u_regs.write_register(REG_IRQ_STATUS, 32'h2);
    flushes = irq_rises.size();
    irq_time = irq_rises[0];
    u_regs.read_register(REG_STATUS, status);
    if (status[1:0] !== 2'b01)
      fail("flush_write_while_busy", $sformatf("%s: STATUS %h after the flush", what, status));
    u_regs.expect_register("flush_write_while_busy", REG_IRQ_STATUS, 32'h0);

    // The interrupt and the acknowledge reach cfg_clk through like synchronizers, so two cfg_clk cycles cover the
    // jitter between them.
    margin = 2.0 * CFG_PERIODS * period_ns;
    duration = irq_time - first_ack;
    if (!second && flushes != 1)
      fail("flush_once", $sformatf("%s: %0d flushes ended", what, flushes));
    if (second && second_ack < irq_time - margin) begin
      if (flushes != 1)
        fail("flush_write_while_busy", $sformatf("%s: acknowledged %0.1f ns before the flush ended, yet %0d flushes ran",
                                                 what, irq_time - second_ack, flushes));
      if (!held && (duration > flush_baseline_ns + margin || duration < flush_baseline_ns - margin))
        fail("flush_write_while_busy", $sformatf("%s: the flush took %0.1f ns from the first acknowledge, %0.1f ns without a second write",
                                                 what, duration, flush_baseline_ns));
    end
    if (second && !second_data[0] && flushes != 1)
      fail("ctrl_enable_in_flush", $sformatf("%s: %0d flushes ended", what, flushes));
    if (second && second_data[0] && second_ack > irq_time + margin && flushes != 2)
      fail("flush_after_end", $sformatf("%s: acknowledged %0.1f ns after the flush ended, yet %0d flushes ran",
                                        what, second_ack - irq_time, flushes));
    if (flushes == 2)
      flushes_restarted++;
    if (!held && duration > (256 + 4 * FLUSH_LINES + 24 + 20) * period_ns)
      fail("flush_walk_time", $sformatf("%s: the flush ended %0.1f ns after the acknowledge", what, duration));

    // every dirty word reaches the DRAM
    wait_sequencers_idle();
    if (model.lines_behind() > 0)
      fail("write_reaches_dram", $sformatf("%s: %0d line halves behind their latest data", what, model.lines_behind()));
    model.compare_dram({"ctrl: ", what});
  endtask

  task automatic test_flush_while_busy();
    real duration;
    $display("ctrl: CTRL.flush written while a flush is busy");
    flush_with_second_write(0, 1'b0, 1'b0, flush_baseline_ns);
    $display("ctrl: flush of %0d dirty lines ends %0.1f ns after its acknowledge", FLUSH_LINES, flush_baseline_ns);

    // second write at every third cycle through the flush, and at every cycle around its end
    for (int delay = 0; delay * period_ns < flush_baseline_ns + 40.0 * period_ns; delay += FLUSH_STEP)
      flush_with_second_write(delay, 1'b1, 1'b0, duration);
    for (int delay = int'(flush_baseline_ns / period_ns) - 60; delay * period_ns < flush_baseline_ns; delay++)
      flush_with_second_write(delay, 1'b1, 1'b0, duration);

    // second write while the flush waits for held writes
    for (int i = 0; i < HELD_DELAYS; i++)
      flush_with_second_write(i * 20, 1'b1, 1'b1, duration);

    $display("ctrl: %0d flushes, second start met the walker idle %0d, draining %0d, walking %0d, finishing %0d times; %0d second writes started a new flush",
             flush_runs, second_start_states[0], second_start_states[1], second_start_states[2], second_start_states[3],
             flushes_restarted);
    for (int state = 0; state < 4; state++)
      if (second_start_states[state] == 0)
        fail("flush_coverage", $sformatf("no second start met the walker in state %0d", state));
  endtask

  // ------------------------------------------------------------------
  // register writes that meet rst_n

  localparam int WRITE_KINDS = 3;
  localparam int STAGES = 9;
  localparam string KIND_NAMES [WRITE_KINDS] = '{"CTRL enable and flush", "CTRL flush", "CHK_BASE"};
  localparam string STAGE_NAMES [STAGES] = '{"reset first", "request not sampled", "request in synchronizer",
                                             "request crossed", "bank access", "bank answered",
                                             "acknowledge crossing", "acknowledged", "finished"};

  int stage_hits [WRITE_KINDS][STAGES];
  int stage_failures [WRITE_KINDS][STAGES];
  int refused_writes [WRITE_KINDS];
  int answered_writes [WRITE_KINDS];
  bit request_raised = 1'b0;
  bit request_risen = 1'b0;

  always @(posedge reg_req)
    request_risen = 1'b1;

  function automatic logic [7:0] kind_address(int kind);
    return kind == 2 ? REG_CHK_BASE : REG_CTRL;
  endfunction

  function automatic logic [31:0] kind_data(int kind);
    case (kind)
      0: return 32'h3;
      1: return 32'h2;
      default: return CHK_BASE_WRITTEN;
    endcase
  endfunction

  // Name how far the handshake got. Internal names serve the coverage only.
  function automatic int handshake_stage();
    if (!request_raised)
      return 0;
    if (!request_risen)
      return 1;
    if (reg_ack === 1'b1 && reg_req === 1'b1)
      return 7;
    if (reg_req !== 1'b1)
      return 8;
    if (dut.u_cfg_port.cross_ack_q === 1'b1)
      return 6;
    if (dut.u_cfg_port.core_busy_q === 1'b1 && dut.u_cfg_port.bank_done === 1'b1)
      return 5;
    if (dut.u_cfg_port.bank_req === 1'b1)
      return 4;
    if (dut.u_cfg_port.cross_req_sync === 1'b1)
      return 3;
    if (dut.u_cfg_port.cross_req_q === 1'b1)
      return 2;
    return 1;
  endfunction

  // check the block after a release of rst_n that met a register write
  task automatic check_after_release(string what, logic error, real release_time);
    logic [31:0] value;
    bit answered_after;
    answered_after = ack_time > release_time;
    if (answered_after && error !== 1'b1)
      fail("write_meets_reset", $sformatf("%s: answered after the release with reg_err %b", what, error));
    if (!answered_after && error !== 1'b0)
      fail("write_meets_reset", $sformatf("%s: answered before the release with reg_err %b", what, error));

    // Read STATUS at once, then wait long enough for a flush of the empty cache to end.
    u_regs.read_register(REG_STATUS, value);
    if (value[1:0] !== 2'b00)
      fail("write_meets_reset", $sformatf("%s: STATUS %h after the release", what, value));
    u_regs.read_register(REG_CTRL, value);
    if (value !== 32'h0)
      fail("write_meets_reset", $sformatf("%s: CTRL %h after the release", what, value));
    u_regs.read_register(REG_CHK_BASE, value);
    if (value !== 32'h0)
      fail("write_meets_reset", $sformatf("%s: CHK_BASE %h after the release", what, value));
    wait_cycles(300);
    u_regs.read_register(REG_IRQ_STATUS, value);
    if (value !== 32'h0)
      fail("write_meets_reset", $sformatf("%s: IRQ_STATUS %h after the release", what, value));
    if (wclk_edges != 0 || ready_cycles != 0)
      fail("write_meets_reset", $sformatf("%s: %0d write clock edges and %0d cycles of core_req_ready after the release",
                                          what, wclk_edges, ready_cycles));
    watch_enabled = 1'b0;
    wclk_edges = 0;
    ready_cycles = 0;
  endtask

  // Raise a write and assert rst_n at an offset from it, in core cycles. A negative offset asserts rst_n first.
  task automatic write_at_reset_start(int kind, real offset, bit traffic);
    logic [31:0] value;
    logic error;
    bit done;
    int stage;
    int errors_before;
    real release_time;
    string what;
    what = $sformatf("%s write, rst_n %0.2f cycles after the request", KIND_NAMES[kind], offset);
    if (traffic)
      what = {what, " in traffic"};
    @(posedge clk_core);
    #(0.1 * period_ns);
    request_raised = 1'b0;
    request_risen = 1'b0;
    stage = 0;
    release_time = 0.0;
    fork
      begin
        if (offset < 0.0)
          #(-offset * period_ns);
        request_raised = 1'b1;
        u_regs.access(1'b1, kind_address(kind), kind_data(kind), value, error, done, 1'b0);
      end
      begin
        if (offset > 0.0)
          #(offset * period_ns);
        stage = handshake_stage();
        rst_n = 1'b0;
        enable_requested = 1'b0;
        if (traffic)
          u_core.abandon();
        wait_cycles(RESET_CYCLES);
        #(0.3 * period_ns);
        rst_n = 1'b1;
        release_time = $realtime;
        watch_enabled = 1'b1;
      end
    join
    if (!done)
      fail("write_meets_reset", $sformatf("%s: handshake not completed", what));
    stage_hits[kind][stage]++;
    if (error === 1'b1)
      refused_writes[kind]++;
    else
      answered_writes[kind]++;
    errors_before = error_count;
    check_after_release(what, error, release_time);
    if (error_count != errors_before) begin
      stage_failures[kind][stage]++;
      $display("ctrl: failed at %s, stage \"%s\"", what, STAGE_NAMES[stage]);
    end
  endtask

  task automatic test_write_at_reset_start();
    int points;
    $display("ctrl: register writes with rst_n asserted from %0.1f to %0.1f cycles after the request", ASSERT_FIRST,
             ASSERT_LAST);
    u_regs.write_register(REG_CTRL, 32'h0);
    for (int kind = 0; kind < WRITE_KINDS; kind++) begin
      points = 0;
      for (real offset = ASSERT_FIRST; offset <= ASSERT_LAST; offset += OFFSET_STEP) begin
        u_regs.write_register(REG_CHK_BASE, 32'(CHK_BASE_VALUE));
        write_at_reset_start(kind, offset, 1'b0);
        points++;
      end
      $display("ctrl: %s write, %0d points, %0d answered with reg_err = 1 after the release, %0d acknowledged before it",
               KIND_NAMES[kind], points, refused_writes[kind], answered_writes[kind]);
      for (int stage = 0; stage < STAGES; stage++) begin
        $display("ctrl:   %-24s %3d points, %3d failed", STAGE_NAMES[stage], stage_hits[kind][stage],
                 stage_failures[kind][stage]);
        if (stage_hits[kind][stage] == 0)
          fail("reset_coverage", $sformatf("%s write: rst_n never met the stage \"%s\"", KIND_NAMES[kind],
                                           STAGE_NAMES[stage]));
      end
      if (refused_writes[kind] == 0 || answered_writes[kind] == 0)
        fail("reset_coverage", $sformatf("%s write: only one outcome seen", KIND_NAMES[kind]));
    end
  endtask

  // ------------------------------------------------------------------
  // register accesses that meet the release of rst_n

  localparam int RELEASE_KINDS = 3;
  localparam string RELEASE_NAMES [RELEASE_KINDS] = '{"CHK_BASE write", "CTRL enable write", "ID read"};

  int window_served [RELEASE_KINDS];
  int window_refused [RELEASE_KINDS];

  // Request an access at an offset from the release, in core cycles. A negative offset requests it in reset.
  task automatic access_at_reset_end(int kind, real offset);
    logic [31:0] value;
    logic [31:0] readback;
    logic error;
    bit done;
    bit effect;
    string what;
    what = $sformatf("%s %0.2f cycles after the release", RELEASE_NAMES[kind], offset);
    rst_n = 1'b0;
    enable_requested = 1'b0;
    wait_cycles(10);
    @(posedge clk_core);
    #(0.3 * period_ns);
    fork
      begin
        #((RELEASE_LEAD + offset) * period_ns);
        case (kind)
          0: u_regs.access(1'b1, REG_CHK_BASE, CHK_BASE_WRITTEN, value, error, done, 1'b0);
          1: u_regs.access(1'b1, REG_CTRL, 32'h1, value, error, done, 1'b0);
          default: u_regs.access(1'b0, REG_ID, '0, value, error, done, 1'b0);
        endcase
      end
      begin
        #(RELEASE_LEAD * period_ns);
        rst_n = 1'b1;
      end
    join
    if (!done)
      fail("access_at_release", $sformatf("%s: handshake not completed", what));

    // a read is served in every case
    if (kind == 2) begin
      if (error !== 1'b0 || value !== ID_VALUE)
        fail("access_at_release", $sformatf("%s: %h with reg_err %b", what, value, error));
      return;
    end

    // A write takes effect exactly when it is answered without an error.
    u_regs.read_register(kind == 0 ? REG_CHK_BASE : REG_CTRL, readback);
    effect = readback === (kind == 0 ? CHK_BASE_WRITTEN : 32'h1);
    if (!effect && readback !== 32'h0)
      fail("access_at_release", $sformatf("%s: register reads %h", what, readback));
    if (effect == (error === 1'b1))
      fail("access_at_release", $sformatf("%s: reg_err %b, yet the register reads %h", what, error, readback));
    if (offset >= 0.0 && !effect)
      fail("access_at_release", $sformatf("%s: refused", what));
    if (offset * period_ns <= -2.0 * CFG_PERIODS * period_ns && effect)
      fail("write_meets_reset", $sformatf("%s: requested in reset, took effect after the release", what));
    if (offset < 0.0 && effect)
      window_served[kind]++;
    if (offset > -2.0 * CFG_PERIODS && !effect)
      window_refused[kind]++;
    if (kind == 1 && effect)
      u_regs.write_register(REG_CTRL, 32'h0);
  endtask

  task automatic test_access_at_reset_end();
    $display("ctrl: register accesses requested from %0.1f to %0.1f cycles after the release of rst_n", RELEASE_FIRST,
             RELEASE_LAST);
    for (int kind = 0; kind < RELEASE_KINDS; kind++) begin
      for (real offset = RELEASE_FIRST; offset <= RELEASE_LAST; offset += OFFSET_STEP)
        access_at_reset_end(kind, offset);
      if (kind < 2)
        $display("ctrl: %s, within two cfg_clk cycles before the release %0d served and %0d refused", RELEASE_NAMES[kind],
                 window_served[kind], window_refused[kind]);
    end
  endtask

  // ------------------------------------------------------------------
  // CTRL write that meets rst_n in traffic

  task automatic test_write_at_reset_in_traffic();
    int done_before;
    int waited;
    int refused;
    refused = refused_writes[0];
    $display("ctrl: CTRL enable and flush write meeting rst_n in mid-traffic, %0d points", TRAFFIC_POINTS);
    for (int point = 0; point < TRAFFIC_POINTS; point++) begin
      model.clear_lines();
      chk_base = CHK_BASE_VALUE;
      model.preload_groups(TRAFFIC_FIRST_GROUP, 32);
      configure_and_enable();
      model.random_traffic(TRAFFIC_FIRST_GROUP, 32, 200, 50, 30);
      done_before = u_core.reads_done + u_core.writes_done;
      waited = 0;
      while (u_core.reads_done + u_core.writes_done < done_before + 20 && waited < 5000) begin
        @(posedge clk_core);
        waited++;
      end
      write_at_reset_start(0, point * TRAFFIC_STEP, 1'b1);
      wait_sequencers_idle();
    end
    $display("ctrl: in traffic, %0d writes answered with reg_err = 1 after the release", refused_writes[0] - refused);
  endtask

  // ------------------------------------------------------------------
  // CTRL writes that would clear CTRL.enable during a flush

  task automatic test_enable_kept_in_flush();
    real duration;
    logic [31:0] ignored;
    logic error;
    bit done;
    int starts_before;
    $display("ctrl: CTRL writes that would clear CTRL.enable during a flush");

    // a flush started with CTRL = 0x2 while enabled
    starts_before = start_states.size();
    u_regs.access(1'b1, REG_CTRL, 32'h2, ignored, error, done);
    if (error !== 1'b1 || start_states.size() != starts_before)
      fail("ctrl_enable_in_flush", $sformatf("CTRL = 2 while enabled: reg_err %b, %0d flush starts", error,
                                             start_states.size() - starts_before));
    u_regs.expect_register("ctrl_enable_in_flush", REG_STATUS, 32'h1, 32'h3);

    // Keep clear of the end of the flush, where a CTRL = 0 write may act.
    for (int delay = 0; delay * period_ns < flush_baseline_ns - 40.0 * period_ns; delay += 4 * FLUSH_STEP) begin
      flush_with_second_write(delay, 1'b1, 1'b0, duration, 32'h2);
      flush_with_second_write(delay + FLUSH_STEP, 1'b1, 1'b0, duration, 32'h0);
    end
  endtask

  // ------------------------------------------------------------------
  // register accesses with a short rst_n anywhere in the handshake

  localparam int RESET_LENGTHS [5] = '{1, 2, 4, 8, 20};
  localparam int PULSE_LAST = 48;
  localparam logic [31:0] WRITE_LAT_BEFORE = 32'd10;

  int pulse_outcomes [4];

  // Write PIN_FAIL_A or read WRITE_LAT and pulse rst_n an offset into the handshake.
  task automatic access_with_reset_pulse(bit write, int offset, int length);
    logic [31:0] value;
    logic [31:0] readback;
    logic error;
    bit done;
    real release_time;
    real request_time;
    string what;
    what = $sformatf("%s, rst_n for %0d cycles from %0d cycles after the request", write ? "PIN_FAIL_A write" :
                     "WRITE_LAT read", length, offset);
    u_regs.write_register(REG_WRITE_LAT, WRITE_LAT_BEFORE);
    @(posedge clk_core);
    #(0.2 * period_ns);
    request_time = $realtime;
    release_time = 0.0;
    fork
      if (write)
        u_regs.access(1'b1, REG_PIN_FAIL_A, 32'h1, value, error, done, 1'b0);
      else
        u_regs.access(1'b0, REG_WRITE_LAT, '0, value, error, done, 1'b0);
      begin
        #(offset * period_ns);
        rst_n = 1'b0;
        enable_requested = 1'b0;
        #(length * period_ns);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (!done)
      fail("reset_pulse_access", $sformatf("%s: handshake not completed", what));

    // A read returns the value from before or after the reset.
    if (!write) begin
      if (error !== 1'b0 || (value !== WRITE_LAT_BEFORE && value !== 32'(WRITE_LAT_RESET)))
        fail("reset_pulse_read", $sformatf("%s: %h with reg_err %b", what, value, error));
      pulse_outcomes[value === WRITE_LAT_BEFORE ? 0 : 1]++;
      return;
    end

    // A write never acts after the release unless it was requested within two cfg_clk cycles before it.
    wait_cycles(20);
    u_regs.read_register(REG_PIN_FAIL_A, readback);
    if (readback === 32'h1) begin
      pulse_outcomes[2]++;
      if (error !== 1'b0 || request_time < release_time - 2.0 * CFG_PERIODS * period_ns)
        fail("write_meets_reset", $sformatf("%s: took effect after the release, reg_err %b", what, error));
      u_regs.write_register(REG_PIN_FAIL_A, 32'h0);
    end else begin
      pulse_outcomes[3]++;
      // reg_err 0 here means that the bank took the write before the reset, which undid it
      if (readback !== 32'h0)
        fail("write_meets_reset", $sformatf("%s: PIN_FAIL_A %h", what, readback));
    end
  endtask

  task automatic test_reset_pulses();
    $display("ctrl: PIN_FAIL_A writes and WRITE_LAT reads with rst_n pulses of 1 to 20 cycles, 0 to %0d cycles after the request",
             PULSE_LAST);
    u_regs.write_register(REG_CTRL, 32'h0);
    for (int index = 0; index < 5; index++)
      for (int offset = 0; offset <= PULSE_LAST; offset++) begin
        access_with_reset_pulse(1'b0, offset, RESET_LENGTHS[index]);
        access_with_reset_pulse(1'b1, offset, RESET_LENGTHS[index]);
      end
    $display("ctrl: reads returned the value from before the reset %0d times and after it %0d times", pulse_outcomes[0],
             pulse_outcomes[1]);
    $display("ctrl: writes took effect after the release %0d times and were undone or refused %0d times",
             pulse_outcomes[2], pulse_outcomes[3]);
    if (pulse_outcomes[0] == 0 || pulse_outcomes[1] == 0)
      fail("reset_coverage", "reads around rst_n saw only one outcome");
    $display("ctrl: %0d acknowledges checked, one per access", ack_checked);
  endtask

  // ------------------------------------------------------------------
  // both resets together, released in either order

  // Write CHK_BASE and read ID in the first cfg_clk cycle after a release, and return the write's reg_err.
  task automatic access_after_release(string what, output logic error);
    logic [31:0] value;
    logic read_error;
    bit done;
    u_regs.access(1'b1, REG_CHK_BASE, CHK_BASE_WRITTEN, value, error, done);
    if (!done)
      fail("reset_overlap", $sformatf("%s: CHK_BASE write not completed", what));
    u_regs.access(1'b0, REG_ID, '0, value, read_error, done);
    if (!done || read_error !== 1'b0 || value !== ID_VALUE)
      fail("reset_overlap", $sformatf("%s: ID reads %h with reg_err %b", what, value, read_error));
  endtask

  // Case 0 accesses after cfg_rst_n while rst_n is held, case 1 after rst_n once cfg_rst_n has ended, case 2 after
  // cfg_rst_n once rst_n has ended.
  task automatic test_reset_overlap();
    logic [31:0] value;
    logic error;
    real gap_ns;
    string what;
    $display("ctrl: rst_n and cfg_rst_n asserted together and released in both orders");
    for (int gap = 1; gap <= 41; gap += 4) begin
      for (int variant = 0; variant < 3; variant++) begin
        gap_ns = gap * 5.0 * period_ns;
        what = $sformatf("%s released %0.1f ns before %s, access after %s", variant < 2 ? "cfg_rst_n" : "rst_n", gap_ns,
                         variant < 2 ? "rst_n" : "cfg_rst_n", variant == 1 ? "rst_n" : "cfg_rst_n");
        @(posedge clk_core);
        #(0.1 * period_ns);
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        enable_requested = 1'b0;
        wait_cycles(12);
        #(0.05 * gap * period_ns);
        if (variant == 0) begin
          cfg_rst_n = 1'b1;
          fork
            access_after_release(what, error);
            begin
              #(gap_ns);
              rst_n = 1'b1;
            end
          join

          // refused, unless the request came within the last two cfg_clk cycles of rst_n
          u_regs.read_register(REG_CHK_BASE, value);
          if (error === 1'b1 ? value !== 32'h0 : value !== CHK_BASE_WRITTEN)
            fail("reset_overlap", $sformatf("%s: reg_err %b and CHK_BASE %h", what, error, value));
          if (error !== 1'b1 && gap_ns > 3.0 * CFG_PERIODS * period_ns)
            fail("reset_overlap", $sformatf("%s: requested in rst_n, yet served", what));
        end else begin
          if (variant == 1)
            cfg_rst_n = 1'b1;
          else
            rst_n = 1'b1;
          #(gap_ns);
          if (variant == 1)
            rst_n = 1'b1;
          else
            cfg_rst_n = 1'b1;
          access_after_release(what, error);
          u_regs.read_register(REG_CHK_BASE, value);
          if (error !== 1'b0 || value !== CHK_BASE_WRITTEN)
            fail("reset_overlap", $sformatf("%s: reg_err %b and CHK_BASE %h", what, error, value));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // cfg_rst_n anywhere in a register write

  task automatic test_cfg_reset_in_access();
    logic [31:0] value;
    logic error;
    bit done;
    int abandoned;
    abandoned = 0;
    $display("ctrl: cfg_rst_n pulses through a PIN_FAIL_B write, requester lowers reg_req in reset");
    for (int length = 1; length <= 3; length++)
      for (real offset = 0.0; offset < 40.0; offset += 0.75) begin
        u_regs.write_register(REG_PIN_FAIL_B, 32'h0);
        @(posedge clk_core);
        fork
          u_regs.access(1'b1, REG_PIN_FAIL_B, 32'h00A5, value, error, done, 1'b0);
          begin
            #(offset * period_ns);
            cfg_rst_n = 1'b0;
            #(length * CFG_PERIODS * period_ns);
            cfg_rst_n = 1'b1;
          end
        join
        if (!done)
          abandoned++;

        // leave reg_req low for a while, then check that the next read gets its own answer
        #(4.0 * CFG_PERIODS * period_ns);
        u_regs.read_register(REG_ID, value);
        if (value !== ID_VALUE)
          fail("cfg_reset_access", $sformatf("cfg_rst_n %0.2f cycles into the write: ID reads %h", offset, value));
        u_regs.read_register(REG_PIN_FAIL_B, value);
        if (value !== 32'h0 && value !== 32'h00A5)
          fail("cfg_reset_access", $sformatf("cfg_rst_n %0.2f cycles into the write: PIN_FAIL_B %h", offset, value));
      end
    $display("ctrl: %0d writes abandoned by cfg_rst_n, every next access answered once", abandoned);
  endtask

  // ------------------------------------------------------------------
  // flush with the read queue full

  task automatic test_flush_with_reads_queued();
    real start;
    real duration;
    logic [31:0] status;
    int waited;
    $display("ctrl: flush of %0d dirty lines with 32 reads queued", FLUSH_LINES);
    for (int i = 0; i < FLUSH_LINES; i++)
      model.write({FLUSH_FIRST_GROUP[25:0] + 26'(i), 2'(i)}, model.random_line(), '1);
    wait_quiet("dirty lines before the queued reads");
    wait_sequencers_idle();

    // hold the sequencers while the reads fill the queues
    u_seq_a.hold_low_cycles = 400;
    u_seq_b.hold_low_cycles = 400;
    for (int i = 0; i < 32; i++)
      model.read({READ_FIRST_GROUP[25:0] + 26'(i), 2'(i)});
    waited = 0;
    while (model.requests.size() > 0 && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    u_seq_a.hold_low_cycles = 0;
    u_seq_b.hold_low_cycles = 0;
    u_regs.write_register(REG_CTRL, 32'h3);
    start = ack_time;
    irq_rises.delete();
    wait_irq_rises(1, 6000);
    if (irq_rises.size() == 0)
      fail("flush_with_reads", "no flush-done interrupt");
    else
      duration = irq_rises[0] - start;
    u_regs.write_register(REG_IRQ_STATUS, 32'h2);
    wait_quiet("reads queued at the flush");
    wait_sequencers_idle();
    u_regs.read_register(REG_STATUS, status);
    if (status[1:0] !== 2'b01)
      fail("flush_with_reads", $sformatf("STATUS %h after the flush", status));
    if (model.lines_behind() > 0)
      fail("flush_with_reads", $sformatf("%0d line halves behind their latest data", model.lines_behind()));
    model.compare_dram("ctrl: flush with reads queued");
    $display("ctrl: with %0d of 32 reads accepted before it, the flush ended %0.1f ns after its acknowledge, bound without queued reads %0d cycles",
             32 - model.requests.size(), duration, 256 + 4 * FLUSH_LINES + 24);
  endtask

  // ------------------------------------------------------------------
  // planned reset with rclk stopped whenever no read is outstanding

  task automatic test_reset_with_rclk_stopped();
    logic [31:0] status;
    int edges_before [2];
    int waited;
    $display("ctrl: planned reset and reads with rclk given only %0d edges after the release", RCLK_EDGES_AFTER_RESET);
    wait_quiet("traffic before the planned reset");
    model.preload_groups(FLUSH_FIRST_GROUP, FLUSH_LINES);
    rclk_gated = 1'b1;
    u_regs.write_register(REG_CTRL, 32'h3);
    do
      u_regs.read_register(REG_STATUS, status);
    while (status[1] === 1'b1);
    do
      u_regs.read_register(REG_STATUS, status);
    while (status[6:5] !== 2'b11);
    wait_cycles(40);

    // reset with both read clocks stopped
    @(posedge clk_core);
    #(0.1 * period_ns);
    rst_n = 1'b0;
    enable_requested = 1'b0;
    wait_cycles(20);
    #(0.3 * period_ns);
    rclk_owed = '{RCLK_EDGES_AFTER_RESET, RCLK_EDGES_AFTER_RESET};
    rst_n = 1'b1;
    wait_cycles(100);
    edges_before = rclk_edges;
    configure_and_enable();
    u_regs.read_register(REG_STATUS, status);
    $display("ctrl: STATUS %h after the release, %0d and %0d rclk edges since", status, rclk_edges[0] - edges_before[0],
             rclk_edges[1] - edges_before[1]);
    if (rclk_edges[0] != edges_before[0] || rclk_edges[1] != edges_before[1])
      fail("test_setup", "rclk ran without a read");

    // the first reads return
    for (int i = 0; i < FLUSH_LINES; i++)
      model.read({FLUSH_FIRST_GROUP[25:0] + 26'(i), 2'(i)});
    waited = 0;
    while ((model.requests.size() > 0 || u_core.outstanding() > 0) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.requests.size() > 0 || u_core.outstanding() > 0)
      fail("rclk_after_reset", $sformatf("%0d reads still open %0d cycles after the first, STATUS %h", u_core.outstanding(),
                                         waited, status));
    else
      $display("ctrl: %0d reads returned within %0d cycles", FLUSH_LINES, waited);
    rclk_gated = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    $display("ctrl: clk_core period %0.3f ns, cfg_clk period %0.3f ns", period_ns, CFG_PERIODS * period_ns);
    u_seq_a.read_latency = 30;
    u_seq_b.read_latency = 29;
    start_clocks();
    fork
      begin
        #(WATCHDOG_CYCLES * period_ns);
        fail("watchdog", $sformatf("still running after %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    join_none

    // bring the block up
    power_up_reset();
    chk_base = CHK_BASE_VALUE;
    write_latency = 10;
    model.preload_groups(FLUSH_FIRST_GROUP, FLUSH_LINES);
    model.preload_groups(READ_FIRST_GROUP, 32);
    configure_and_enable();
    $display("ctrl: block enabled");

    // +only=NAME runs one named part, after the flush sweep for the CTRL writes in a flush
    if (!$value$plusargs("only=%s", only))
      only = "";
    if (only == "" || only == "flush" || only == "enable")
      test_flush_while_busy();
    if (only == "" || only == "enable")
      test_enable_kept_in_flush();
    if (only == "" || only == "queued")
      test_flush_with_reads_queued();
    if (only == "" || only == "stale")
      test_write_at_reset_start();
    if (only == "" || only == "release")
      test_access_at_reset_end();
    if (only == "" || only == "pulses")
      test_reset_pulses();
    if (only == "" || only == "overlap")
      test_reset_overlap();
    if (only == "" || only == "cfg")
      test_cfg_reset_in_access();
    if (only == "" || only == "traffic")
      test_write_at_reset_in_traffic();
    if (only == "" || only == "rclk")
      test_reset_with_rclk_stopped();
    finish_run();
  end

  task automatic finish_run();
    $display("ctrl: %0d reads and %0d writes checked, %0d register accesses, %0d core cycles", u_core.reads_done,
             u_core.writes_done, u_regs.accesses, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

endmodule
