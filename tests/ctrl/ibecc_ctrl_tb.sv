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
        forever #(period_ns / 2.0) rclk_a = ~rclk_a;
      end
      begin
        #(0.7 * period_ns);
        forever #(period_ns / 2.0) rclk_b = ~rclk_b;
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
  task automatic flush_with_second_write(int delay, bit second, bit held, output real duration);
    real first_ack;
    real second_ack;
    real irq_time;
    real margin;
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
      u_regs.write_register(REG_CTRL, 32'h3);
      second_ack = ack_time;
      if (start_states.size() == starts_before + 2)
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
    if (second && second_ack > irq_time + margin && flushes != 2)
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
    for (int state = 0; state < 3; state++)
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
    configure_and_enable();
    $display("ctrl: block enabled");

    test_flush_while_busy();
    test_write_at_reset_start();
    test_access_at_reset_end();
    test_write_at_reset_in_traffic();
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
