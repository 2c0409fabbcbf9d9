// Read FIFO bound testbench

`timescale 1ns/1ps

module ibecc_fifo_bound_tb;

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

  // count slots at the sequencer ports
  int slots_a = 0;
  int slots_b = 0;
  int reads_a = 0;

  always @(posedge clk_core) begin
    if (seq_a_valid === 1'b1 && seq_a_ready === 1'b1) begin
      slots_a++;
      if (seq_a_write === 1'b0)
        reads_a++;
    end
    if (seq_b_valid === 1'b1 && seq_b_ready === 1'b1)
      slots_b++;
  end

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
      fail("progress", $sformatf("%s: %0d requests, %0d reads and %0d writes still open after %0d cycles", what,
                                 model.requests.size(), u_core.expected_reads.size(), u_core.expected_writes.size(),
                                 limit));
  endtask

  // move both read clocks to new phases, in fractions of the period, while no read is in flight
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

  // Lines. Check line C = CHK_BASE + group sits in set C[5:0], and CHK_BASE has its low bits clear, so a
  // group's set is its own low six bits. The held reads use sets 0 to 23, the warm lines sets 24 to 31 and the
  // dirty victims sets 32 to 63.
  localparam bit [27:0] TARGET_GROUPS = 28'h1000;
  localparam bit [27:0] STREAM_GROUPS = 28'h1018;
  localparam bit [27:0] VICTIM_GROUPS = 28'h4000;
  localparam int TARGET_SETS = 24;
  localparam int VICTIM_SETS = 32;
  localparam int ROUNDS = 15;
  localparam int STREAM_LINES = 32;

  int cases = 0;
  int bursts = 0;

  // hold both sequencers, so that the slots queued meanwhile leave back to back
  task automatic hold_sequencers(int cycles);
    u_seq_a.hold_low_cycles = cycles;
    u_seq_b.hold_low_cycles = cycles;
  endtask

  // Stream reads of warm lines at the full rate, for the occupancy that the read latencies and phases give alone.
  task automatic run_burst(int count);
    hold_sequencers(40);
    for (int i = 0; i < count; i++)
      model.read({STREAM_GROUPS[25:0], 2'b00} + 28'((i + 5 * bursts) % STREAM_LINES));
    wait_quiet("read burst");
    bursts++;
  endtask

  function automatic line_address_t target_line(int index, int word);
    return {TARGET_GROUPS[25:0] + 26'(64 * (index / TARGET_SETS) + index % TARGET_SETS), 2'(word)};
  endfunction

  // One case. A read of a line whose check line is cold (FILL, then READ) is followed by a full write and a second
  // read of the line, between warm reads, all queued behind a sequencer hold so that the slots leave back to back.
  // The second READ waits at the tracker head for the write's check word, which becomes ready as the first READ's
  // data is taken. A read that evicts a dirty check line is sent at the given offset after the fill's acceptance,
  // so that its write-back fetch, held off by the fill's second half and the first READ's check-word read, takes the
  // macro in that cycle. Words 2 and 3 lie in the macros that the fill's second half writes.
  task automatic run_case(int index, int word, int offset, int writes);
    line_address_t line;
    line_address_t check_line;
    line_address_t victim;
    int victim_set;
    int round;
    int waited;
    round = index / TARGET_SETS;
    victim_set = VICTIM_SETS + index % VICTIM_SETS;
    line = target_line(index, word);

    // dirty word w of all four ways of the victim set
    for (int way = 0; way < 4; way++)
      model.write({VICTIM_GROUPS[25:0] + 26'(64 * way + victim_set), 2'(word)}, model.random_line(), '1);
    wait_quiet("dirty victims");
    wait_cycles(4);

    // warm reads, the read, the writes and the read of the line, warm reads
    hold_sequencers(writes > 1 ? 72 : 40);
    for (int i = 0; i < 4; i++)
      model.read({STREAM_GROUPS[25:0], 2'b00} + 28'((i + 3 * index) % STREAM_LINES));
    model.read(line);
    model.write(line, model.random_line(), '1);

    // Send a second write once the first one's entry is queued, so that it opens an entry of its own.
    if (writes > 1) begin
      wait_cycles(32);
      model.write(line, model.random_line(), '1);
    end
    model.read(line);
    for (int i = 4; i < 10; i++)
      model.read({STREAM_GROUPS[25:0], 2'b00} + 28'((i + 3 * index) % STREAM_LINES));

    // time the eviction from the acceptance of the fill
    check_line = check_line_address(line, chk_base);
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!(seq_a_valid === 1'b1 && seq_a_ready === 1'b1 && seq_a_write === 1'b0 && seq_a_addr === check_line)
               && waited < 400);
    if (waited >= 400)
      fail("test_setup", $sformatf("no fill of check line %h for the read of line %h", check_line, line));
    wait_cycles(offset);

    // evict a dirty victim
    victim = {VICTIM_GROUPS[25:0] + 26'(64 * (4 + round) + victim_set), 2'(word ^ 1)};
    model.read(victim);
    wait_quiet("case");
    cases++;
  endtask

  // watchdog
  initial begin
    wait (clocks_started);
    #(150000.0 * period_ns);
    fail("watchdog", "still running after 150000 cycles");
    finish_run();
  end

  task automatic finish_run();
    $display("fifo bound: %0d bursts and %0d cases, %0d reads and %0d writes checked, %0d slots on A (%0d reads), %0d on B, %0d core cycles",
             bursts, cases, u_core.reads_done, u_core.writes_done, slots_a, reads_a, slots_b, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // stop at the first failed step, since the lanes may be out of step after it
  task automatic stop_on_error(string what);
    if (error_count > 0) begin
      $display("fifo bound: %s failed", what);
      finish_run();
    end
  endtask

  // read latencies of A and B: the later channel 2 cycles behind, either way round, at both ends of the range
  int latencies [4][2] = '{'{16, 18}, '{18, 16}, '{34, 36}, '{36, 34}};

  // Run the cases of one setting. Offsets from 8 to 4 cycles before the later read latency, counted from the
  // fill's acceptance, put the write-back fetch on the check word's macro in the cycles that matter.
  task automatic run_setting(real phase_a, real phase_b, int order, int writes);
    int latency;
    string written;
    written = "one write";
    if (writes > 1)
      written = "two writes";
    u_seq_a.read_latency = latencies[order][0];
    u_seq_b.read_latency = latencies[order][1];
    set_phases(phase_a, phase_b);
    latency = u_seq_a.read_latency > u_seq_b.read_latency ? u_seq_a.read_latency : u_seq_b.read_latency;
    for (int offset = latency - 8; offset <= latency - 4; offset++) begin
      run_case(cases, 2 + cases % 2, offset, writes);
      stop_on_error($sformatf("case %0d (rclk_a phase %0.2f, rclk_b phase %0.2f, latencies %0d and %0d, %s, offset %0d)",
                              cases - 1, phase_a, phase_b, u_seq_a.read_latency, u_seq_b.read_latency, written,
                              offset));
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    $display("fifo bound: clk_core period %0.3f ns", period_ns);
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
      model.preload_groups(TARGET_GROUPS + 28'(64 * round), TARGET_SETS);
    for (int way = 0; way < 4 + ROUNDS; way++)
      model.preload_groups(VICTIM_GROUPS + 28'(64 * way + VICTIM_SETS), VICTIM_SETS);
    model.preload_groups(STREAM_GROUPS, STREAM_LINES / 4);
    u_regs.write_register(REG_CHK_BASE, 32'(chk_base));

    // The DRAM model keeps two versions of a line, so the second of two writes behind a read must not reach it
    // before that read's data. WRITE_LAT 12 keeps it later at read latencies up to 18.
    u_regs.write_register(REG_WRITE_LAT, 32'd12);
    write_latency = 12;
    u_regs.write_register(REG_CTRL, 32'h1);

    // warm the stream lines
    for (int i = 0; i < STREAM_LINES; i++)
      model.read({STREAM_GROUPS[25:0], 2'b00} + 28'(i));
    wait_quiet("warm-up");

    // bursts of 24 reads at every eighth of a period on each channel
    $display("fifo bound: read bursts at the full rate over rclk phases");
    for (int order = 0; order < 2; order++) begin
      u_seq_a.read_latency = latencies[order][0];
      u_seq_b.read_latency = latencies[order][1];
      for (int step_a = 0; step_a < 8; step_a++) begin
        for (int step_b = 0; step_b < 8; step_b++) begin
          set_phases(step_a / 8.0, step_b / 8.0);
          run_burst(24);
          stop_on_error($sformatf("burst at rclk_a phase %0.3f, rclk_b phase %0.3f, latencies %0d and %0d", step_a / 8.0,
                                  step_b / 8.0, u_seq_a.read_latency, u_seq_b.read_latency));
        end
      end
      $display("fifo bound: %0d bursts done, read latency A %0d, B %0d", bursts, u_seq_a.read_latency,
               u_seq_b.read_latency);
    end

    // held reads behind one write, at every quarter period on each channel
    $display("fifo bound: reads held behind a check-word write, with a write-back fetch on its macro");
    for (int order = 0; order < 4; order++) begin
      for (int step = 0; step < 16; step++)
        run_setting((step / 4) / 4.0, (step % 4) / 4.0, order, 1);
      $display("fifo bound: %0d cases done, read latency A %0d, B %0d", cases, u_seq_a.read_latency,
               u_seq_b.read_latency);
    end

    // held reads behind two writes of the line, whose check words are written one after the other
    $display("fifo bound: reads held behind two check-word writes");
    for (int order = 0; order < 2; order++) begin
      for (int step = 0; step < 4; step++)
        run_setting(step / 4.0, ((step + 2) % 4) / 4.0, order, 2);
      $display("fifo bound: %0d cases done, read latency A %0d, B %0d", cases, u_seq_a.read_latency,
               u_seq_b.read_latency);
    end
    finish_run();
  end

endmodule
