// Read wait behind a stream of full writes

`timescale 1ns/1ps

module ibecc_read_wait_tb;

  import ibecc_pkg::*;
  import ibecc_ref_map_pkg::*;
  import ibecc_tb_pkg::*;

  // Allow the 16 queued slots, the lookups in flight and a few turns of the write priority. A read held for the rest
  // of a stream sees every later WRITE pass it, which exceeds this in each of the three streams.
  localparam int WAIT_LIMIT_WRITES = 48;

  localparam int STREAMS = 3;
  localparam int STREAM_WRITES [STREAMS] = '{200, 400, 800};
  localparam bit [27:0] STREAM_FIRST_GROUP [STREAMS] = '{28'h1000, 28'h1100, 28'h1200};
  localparam bit [27:0] READ_FIRST_GROUP = 28'h1800;
  localparam bit [27:0] PARTIAL_FIRST_GROUP = 28'h1900;
  localparam bit [27:0] QUIET_FIRST_GROUP = 28'h1A00;
  localparam int READ_FIRST = 80;
  localparam int READ_SPACING = 100;
  localparam int PARTIAL_AT = 90;
  localparam int START_HOLD_CYCLES = 150;
  localparam int STALL_PERCENT = 50;
  localparam int READBACK_SPACING = 8;
  localparam int WATCHDOG_CYCLES = 120000;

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

  // requests whose wait at the lookup is measured
  typedef enum int {WATCH_READ, WATCH_PARTIAL} watch_kind_t;

  typedef struct {
    watch_kind_t kind;
    int stream;
    bit accepted;
    bit done;
    longint accept_cycle;
    int writes_at_accept;
    int wait_writes;
    longint wait_cycles;
  } watch_t;

  watch_t watches [bit [27:0]];

  // port counters
  int data_writes = 0;
  int slots_taken = 0;
  bit a_offered = 1'b0;
  longint a_offer_cycle = 0;
  bit stream_open = 1'b0;
  int stream_requests_left = 0;
  longint stream_first_cycle = 0;
  longint stream_last_cycle = 0;
  int stream_writes_at_first = 0;
  int stream_slots_at_first = 0;

  // Follow the core port and channel A. Every slot goes to both channels, so channel A alone gives the order.
  always @(posedge clk_core) begin
    if (rst_n && reset_has_acted) begin
      if (core_req_valid === 1'b1 && core_req_ready === 1'b1)
        note_request(core_req_addr, core_req_write);
      if (seq_a_valid === 1'b1 && !a_offered) begin
        a_offered = 1'b1;
        a_offer_cycle = core_cycle;
      end
      if (seq_a_valid === 1'b1 && seq_a_ready === 1'b1) begin
        a_offered = 1'b0;
        slots_taken++;
        if (seq_a_write === 1'b1 && seq_a_mask === 1'b0)
          data_writes++;
        else if (seq_a_write === 1'b0)
          note_read_command(seq_a_addr, a_offer_cycle);
      end
    end
  end

  function automatic void note_request(logic [27:0] line, logic write);
    if (stream_open) begin
      if (stream_first_cycle < 0) begin
        stream_first_cycle = core_cycle;
        stream_writes_at_first = data_writes;
        stream_slots_at_first = slots_taken;
      end
      stream_requests_left--;
      if (stream_requests_left == 0) begin
        stream_last_cycle = core_cycle;
        stream_open = 1'b0;
        $display("read_wait: stream accepted in %0d cycles, %0d WRITE slots meanwhile",
                 core_cycle - stream_first_cycle, data_writes - stream_writes_at_first);
      end
    end
    // test for the entry first, so that the read below cannot insert one
    if (!watches.exists(line))
      return;
    if (watches[line].accepted || write != (watches[line].kind == WATCH_PARTIAL))
      return;
    watches[line].accepted = 1'b1;
    watches[line].accept_cycle = core_cycle;
    watches[line].writes_at_accept = data_writes;
  endfunction

  // The first read command of a watched line is the FILL of its check line or its own READ.
  function automatic void note_read_command(logic [27:0] address, longint offer_cycle);
    foreach (watches[line]) begin
      if (watches[line].accepted && !watches[line].done
          && (address == line || address == check_line_address(line, chk_base))) begin
        watches[line].done = 1'b1;
        watches[line].wait_writes = data_writes - watches[line].writes_at_accept;
        watches[line].wait_cycles = offer_cycle - watches[line].accept_cycle;
      end
    end
  endfunction

  // clocks
  task automatic start_clocks();
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      forever #(period_ns * 2.5) cfg_clk = ~cfg_clk;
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

  task automatic set_stalls(int hold_cycles, int percent);
    u_seq_a.hold_low_cycles = hold_cycles;
    u_seq_b.hold_low_cycles = hold_cycles;
    u_seq_a.stall_percent = percent;
    u_seq_b.stall_percent = percent;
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

  // flush, wait for both sequencers and compare the DRAM with the model
  task automatic flush_and_compare(string what);
    logic [31:0] status;
    int polls;
    int waited;
    wait_quiet({what, " before flush"});
    u_regs.write_register(REG_CTRL, 32'h3);
    polls = 0;
    do begin
      u_regs.read_register(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 400);
    if (status[1])
      fail("flush_done", $sformatf("%s: flush_busy still set", what));
    waited = 0;
    while ((u_seq_a.in_flight() > 0 || u_seq_b.in_flight() > 0) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(8);
    if (model.lines_behind() > 0)
      fail("write_reaches_dram", $sformatf("%s: %0d line halves behind their latest data", what, model.lines_behind()));
    model.compare_dram(what);
  endtask

  function automatic void watch(bit [27:0] line, watch_kind_t kind, int stream);
    watch_t entry;
    entry.kind = kind;
    entry.stream = stream;
    entry.accepted = 1'b0;
    entry.done = 1'b0;
    entry.accept_cycle = 0;
    entry.writes_at_accept = 0;
    entry.wait_writes = 0;
    entry.wait_cycles = 0;
    watches[line] = entry;
  endfunction

  // the lone read and partial write, on an idle block with ready sequencers
  longint quiet_read_cycles;
  longint quiet_old_line_cycles;

  task automatic measure_quiet();
    bit [27:0] read_line;
    bit [27:0] partial_line;
    read_line = {QUIET_FIRST_GROUP[25:0], 2'd1};
    partial_line = {QUIET_FIRST_GROUP[25:0] + 26'd1, 2'd2};
    watch(read_line, WATCH_READ, -1);
    watch(partial_line, WATCH_PARTIAL, -1);
    model.read(read_line);
    wait_quiet("lone read");
    wait_cycles(20);
    model.write(partial_line, model.random_line(), model.partial_strobe());
    wait_quiet("lone partial write");
    wait_cycles(20);
    if (!watches[read_line].done || !watches[partial_line].done)
      fail("test_setup", "no command seen for the lone read or partial write");
    quiet_read_cycles = watches[read_line].wait_cycles;
    quiet_old_line_cycles = watches[partial_line].wait_cycles;
    $display("read_wait: unloaded, read to its FILL %0d cycles, partial write to its old-line FILL %0d cycles",
             quiet_read_cycles, quiet_old_line_cycles);
  endtask

  // results per stream
  int longest_read_writes [STREAMS];
  longint longest_read_cycles [STREAMS];
  int old_line_writes [STREAMS];
  longint old_line_cycles [STREAMS];
  int reads_watched [STREAMS];
  real write_rate [STREAMS];
  real slot_rate [STREAMS];
  int next_read_group = 0;

  // Hold both sequencers while the stream fills the write-merge buffer, then let them take half of the cycles,
  // which drains slower than the port accepts. The buffer then stays over half full for the whole stream.
  task automatic run_stream(int stream);
    int writes;
    bit [27:0] line;
    bit [27:0] partial_line;
    int requests;
    writes = STREAM_WRITES[stream];
    partial_line = {PARTIAL_FIRST_GROUP[25:0] + 26'(stream), 2'(stream)};
    requests = 0;
    reads_watched[stream] = 0;
    /*verilator unroll_disable*/ for (int i = 0; i < writes; i++) begin
      line = {STREAM_FIRST_GROUP[stream][25:0], 2'b00} + 28'(i);
      model.write(line, model.random_line(), '1);
      requests++;
      if (i >= READ_FIRST && (i - READ_FIRST) % READ_SPACING == 0) begin
        line = {READ_FIRST_GROUP[25:0] + 26'(next_read_group), 2'(next_read_group)};
        next_read_group++;
        watch(line, WATCH_READ, stream);
        model.read(line);
        requests++;
        reads_watched[stream]++;
      end
      if (i == PARTIAL_AT) begin
        watch(partial_line, WATCH_PARTIAL, stream);
        model.write(partial_line, model.random_line(), model.partial_strobe());
        requests++;
      end
    end
    $display("read_wait: stream of %0d full writes, %0d reads and one partial write", writes, reads_watched[stream]);

    stream_first_cycle = -1;
    stream_requests_left = requests;
    stream_open = 1'b1;
    set_stalls(START_HOLD_CYCLES, STALL_PERCENT);
    while (stream_open)
      @(posedge clk_core);
    set_stalls(0, 0);
    write_rate[stream] = real'(data_writes - stream_writes_at_first) / (stream_last_cycle - stream_first_cycle);
    slot_rate[stream] = real'(slots_taken - stream_slots_at_first) / (stream_last_cycle - stream_first_cycle);
    wait_quiet($sformatf("stream of %0d", writes));

    // read back every eighth line of the stream and the partial line
    /*verilator unroll_disable*/ for (int i = 0; i < writes; i += READBACK_SPACING)
      model.read({STREAM_FIRST_GROUP[stream][25:0], 2'b00} + 28'(i));
    model.read(partial_line);
    wait_quiet($sformatf("read-back of stream %0d", writes));

    longest_read_writes[stream] = 0;
    longest_read_cycles[stream] = 0;
    foreach (watches[address]) begin
      if (watches[address].stream != stream)
        continue;
      if (!watches[address].done) begin
        fail("read_wait_command", $sformatf("line %h: no FILL or READ seen", address));
        continue;
      end
      if (watches[address].kind == WATCH_PARTIAL) begin
        old_line_writes[stream] = watches[address].wait_writes;
        old_line_cycles[stream] = watches[address].wait_cycles;
      end else begin
        if (watches[address].wait_writes > longest_read_writes[stream])
          longest_read_writes[stream] = watches[address].wait_writes;
        if (watches[address].wait_cycles > longest_read_cycles[stream])
          longest_read_cycles[stream] = watches[address].wait_cycles;
      end
      $display("read_wait: stream %0d, %s of %h waited %0d cycles, %0d WRITE slots passed it", writes,
               watches[address].kind == WATCH_PARTIAL ? "old-line read" : "read", address,
               watches[address].wait_cycles, watches[address].wait_writes);
    end
    $display("read_wait: stream %0d, longest read wait %0d WRITE slots, %0d cycles over unloaded; old-line read %0d, %0d over unloaded; %0.3f writes and %0.3f slots per cycle",
             writes, longest_read_writes[stream], longest_read_cycles[stream] - quiet_read_cycles,
             old_line_writes[stream], old_line_cycles[stream] - quiet_old_line_cycles, write_rate[stream],
             slot_rate[stream]);
  endtask

  // judge the waits against the bound, which does not depend on the stream length
  task automatic judge();
    $display("read_wait: stream  reads  read wait (WRITE slots, cycles over unloaded)  old-line read wait  writes/cycle");
    for (int stream = 0; stream < STREAMS; stream++) begin
      $display("read_wait: %6d  %5d  %10d %10d  %10d %10d  %10.3f", STREAM_WRITES[stream], reads_watched[stream],
               longest_read_writes[stream], longest_read_cycles[stream] - quiet_read_cycles, old_line_writes[stream],
               old_line_cycles[stream] - quiet_old_line_cycles, write_rate[stream]);
      if (longest_read_writes[stream] > WAIT_LIMIT_WRITES)
        fail("read_wait", $sformatf("stream of %0d writes: a read waited while %0d WRITE slots passed it, limit %0d",
                                    STREAM_WRITES[stream], longest_read_writes[stream], WAIT_LIMIT_WRITES));
      if (old_line_writes[stream] > WAIT_LIMIT_WRITES)
        fail("old_line_read_wait", $sformatf("stream of %0d writes: an old-line read waited while %0d WRITE slots passed it, limit %0d",
                                             STREAM_WRITES[stream], old_line_writes[stream], WAIT_LIMIT_WRITES));
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    $display("read_wait: clk_core period %0.3f ns, wait limit %0d WRITE slots", period_ns, WAIT_LIMIT_WRITES);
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
    chk_base = 28'h800_0000;
    for (int stream = 0; stream < STREAMS; stream++)
      model.preload_groups(STREAM_FIRST_GROUP[stream], STREAM_WRITES[stream] / 4);
    model.preload_groups(READ_FIRST_GROUP, 32);
    model.preload_groups(PARTIAL_FIRST_GROUP, STREAMS);
    model.preload_groups(QUIET_FIRST_GROUP, 2);
    u_regs.write_register(REG_CHK_BASE, 32'(chk_base));
    write_latency = 10;
    u_regs.write_register(REG_WRITE_LAT, 32'(write_latency));
    u_regs.write_register(REG_CTRL, 32'h1);
    $display("read_wait: block enabled");

    measure_quiet();
    for (int stream = 0; stream < STREAMS; stream++)
      run_stream(stream);
    flush_and_compare("read_wait");
    judge();
    finish_run();
  end

  task automatic finish_run();
    $display("read_wait: %0d reads and %0d writes checked, %0d slots, %0d core cycles", u_core.reads_done,
             u_core.writes_done, u_slots.completed_slots, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

endmodule
