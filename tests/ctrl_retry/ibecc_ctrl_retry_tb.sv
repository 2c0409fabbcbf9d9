// CTRL = 0x0 retried through the end of a flush

`timescale 1ns/1ps

module ibecc_ctrl_retry_tb;

  import ibecc_pkg::*;
  import ibecc_ref_map_pkg::*;
  import ibecc_tb_pkg::*;

  // Ten cfg_clk cycles are exactly 51 core cycles, so a flush started on a 51-cycle grid meets the same cfg_clk phase
  // every time and its CTRL writes are sampled at the same core edges.
  localparam real CFG_PERIODS = 5.1;
  localparam int GRID_CYCLES = 51;

  // dirty check lines, one per group, with two words in the first two
  localparam int FLUSH_GROUPS = 6;
  localparam bit [27:0] FIRST_GROUP = 28'h3000;
  localparam bit [27:0] CHK_BASE_VALUE = 28'h600_0000;

  // The last write-back of each channel is held past the end of the walk, which takes at most 256 + 4 * lines + 24
  // cycles, so flush_busy falls just after its acceptance and its data still waits in the write-data queue.
  localparam int HOLD_BASE = 256 + 4 * (FLUSH_GROUPS + 2) + 24 + 16;
  localparam int HOLD_PROBE = 80;
  localparam int SKEW_CYCLES = 5;

  // offsets covered around the edge that launches the last beat, from 3 cycles before the last acceptance
  localparam int OFFSET_AFTER = 7;
  localparam int MAX_ATTEMPTS = 40;
  localparam int CONFIGS = 4;
  localparam int CONFIG_LATENCY [CONFIGS] = '{6, 12, 6, 12};
  localparam int CONFIG_SKEW_A [CONFIGS] = '{0, 0, 0, SKEW_CYCLES};
  localparam int CONFIG_SKEW_B [CONFIGS] = '{0, 0, SKEW_CYCLES, 0};
  localparam int BUSY_CYCLES = 500;
  localparam int WATCHDOG_CYCLES = 1000000;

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

  always @(posedge clk_core)
    core_cycle++;

  // Number the clk_core edges. The monitors below read the count only at falling edges of clk_core and at cfg_clk
  // edges, which never meet a rising edge of clk_core, so edge n is always the n-th rising edge.
  int edge_count = 0;

  always @(posedge clk_core)
    edge_count++;

  // name of the running case, for the failure lines
  string phase_name = "start-up";

  // name an edge by its offset from D, the edge that launches the last beat of the flush
  function automatic string from_last(int offset);
    return offset < 0 ? $sformatf("D-%0d", -offset) : $sformatf("D+%0d", offset);
  endfunction

  // ------------------------------------------------------------------
  // write lanes as the PHY takes them

  typedef struct {
    line_address_t address;
    bit masked;
    int accept_edge;
  } write_command_t;

  typedef struct {
    bit [28:0] key;
    bit [1:0] beats;
    int due_edge;
  } restore_t;

  write_command_t commands [2][$];
  restore_t restores [$];
  bit wclk_pulsed [2] = '{1'b0, 1'b0};
  bit beat_pending [2] = '{1'b0, 1'b0};
  logic [127:0] pending_data [2];
  logic [15:0] pending_dmi [2];
  int pending_edge [2];
  bit pending_launch_pulse [2];
  bit second_beat [2] = '{1'b0, 1'b0};
  logic [127:0] first_data [2];
  logic [15:0] first_dmi [2];
  bit first_lost [2];
  int first_edge [2];

  // per phase: write-backs accepted and delivered, the edges that matter, and the check words that arrived
  bit trap_armed = 1'b0;
  int trap_hold [2];
  int masked_accepted [2];
  int masked_delivered [2];
  int last_accept_edge [2];
  int last_launch_edge [2];
  int first_missing_edge [2];
  bit watch_stop = 1'b0;
  check_word_t delivered_words [bit [27:0]];
  int beats_lost = 0;

  always @(posedge wclk_a)
    wclk_pulsed[0] = 1'b1;

  always @(posedge wclk_b)
    wclk_pulsed[1] = 1'b1;

  // Restore the DRAM image of a lost beat once the sequencer model has committed it. The model samples the lane on
  // clk_core whether or not wclk ran, while the PHY takes data only at wclk edges.
  task automatic apply_restores();
    restore_t job;
    channel_image_t image;
    int count;
    count = restores.size();
    /*verilator unroll_disable*/ for (int index = 0; index < count; index++) begin
      job = restores.pop_front();
      if (edge_count < job.due_edge) begin
        restores.push_back(job);
        continue;
      end
      if (!model.dram_previous.exists(job.key) || !model.dram_image.exists(job.key))
        continue;
      image = model.dram_image[job.key];
      /*verilator unroll_disable*/ for (int beat = 0; beat < 2; beat++)
        if (job.beats[beat])
          image[128*beat +: 128] = model.dram_previous[job.key][128*beat +: 128];
      model.dram_image[job.key] = image;
    end
  endtask

  // check one write command's two beats against the expected contents
  task automatic finish_command(int channel, logic [127:0] data, logic [15:0] dmi, bit lost, int launch_edge);
    write_command_t command;
    channel_image_t image;
    channel_image_t expected;
    line_address_t line;
    restore_t job;
    bit [1:0] lost_beats;
    logic [15:0] beat_dmi;
    string name;
    name = channel ? "B" : "A";
    if (commands[channel].size() == 0) begin
      fail("write_lane", $sformatf("%s: channel %s drives write data with no write accepted", phase_name, name));
      return;
    end
    command = commands[channel].pop_front();
    image = {data, first_data[channel]};
    lost_beats = {lost, first_lost[channel]};
    if (command.masked)
      last_launch_edge[channel] = launch_edge;
    if (lost_beats != 2'b00) begin
      beats_lost += $countones(lost_beats);
      fail("write_back_lost", $sformatf("%s: channel %s %s %h, accepted at edge %0d, %s not taken, wclk stopped from edge %0d",
                                        phase_name, name, command.masked ? "check line write-back" : "data line write",
                                        command.address, command.accept_edge,
                                        lost_beats == 2'b11 ? $sformatf("beats 0 and 1 launched at edges %0d and %0d",
                                                                        first_edge[channel], launch_edge)
                                                            : $sformatf("beat %0d launched at edge %0d", lost_beats[0] ? 0 : 1,
                                                                        lost_beats[0] ? first_edge[channel] : launch_edge),
                                        first_missing_edge[channel]));
      job.key = channel_key(channel, command.address);
      job.beats = lost_beats;
      job.due_edge = edge_count + 1;
      restores.push_back(job);
    end else if (command.masked) begin
      masked_delivered[channel]++;
    end

    // every unmasked word of a write-back must be the line's latest check word
    if (command.masked && model.is_check_line(command.address)) begin
      /*verilator unroll_disable*/ for (int beat = 0; beat < 2; beat++) begin
        beat_dmi = beat ? dmi : first_dmi[channel];
        if (beat_dmi !== 16'h0000 || lost_beats[beat])
          continue;
        line = {model.check_line_group[command.address][25:0], beat[0], channel[0]};
        if (!model.memory.has_line(line))
          continue;
        if (image[128*beat +: 128] !== model.memory.check_of(line, model.memory.latest(line)))
          fail("write_back_data", $sformatf("%s: channel %s check line %h beat %0d carries %h, line %h has check word %h",
                                            phase_name, name, command.address, beat, image[128*beat +: 128], line,
                                            model.memory.check_of(line, model.memory.latest(line))));
        else
          delivered_words[line] = image[128*beat +: 128];
      end
    end else if (!command.masked && model.is_data_line(command.address) && lost_beats == 2'b00) begin
      expected = channel_image(model.memory.data_of(command.address, model.memory.latest(command.address)), channel);
      if (image !== expected)
        fail("write_data", $sformatf("%s: channel %s data line %h written with %h, expected %h", phase_name, name,
                                     command.address, image, expected));
    end
  endtask

  // Sample between clock edges: a handshake seen here completes at the next edge, and a beat seen here was launched
  // at the last edge. The PHY takes a beat at the wclk edge after its launch, as a testbench sampling at rising edges
  // sees it, so a beat counts as taken only when wclk gave both edges.
  always @(negedge clk_core) begin
    bit valid;
    bit ready;
    bit lost;
    write_command_t command;
    apply_restores();
    /*verilator unroll_disable*/ for (int channel = 0; channel < 2; channel++) begin
      valid = channel ? seq_b_valid === 1'b1 : seq_a_valid === 1'b1;
      ready = channel ? seq_b_ready === 1'b1 : seq_a_ready === 1'b1;
      if (!rst_n) begin
        commands[channel].delete();
        second_beat[channel] = 1'b0;
        beat_pending[channel] = 1'b0;
      end else if (valid && ready && (channel ? seq_b_write : seq_a_write) === 1'b1) begin
        command.address = channel ? seq_b_addr : seq_a_addr;
        command.masked = channel ? seq_b_mask : seq_a_mask;
        command.accept_edge = edge_count + 1;
        commands[channel].push_back(command);
        if (command.masked) begin
          masked_accepted[channel]++;
          last_accept_edge[channel] = edge_count + 1;

          // hold the channel's last write-back, counted from the acceptance of the one before
          if (trap_armed && masked_accepted[channel] == FLUSH_GROUPS - 1) begin
            if (channel == 0)
              u_seq_a.hold_low_cycles = trap_hold[0];
            else
              u_seq_b.hold_low_cycles = trap_hold[1];
          end
        end
      end

      // the first edge without wclk after the CTRL = 0x0 writes start
      if (watch_stop && !wclk_pulsed[channel] && first_missing_edge[channel] < 0)
        first_missing_edge[channel] = edge_count;

      // settle the beat launched at the edge before, now that the edge that takes it has passed
      if (beat_pending[channel]) begin
        lost = !pending_launch_pulse[channel] || !wclk_pulsed[channel];
        if (!second_beat[channel]) begin
          first_data[channel] = pending_data[channel];
          first_dmi[channel] = pending_dmi[channel];
          first_lost[channel] = lost;
          first_edge[channel] = pending_edge[channel];
          second_beat[channel] = 1'b1;
        end else begin
          finish_command(channel, pending_data[channel], pending_dmi[channel], lost, pending_edge[channel]);
          second_beat[channel] = 1'b0;
        end
        beat_pending[channel] = 1'b0;
      end

      // hold a beat launched at the last edge
      if (rst_n && (channel ? phy_b_wvalid : phy_a_wvalid) === 1'b1) begin
        pending_data[channel] = channel ? phy_b_wdata : phy_a_wdata;
        pending_dmi[channel] = channel ? phy_b_wdmi : phy_a_wdmi;
        pending_edge[channel] = edge_count;
        pending_launch_pulse[channel] = wclk_pulsed[channel];
        beat_pending[channel] = 1'b1;
      end
      wclk_pulsed[channel] = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // register requests and sequencer idle flags

  // The block samples reg_req at a rising cfg_clk edge. Note the first clk_core edge after it for each request.
  bit request_sampled = 1'b0;
  int request_edge = 0;

  always @(posedge cfg_clk) begin
    if (reg_req === 1'b1 && !request_sampled)
      request_edge = edge_count + 1;
    request_sampled = reg_req === 1'b1;
  end

  // note any cycle in which an idle flag was 1 while a check watched it
  bit watch_idle = 1'b0;
  bit idle_seen [2] = '{1'b0, 1'b0};

  always @(negedge clk_core)
    if (watch_idle) begin
      if (seq_a_idle === 1'b1)
        idle_seen[0] = 1'b1;
      if (seq_b_idle === 1'b1)
        idle_seen[1] = 1'b1;
    end

  // ------------------------------------------------------------------
  // clocks and common steps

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
    u_regs.write_register(REG_CTRL, 32'h1);
  endtask

  // ------------------------------------------------------------------
  // refusal while a sequencer is busy

  // Hold the chosen sequencers busy over a CTRL = 0x0 write and check its answer and CTRL.enable after it.
  task automatic disable_with_busy(bit busy_a, bit busy_b);
    logic [31:0] status;
    logic [31:0] ctrl;
    logic [31:0] ignored;
    logic error;
    bit done;
    string what;
    if (busy_a && busy_b)
      what = "seq_a_idle and seq_b_idle at 0";
    else if (busy_a)
      what = "seq_a_idle at 0";
    else if (busy_b)
      what = "seq_b_idle at 0";
    else
      what = "both seq_x_idle at 1";

    // make the models report busy without a command in flight
    if (busy_a)
      u_seq_a.busy_until = $realtime + BUSY_CYCLES * period_ns;
    if (busy_b)
      u_seq_b.busy_until = $realtime + BUSY_CYCLES * period_ns;
    wait_cycles(4);
    u_regs.read_register(REG_STATUS, status);
    if (status[6:5] !== {!busy_b, !busy_a} || status[0] !== 1'b1)
      fail("test_setup", $sformatf("%s: STATUS %h before the write", what, status));

    idle_seen = '{1'b0, 1'b0};
    watch_idle = 1'b1;
    u_regs.access(1'b1, REG_CTRL, 32'h0, ignored, error, done);
    watch_idle = 1'b0;
    if ((busy_a && idle_seen[0]) || (busy_b && idle_seen[1]) || (!busy_a && !busy_b && !(idle_seen[0] && idle_seen[1])))
      fail("test_setup", $sformatf("%s: the idle flags changed during the write", what));
    u_regs.read_register(REG_CTRL, ctrl);
    u_regs.read_register(REG_STATUS, status);
    if (busy_a || busy_b) begin
      if (!done || error !== 1'b1 || ctrl !== 32'h1 || status[0] !== 1'b1)
        fail("idle_refusal", $sformatf("CTRL = 0x0 with %s: reg_err %b, then CTRL %h and STATUS %h (refused with CTRL.enable kept at 1 expected)",
                                       what, error, ctrl, status));
      else
        $display("ctrl_retry: CTRL = 0x0 with %s refused with reg_err = 1, CTRL reads %h", what, ctrl);
    end else begin
      if (!done || error !== 1'b0 || ctrl !== 32'h0 || status[0] !== 1'b0)
        fail("idle_refusal", $sformatf("CTRL = 0x0 with %s: reg_err %b, then CTRL %h and STATUS %h (performed expected)",
                                       what, error, ctrl, status));
      else
        $display("ctrl_retry: CTRL = 0x0 with %s performed with reg_err = 0, CTRL reads %h", what, ctrl);
    end

    // re-enable if the write was performed, and let the models become idle
    if (ctrl !== 32'h1)
      u_regs.write_register(REG_CTRL, 32'h1);
    u_seq_a.busy_until = 0.0;
    u_seq_b.busy_until = 0.0;
    wait_cycles(8);
  endtask

  task automatic test_idle_refusal();
    $display("ctrl_retry: CTRL = 0x0 while a sequencer reports busy, no flush running");
    phase_name = "idle refusal";
    disable_with_busy(1'b1, 1'b0);
    disable_with_busy(1'b0, 1'b1);
    disable_with_busy(1'b1, 1'b1);
    disable_with_busy(1'b0, 1'b0);
    u_regs.write_register(REG_CTRL, 32'h1);
  endtask

  // ------------------------------------------------------------------
  // flush, then CTRL = 0x0 retried at once until performed

  localparam int OUTCOME_REFUSED = 1;
  localparam int OUTCOME_PERFORMED = 2;
  localparam int OUTCOME_LOST = 3;

  line_address_t dirty_lines [$];
  int grid_origin = 0;
  int phases_run = 0;
  int phases_lost = 0;
  int stop_constant = -1;
  string lost_phases [$];

  // outcome per offset of the current configuration, from the earliest offset on
  int outcomes [int];

  // Run one flush whose last write-backs are held back by the hold and the configuration's skew, and return the offset
  // from the edge that launches the last beat to the first edge without wclk.
  task automatic run_phase(int config_index, int hold, string config_name, output int stop_offset);
    logic [31:0] ignored;
    logic error;
    bit done;
    int request_edges [$];
    int attempt_errors [$];
    int attempts;
    int last_edge;
    int stop_edge;
    int constant;
    int offset;
    int errors_before;
    int lost_before;
    string attempt_text;
    phases_run++;
    phase_name = $sformatf("WRITE_LAT %0d, %s, phase %0d (hold %0d)", write_latency, config_name, phases_run, hold);
    errors_before = error_count;
    lost_before = beats_lost;

    // dirty the lines and let their writes reach the DRAM
    /*verilator unroll_disable*/ foreach (dirty_lines[index])
      model.write(dirty_lines[index], model.random_line(), '1);
    wait_quiet({phase_name, ", core writes"});
    wait_sequencers_idle();

    // arm the hold of the last write-backs
    masked_accepted = '{0, 0};
    masked_delivered = '{0, 0};
    last_accept_edge = '{-1, -1};
    last_launch_edge = '{-1, -1};
    first_missing_edge = '{-1, -1};
    delivered_words.delete();
    trap_hold[0] = HOLD_BASE + hold + CONFIG_SKEW_A[config_index];
    trap_hold[1] = HOLD_BASE + hold + CONFIG_SKEW_B[config_index];
    trap_armed = 1'b1;

    // start the flush on the grid
    while ((edge_count - grid_origin) % GRID_CYCLES != 0)
      @(negedge clk_core);
    u_regs.write_register(REG_CTRL, 32'h3);

    // retry at once while refused
    watch_stop = 1'b1;
    attempts = 0;
    do begin
      u_regs.access(1'b1, REG_CTRL, 32'h0, ignored, error, done);
      request_edges.push_back(request_edge);
      attempt_errors.push_back(error);
      attempts++;
    end while (done && error === 1'b1 && attempts < MAX_ATTEMPTS);
    if (error !== 1'b0)
      fail("ctrl_retry", $sformatf("%s: CTRL = 0x0 still refused after %0d attempts", phase_name, attempts));

    // let every accepted command finish
    wait_sequencers_idle();
    wait_cycles(4);
    watch_stop = 1'b0;
    trap_armed = 1'b0;

    // the edges seen at the ports
    last_edge = last_launch_edge[0] > last_launch_edge[1] ? last_launch_edge[0] : last_launch_edge[1];
    stop_edge = first_missing_edge[0];
    if (first_missing_edge[0] != first_missing_edge[1])
      fail("wclk_stop", $sformatf("%s: wclk_a stopped from edge %0d, wclk_b from edge %0d", phase_name,
                                  first_missing_edge[0], first_missing_edge[1]));
    if (error !== 1'b0 || stop_edge < 0 || last_edge < 0) begin
      fail("ctrl_retry", $sformatf("%s: no performed CTRL = 0x0 (wclk stop edge %0d) or no write-back (last beat edge %0d)",
                                   phase_name, stop_edge, last_edge));
      stop_edge = last_edge + 1000;
    end else begin
      constant = stop_edge - request_edges[attempts - 1];
      if (stop_constant < 0)
        stop_constant = constant;
      else if (constant != stop_constant)
        fail("sweep_timing", $sformatf("%s: wclk stopped %0d edges after the request edge, %0d in earlier phases",
                                       phase_name, constant, stop_constant));
    end
    stop_offset = stop_edge - last_edge;

    // every write-back accepted, delivered and carrying its line's check word
    for (int channel = 0; channel < 2; channel++) begin
      if (masked_accepted[channel] != FLUSH_GROUPS)
        fail("write_back_count", $sformatf("%s: channel %s accepted %0d write-backs, %0d dirty check lines",
                                           phase_name, channel ? "B" : "A", masked_accepted[channel], FLUSH_GROUPS));
      if (masked_delivered[channel] != masked_accepted[channel])
        fail("write_back_lost", $sformatf("%s: channel %s delivered %0d of %0d write-backs, CTRL = 0x0 stopped wclk from edge %s, D being edge %0d that launches the last beat",
                                          phase_name, channel ? "B" : "A", masked_delivered[channel],
                                          masked_accepted[channel], from_last(stop_offset), last_edge));
    end
    /*verilator unroll_disable*/ foreach (dirty_lines[index])
      if (!delivered_words.exists(dirty_lines[index]))
        fail("write_back_lost", $sformatf("%s: the check word of line %h never reached channel %s's write lane while wclk ran",
                                          phase_name, dirty_lines[index], dirty_lines[index][0] ? "B" : "A"));
    if (beats_lost != lost_before) begin
      phases_lost++;
      lost_phases.push_back($sformatf("%s: wclk stopped from %s, %0d beats lost", phase_name, from_last(stop_offset),
                                      beats_lost - lost_before));
    end
    apply_restores();
    model.compare_dram({"ctrl_retry: ", phase_name});

    // place every attempt by the edge from which it would have stopped wclk
    attempt_text = "";
    /*verilator unroll_disable*/ for (int index = 0; index < attempts; index++) begin
      offset = request_edges[index] + stop_constant - last_edge;
      if (stop_constant >= 0 && offset >= -(write_latency + 3) && offset <= OFFSET_AFTER) begin
        if (attempt_errors[index] === 1'b1)
          outcomes[offset] = OUTCOME_REFUSED;
        else
          outcomes[offset] = beats_lost != lost_before ? OUTCOME_LOST : OUTCOME_PERFORMED;
      end
      if (index >= attempts - 3)
        attempt_text = {attempt_text, $sformatf(" %s%s", from_last(offset), attempt_errors[index] === 1'b1 ? " refused," : " performed")};
    end
    $display("ctrl_retry: %s: last write-backs accepted at %s (A) and %s (B), %0d attempts, the last ones at%s, wclk stopped from %s, write-backs delivered %0d and %0d of %0d",
             phase_name, from_last(last_accept_edge[0] - last_edge), from_last(last_accept_edge[1] - last_edge), attempts,
             attempt_text, from_last(stop_offset), masked_delivered[0], masked_delivered[1], FLUSH_GROUPS);

    // planned reset, so that the reads below fetch their check lines from the DRAM
    @(posedge clk_core);
    #(0.1 * period_ns);
    rst_n = 1'b0;
    enable_requested = 1'b0;
    wait_cycles(20);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_cycles(4);
    configure_and_enable();

    // read every flushed line back
    /*verilator unroll_disable*/ foreach (dirty_lines[index])
      model.read(dirty_lines[index]);
    wait_quiet({phase_name, ", read back"});
    if (error_count != errors_before)
      $display("ctrl_retry: %s: %0d failed checks in this phase", phase_name, error_count - errors_before);
  endtask

  // Sweep one configuration. A probe phase finds where the attempts fall, and each further phase shifts the last
  // write-backs by one cycle, so that one attempt lands on every offset in turn.
  task automatic sweep(int config_index);
    int probe_offset;
    int stop_offset;
    int first_offset;
    int missing;
    string config_name;
    string map;
    if (CONFIG_SKEW_A[config_index] == CONFIG_SKEW_B[config_index])
      config_name = "both channels in one cycle";
    else if (CONFIG_SKEW_B[config_index] > CONFIG_SKEW_A[config_index])
      config_name = $sformatf("B %0d cycles after A", CONFIG_SKEW_B[config_index] - CONFIG_SKEW_A[config_index]);
    else
      config_name = $sformatf("A %0d cycles after B", CONFIG_SKEW_A[config_index] - CONFIG_SKEW_B[config_index]);

    // program the latency while CTRL.enable is 0
    wait_sequencers_idle();
    u_regs.write_register(REG_CTRL, 32'h0);
    write_latency = CONFIG_LATENCY[config_index];
    u_regs.write_register(REG_WRITE_LAT, 32'(write_latency));
    u_regs.write_register(REG_CTRL, 32'h1);
    $display("ctrl_retry: WRITE_LAT %0d, %s", write_latency, config_name);
    outcomes.delete();
    first_offset = -(write_latency + 3);

    // probe, then one phase per offset
    run_phase(config_index, HOLD_PROBE, config_name, probe_offset);
    for (int offset = first_offset; offset <= OFFSET_AFTER; offset++)
      if (offset != probe_offset && !outcomes.exists(offset))
        run_phase(config_index, HOLD_PROBE + probe_offset - offset, config_name, stop_offset);

    // every offset reached, shown as R refused, P performed, L performed with data lost
    map = "";
    missing = 0;
    for (int offset = first_offset; offset <= OFFSET_AFTER; offset++) begin
      if (!outcomes.exists(offset)) begin
        map = {map, "."};
        missing++;
      end else begin
        case (outcomes[offset])
          OUTCOME_REFUSED: map = {map, "R"};
          OUTCOME_PERFORMED: map = {map, "P"};
          default: map = {map, "L"};
        endcase
      end
    end
    $display("ctrl_retry: WRITE_LAT %0d, %s: attempts from %s to %s: %s", write_latency, config_name,
             from_last(first_offset), from_last(OFFSET_AFTER), map);
    if (missing > 0)
      fail("sweep_coverage", $sformatf("WRITE_LAT %0d, %s: %0d offsets from %s to %s had no attempt: %s",
                                       write_latency, config_name, missing, from_last(first_offset),
                                       from_last(OFFSET_AFTER), map));
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    $display("ctrl_retry: clk_core period %0.3f ns, cfg_clk period %0.3f ns", period_ns, CFG_PERIODS * period_ns);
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
    write_latency = CONFIG_LATENCY[0];
    model.preload_groups(FIRST_GROUP, FLUSH_GROUPS);
    for (int group = 0; group < FLUSH_GROUPS; group++) begin
      dirty_lines.push_back({FIRST_GROUP[25:0] + 26'(group), 2'(group)});
      if (group < 2)
        dirty_lines.push_back({FIRST_GROUP[25:0] + 26'(group), 2'(group + 2)});
    end
    configure_and_enable();
    grid_origin = edge_count;
    $display("ctrl_retry: block enabled, %0d lines in %0d check lines dirtied before each flush", dirty_lines.size(),
             FLUSH_GROUPS);

    test_idle_refusal();
    for (int config_index = 0; config_index < CONFIGS; config_index++)
      sweep(config_index);
    finish_run();
  end

  task automatic finish_run();
    $display("ctrl_retry: %0d flushes, %0d lost write data", phases_run, phases_lost);
    foreach (lost_phases[index])
      $display("ctrl_retry:   %s", lost_phases[index]);
    $display("ctrl_retry: %0d reads and %0d writes checked, %0d register accesses, %0d core cycles", u_core.reads_done,
             u_core.writes_done, u_regs.accesses, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

endmodule
