// Read FIFO worst-case testbench

`timescale 1ns/1ps

module ibecc_fifo_worst_tb;

  import ibecc_pkg::*;
  import ibecc_ref_map_pkg::*;
  import ibecc_ref_memory_pkg::*;
  import ibecc_tb_pkg::*;

  // clocks and resets
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic [1:0] rclk_bits = 2'b00;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  real rclk_stretch [2] = '{0.0, 0.0};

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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  wire rclk_a = rclk_bits[0];
  wire rclk_b = rclk_bits[1];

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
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

  // count core cycles
  always @(posedge clk_core)
    core_cycle++;

  bit clocks_started = 1'b0;

  // run each forwarded read clock at the core period, with a phase step taken from the stretch
  for (genvar channel = 0; channel < 2; channel++) begin : rclk_source
    initial begin
      real stretch;
      wait (clocks_started);
      forever begin
        rclk_bits[channel] = 1'b1;
        stretch = rclk_stretch[channel];
        rclk_stretch[channel] = 0.0;
        #(period_ns / 2.0 + stretch);
        rclk_bits[channel] = 1'b0;
        #(period_ns / 2.0);
      end
    end
  end

  task automatic start_clocks();
    clocks_started = 1'b1;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      forever #(period_ns * 2.5) cfg_clk = ~cfg_clk;
    join_none
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // wait for every response
  task automatic wait_quiet(string what, int limit = 4000);
    int waited;
    waited = 0;
    while (u_core.outstanding() > 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_core.outstanding() > 0)
      fail("progress", $sformatf("%s: %0d reads and %0d writes still open after %0d cycles", what,
                                 u_core.expected_reads.size(), u_core.expected_writes.size(), limit));
  endtask

  // Move both read clocks to new phases while no read is in flight. A phase is the delay of the rising rclk edge
  // in fractions of the period, so phase 0 puts it half a period before the rising clk_core edge.
  real phase_now [2] = '{0.0, 0.0};

  task automatic set_phases(real phase_a, real phase_b);
    real target [2];
    real delta;
    target[0] = phase_a;
    target[1] = phase_b;
    for (int channel = 0; channel < 2; channel++) begin
      delta = target[channel] - phase_now[channel];
      if (delta < 0.0)
        delta += 1.0;
      rclk_stretch[channel] = delta * period_ns;
      phase_now[channel] = target[channel];
    end
    wait_cycles(8);
  endtask

  // Lines. CHK_BASE has its low bits clear, so the check line of group G sits in set G[5:0]. Every line that a
  // case reads first has a check line of its own that is cold, in sets 0 to 23 and 32 to 63 and at most four
  // deep, so no case evicts a line. The stream lines are warm and use sets 24 to 31.
  localparam bit [27:0] TARGET_GROUPS = 28'h1000;
  localparam bit [27:0] STREAM_GROUPS = 28'h1018;
  localparam int TARGET_SETS = 56;
  localparam int ROUNDS = 4;
  localparam int STREAM_LINES = 32;
  localparam int STREAM_READS = 10;

  int cold_lines = 0;

  function automatic line_address_t cold_line(int word);
    int index;
    int set;
    index = cold_lines;
    cold_lines++;
    if (index >= ROUNDS * TARGET_SETS)
      fail("test_setup", "out of cold check lines");
    set = index % TARGET_SETS;
    if (set >= 24)
      set += 8;
    return {TARGET_GROUPS[25:0] + 26'(64 * (index / TARGET_SETS) + set), 2'(word)};
  endfunction

  // settings
  int derived = 6;
  bit apart = 1'b0;
  int late_channel = 1;

  // results
  int cases = 0;
  int held_cases = 0;
  int highest_at_pop = 0;
  int least_margin = 1000;
  int case_occupancy;
  int case_margin;
  int case_waiting;
  bit case_held;

  // Delay the later channel's acceptance of every slot by a cycle. Its ready is held low in every third cycle,
  // and a slot offered in such a cycle is offered next three cycles later, so the pattern locks.
  int edge_count = 0;

  always @(posedge clk_core)
    edge_count++;

  always @(negedge clk_core) begin
    if (apart && (edge_count + 1) % 3 == 0) begin
      if (late_channel == 0 && u_seq_a.hold_low_cycles == 0)
        u_seq_a.hold_low_cycles = 2;
      if (late_channel == 1 && u_seq_b.hold_low_cycles == 0)
        u_seq_b.hold_low_cycles = 2;
    end
  end

  // entries held by one FIFO, counted at a core edge before its read pointer moves
  function automatic int held_entries(logic [3:0] written, logic [3:0] read);
    logic [3:0] held;
    held = written - read;
    return int'(held);
  endfunction

  function automatic int fifo_occupancy();
    int most;
    most = held_entries(dut.u_rd_channel_a.lane_fifo[0].u_fifo.write_count_q,
                        dut.u_rd_channel_a.lane_fifo[0].u_fifo.read_count_q);
    most = max_of(most, held_entries(dut.u_rd_channel_a.lane_fifo[1].u_fifo.write_count_q,
                                     dut.u_rd_channel_a.lane_fifo[1].u_fifo.read_count_q));
    most = max_of(most, held_entries(dut.u_rd_channel_b.lane_fifo[0].u_fifo.write_count_q,
                                     dut.u_rd_channel_b.lane_fifo[0].u_fifo.read_count_q));
    most = max_of(most, held_entries(dut.u_rd_channel_b.lane_fifo[1].u_fifo.write_count_q,
                                     dut.u_rd_channel_b.lane_fifo[1].u_fifo.read_count_q));
    return most;
  endfunction

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction

  // Follow the tracker head: a READ held for its check word, its release and the first pop of its data, which
  // comes after the records still queued ahead of it. The FIFOs are counted at the edge that ends the cycle of
  // that pop.
  bit trace = 1'b0;
  bit holding = 1'b0;
  bit awaiting = 1'b0;
  int ahead = 0;
  longint head_cycle = 0;
  longint released_cycle = 0;

  initial
    trace = $test$plusargs("trace_holds");

  always @(posedge clk_core) begin
    head_cycle++;
    if (trace && (dut.u_return.u_rd_align.take === 1'b1 || dut.u_return.u_rd_align.fetch === 1'b1
                  || dut.trk_held === 1'b1 || dut.u_issue.op_write_grant === 1'b1
                  || (seq_a_valid && seq_a_ready) || (seq_b_valid && seq_b_ready)))
      $display("trace %0d: held %b fetch %b take %b check-word write %b, accepted A %b B %b, FIFO entries %0d",
               head_cycle, dut.trk_held, dut.u_return.u_rd_align.fetch, dut.u_return.u_rd_align.take,
               dut.u_issue.op_write_grant, seq_a_valid & seq_a_ready, seq_b_valid & seq_b_ready, fifo_occupancy());
    if (dut.trk_held === 1'b1) begin
      if (!holding)
        case_waiting = $countones(dut.u_issue.op_valid);
      holding = 1'b1;
      case_held = 1'b1;
    end else if (holding && dut.u_return.u_rd_align.fetch === 1'b1) begin
      holding = 1'b0;
      awaiting = 1'b1;
      ahead = int'(dut.u_return.u_rd_align.queue_count);
      released_cycle = head_cycle;
    end
    if (awaiting && dut.u_return.u_rd_align.take === 1'b1) begin
      if (ahead == 0) begin
        awaiting = 1'b0;
        case_margin = int'(head_cycle - released_cycle);
        case_occupancy = max_of(case_occupancy, fifo_occupancy());
      end else if (dut.u_return.u_rd_align.take_last === 1'b1) begin
        ahead--;
      end
    end
  end

  // hold both sequencers, so that the slots queued meanwhile leave back to back
  task automatic hold_sequencers(int cycles);
    u_seq_a.hold_low_cycles = cycles;
    u_seq_b.hold_low_cycles = cycles;
  endtask

  // One case: a read of a line whose check line is cold (FILL, then READ), a full write of the line and a second
  // read of it, then a stream of warm reads, all queued behind a sequencer hold. The second READ waits at the
  // tracker head for the write's check word, which is ready once the first READ's record has left the tracker.
  // With older writes, three other lines of the same word, each with a cold check line, are first read and
  // written, so that three older check words wait for READs that are fetched only when their data arrives, the
  // last one just ahead of the fill.
  task automatic run_case(int index, string setting, int older);
    line_address_t line;
    line_address_t older_line;
    line = cold_line(index % 4);
    case_held = 1'b0;
    case_occupancy = 0;
    case_margin = -1;
    case_waiting = 0;
    hold_sequencers(older > 0 ? 80 : 48);
    for (int i = 0; i < older; i++) begin
      older_line = cold_line(index % 4);
      model.read(older_line);
      model.write(older_line, model.random_line(), '1);
    end
    model.read(line);
    model.write(line, model.random_line(), '1);
    model.read(line);
    for (int i = 0; i < STREAM_READS - 3 * older + 2; i++)
      model.read({STREAM_GROUPS[25:0], 2'b00} + 28'((i + 7 * index) % STREAM_LINES));
    wait_quiet("case");
    wait_cycles(4);
    cases++;
    if (case_held)
      held_cases++;
    else
      fail("test_setup", $sformatf("case %0d (%s): the second read of line %h was never held", index, setting, line));
    if (case_margin >= 0 && case_margin < least_margin)
      least_margin = case_margin;
    highest_at_pop = max_of(highest_at_pop, case_occupancy);
    $display("fifo worst: case %0d, %s: %0d check words waiting at the hold, held READ taken %0d cycles after its release, %0d entries at its pop",
             index, setting, case_waiting, case_margin, case_occupancy);
  endtask

  // watchdog
  initial begin
    wait (clocks_started);
    #(100000.0 * period_ns);
    fail("watchdog", "still running after 100000 cycles");
    finish_run();
  end

  task automatic finish_run();
    if (cases > 0 && highest_at_pop != derived)
      fail("fifo_count", $sformatf("highest occupancy at the pop of a held READ is %0d, the derived worst case is %0d",
                                   highest_at_pop, derived));
    $display("fifo worst: %0d cases, %0d with the READ held, highest occupancy at its pop %0d (derived %0d), taken at least %0d cycles after its release, %0d reads and %0d writes checked",
             cases, held_cases, highest_at_pop, derived, least_margin, u_core.reads_done, u_core.writes_done);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // stop at the first failed case, since the lanes may be out of step after it
  task automatic stop_on_error();
    if (error_count > 0) begin
      $display("fifo worst: case %0d failed", cases - 1);
      finish_run();
    end
  endtask

  // read latencies of A and B: the later channel 2 cycles behind, either way round, at both ends of the range
  int latencies [4][2] = '{'{16, 18}, '{18, 16}, '{34, 36}, '{36, 34}};

  // Phases of the earlier channel put its rising rclk edge 1/8, 3/8, 5/8 and 7/8 of a period after the rising
  // clk_core edge. The first two give the derived worst case.
  real early_phases [4] = '{0.625, 0.875, 0.125, 0.375};

  initial begin
    int early;
    real phase [2];
    string mode;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($value$plusargs("derived=%d", derived));
    $display("fifo worst: clk_core period %0.3f ns, derived worst case %0d entries", period_ns, derived);
    start_clocks();

    // assert both resets with an edge, release between clock edges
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

    // preload and configure
    chk_base = 28'h800_0000;
    for (int round = 0; round < ROUNDS; round++)
      model.preload_groups(TARGET_GROUPS + 28'(64 * round), 64);
    u_regs.write_register(REG_CHK_BASE, 32'(chk_base));

    // The write lands in DRAM after the first read has fetched the line at read latencies up to 18.
    u_regs.write_register(REG_WRITE_LAT, 32'd12);
    write_latency = 12;
    u_regs.write_register(REG_CTRL, 32'h1);

    // warm the stream lines
    for (int i = 0; i < STREAM_LINES; i++)
      model.read({STREAM_GROUPS[25:0], 2'b00} + 28'(i));
    wait_quiet("warm-up");

    for (int order = 0; order < 4; order++) begin
      u_seq_a.read_latency = latencies[order][0];
      u_seq_b.read_latency = latencies[order][1];
      early = latencies[order][0] < latencies[order][1] ? 0 : 1;
      late_channel = 1 - early;
      for (int accept = 0; accept < 2; accept++) begin
        apart = accept == 1;
        mode = apart ? "later channel accepts a cycle apart" : "channels accept together";
        for (int step = 0; step < 16; step++) begin
          phase[early] = early_phases[step / 4];
          phase[1 - early] = (step % 4) / 4.0;
          set_phases(phase[0], phase[1]);
          run_case(cases, $sformatf("latencies %0d and %0d, rclk_a phase %0.3f, rclk_b phase %0.3f, %s",
                                    u_seq_a.read_latency, u_seq_b.read_latency, phase[0], phase[1], mode), 0);
          stop_on_error();
        end
      end

      // three older check words ahead of the held READ's own, at the worst phases
      apart = 1'b0;
      for (int step = 0; step < 4; step++) begin
        phase[early] = early_phases[0];
        phase[1 - early] = step / 4.0;
        set_phases(phase[0], phase[1]);
        run_case(cases, $sformatf("latencies %0d and %0d, rclk_a phase %0.3f, rclk_b phase %0.3f, three older writes",
                                  u_seq_a.read_latency, u_seq_b.read_latency, phase[0], phase[1]), 3);
        stop_on_error();
      end
      $display("fifo worst: %0d cases done, read latency A %0d, B %0d", cases, u_seq_a.read_latency,
               u_seq_b.read_latency);
    end
    apart = 1'b0;
    finish_run();
  end

endmodule
