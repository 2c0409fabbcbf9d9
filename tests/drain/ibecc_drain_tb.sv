// Drain after a reset between read beats

`timescale 1ns/1ps

// Sequencer and DRAM of one channel
module ibecc_drain_channel #(
  parameter int CHANNEL = 0
) (
  input  logic clk_core,
  input  logic rclk,
  input  logic rst_n,
  input  logic seq_valid,
  output logic seq_ready,
  input  logic seq_write,
  input  logic seq_mask,
  input  logic [27:0] seq_addr,
  output logic seq_idle,
  output logic phy_rvalid,
  output logic [127:0] phy_rdata,
  output logic [15:0] phy_rdmi,
  input  logic phy_wvalid,
  input  logic [127:0] phy_wdata,
  input  logic [15:0] phy_wdmi
);

  typedef struct {
    logic [27:0] address;
    real deadline;
    bit first_sent;
  } read_t;

  typedef struct {
    logic [27:0] address;
    longint first_cycle;
  } write_t;

  // settings changed by the bench
  real period_ns = 1.0;
  int read_latency = 20;
  int write_latency = 8;
  int hold_cycles = 0;
  bit keep_busy = 1'b0;

  // state and figures read by the bench
  bit armed = 1'b0;
  int errors = 0;
  longint cycle = 0;
  real rclk_rise = 0.0;
  real last_capture = 0.0;
  int reads_accepted = 0;
  logic [27:0] read_address = '0;
  real read_first_capture = 0.0;
  real read_last_capture = 0.0;

  logic [255:0] dram [logic [27:0]];
  read_t reads [$];
  write_t writes [$];
  logic [127:0] first_half;
  int reset_edges = 0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    seq_ready = 1'b0;
    seq_idle = 1'b1;
    phy_rvalid = 1'b0;
    phy_rdata = '0;
    phy_rdmi = '0;
  end

  // Look a line up without reading a missing key, which would add it with an unknown value.
  function automatic logic [255:0] stored_line(logic [27:0] address);
    if (dram.exists(address))
      return dram[address];
    return '0;
  endfunction

  function automatic logic [127:0] merge_half(logic [127:0] old, logic [127:0] data, logic [15:0] dmi);
    for (int bit_index = 0; bit_index < 128; bit_index++)
      if (!dmi[8 * (bit_index / 64) + bit_index % 8])
        old[bit_index] = data[bit_index];
    return old;
  endfunction

  // take commands, collect write data, drive ready and idle
  always @(posedge clk_core) begin
    read_t read_command;
    write_t write_command;
    logic [255:0] line;
    bit expected;
    bit second;

    cycle++;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 4)
        armed = 1'b1;
    end else begin
      reset_edges = 0;
    end

    // accept
    if (armed && seq_valid === 1'b1 && seq_ready === 1'b1) begin
      if (seq_write) begin
        write_command.address = seq_addr;
        write_command.first_cycle = cycle + write_latency;
        writes.push_back(write_command);
      end else begin
        read_command.address = seq_addr;
        read_command.deadline = $realtime + read_latency * period_ns;
        read_command.first_sent = 1'b0;
        reads.push_back(read_command);
        read_address = seq_addr;
        read_last_capture = rclk_rise + $floor((read_command.deadline + 0.001 - rclk_rise) / period_ns) * period_ns;
        read_first_capture = read_last_capture - period_ns;
        reads_accepted++;
      end
    end

    // Drop the writes in flight at a reset, because their data never comes.
    if (!rst_n) begin
      writes.delete();
      if (armed && reset_edges >= 2 && phy_wvalid !== 1'b0) begin
        $display("BENCH FAIL channel %0d: phy_wvalid %b while rst_n is asserted", CHANNEL, phy_wvalid);
        errors++;
      end
    end else if (armed) begin
      expected = 1'b0;
      second = 1'b0;
      if (writes.size() > 0) begin
        expected = cycle == writes[0].first_cycle || cycle == writes[0].first_cycle + 1;
        second = cycle == writes[0].first_cycle + 1;
      end
      if (phy_wvalid !== expected) begin
        $display("BENCH FAIL channel %0d: phy_wvalid %b at cycle %0d, expected %b", CHANNEL, phy_wvalid, cycle,
                 expected);
        errors++;
        if (second)
          void'(writes.pop_front());
      end else if (expected && !second) begin
        first_half = phy_wdata;
        line = stored_line(writes[0].address);
        line[127:0] = merge_half(line[127:0], phy_wdata, phy_wdmi);
        dram[writes[0].address] = line;
      end else if (expected) begin
        line = stored_line(writes[0].address);
        line[255:128] = merge_half(line[255:128], phy_wdata, phy_wdmi);
        dram[writes[0].address] = line;
        void'(writes.pop_front());
      end
    end

    // ready and idle
    if (seq_valid === 1'b1 && hold_cycles > 0)
      hold_cycles--;
    seq_ready <= armed && hold_cycles == 0;
    seq_idle <= !armed || (reads.size() == 0 && writes.size() == 0 && $realtime >= last_capture && !keep_busy);
  end

  // Drive read data a quarter period after each rclk edge, for capture at the next edge.
  initial begin
    int edges_left;
    bit next_valid;
    logic [127:0] next_data;
    logic [255:0] line;
    forever begin
      @(posedge rclk);
      rclk_rise = $realtime;
      next_valid = 1'b0;
      next_data = '0;
      if (reads.size() > 0) begin
        edges_left = int'($floor((reads[0].deadline + 0.001 - rclk_rise) / period_ns));
        line = stored_line(reads[0].address);
        if (edges_left <= 0 || (edges_left == 1 && !reads[0].first_sent)) begin
          $display("BENCH FAIL channel %0d: read of %h missed its data time", CHANNEL, reads[0].address);
          errors++;
          void'(reads.pop_front());
        end else if (edges_left == 2 && !reads[0].first_sent) begin
          reads[0].first_sent = 1'b1;
          next_valid = 1'b1;
          next_data = line[127:0];
        end else if (edges_left == 1) begin
          next_valid = 1'b1;
          next_data = line[255:128];
          last_capture = rclk_rise + period_ns;
          void'(reads.pop_front());
        end
      end
      #(0.25 * period_ns);
      phy_rvalid = next_valid;
      phy_rdata = next_valid ? next_data : {4{$urandom}};
      phy_rdmi = 16'($urandom);
    end
  end

endmodule


module ibecc_drain_tb;

  // register map and codes of the interface
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_CHK_BASE = 8'h08;
  localparam logic [7:0] REG_WRITE_LAT = 8'h0C;
  localparam int STATUS_FLUSH_BUSY = 1;
  localparam int STATUS_DRAINED = 2;
  localparam int STATUS_SEQ_IDLE_A = 5;
  localparam int STATUS_SEQ_IDLE_B = 6;
  localparam logic [1:0] READ_CLEAN = 2'd0;
  localparam logic [1:0] WRITE_TAKEN = 2'd0;

  // lines: X and Z share a check line, every Y has its own
  localparam logic [27:0] CHECK_BASE = 28'h0800000;
  localparam logic [27:0] LINE_X = 28'h0001240;
  localparam logic [27:0] LINE_Z = 28'h0001241;
  localparam logic [27:0] LINE_Y_BASE = 28'h0002000;
  localparam int WRITE_LATENCY = 8;

  // Drain bound in clk_core cycles after T0, the later of the first clk_core edge after the rst_n release and the
  // first edge at which both seq_x_idle inputs are seen at 1 (and stay at 1). The last beat is captured before T0,
  // and a crossing FIFO shows it at the second or third edge and pops it by the fourth. The lane-ready flag takes
  // three rclk edges after the release (two-flop reset synchronizer and the flag) and a two-flop synchronizer
  // with up to one cycle of phase, so entries it hides are popped by T0 + 6. The FIFOs are then empty for the
  // 16 consecutive cycles, drained is registered on the 16th, and the idle inputs take one input register:
  // 6 + 1 + 16 + 1 = 24. The core reset synchronizer (2 edges) and the idle register lie inside that.
  localparam int QUIET_CYCLES = 16;
  localparam int LANE_READY_CYCLES = 6;
  localparam int DRAIN_BOUND = LANE_READY_CYCLES + 1 + QUIET_CYCLES + 1;

  // A register read crosses to clk_core through a two-flop synchronizer (one cfg_clk edge to launch, three
  // clk_core edges), takes two clk_core cycles in the bank and one to answer, and crosses back through a
  // two-flop synchronizer to the acknowledge flop (four cfg_clk edges). With the bench sampling at the falling
  // cfg_clk edge that is at most 6 cfg_clk + 6 clk_core cycles, 36 at the 5:1 ratio, taken as 40.
  localparam int REGISTER_READ_BOUND = 40;
  localparam int CFG_RATIO = 5;
  localparam int SEEN_BOUND = DRAIN_BOUND + CFG_RATIO + REGISTER_READ_BOUND;

  // cases and limits
  localparam int GROUPS = 9;
  // The release sweep starts six cycles before the first beat, because beats captured in the first three rclk
  // cycles after the release are still dropped, and ends three cycles after the last beat.
  localparam int EARLY_MARGIN = 6;
  localparam int LATE_MARGIN = 3;
  localparam int GIVE_UP_CYCLES = 400;
  localparam int CORE_LIMIT = 300;
  localparam int REGISTER_LIMIT = 60;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam real WATCHDOG_CYCLES = 200000.0;

  // Read latencies, acceptance holds and rclk phases per group, so that B's beats lag A's by up to five cycles
  // in the first groups and lead them in the last. The latencies differ by at most 2 cycles as the sequencer
  // rules allow, and the rest of the skew comes from a sequencer that accepts late.
  int group_latency_a [GROUPS] = '{18, 19, 19, 20, 20, 21, 21, 20, 20};
  int group_latency_b [GROUPS] = '{20, 20, 21, 21, 20, 20, 19, 19, 18};
  int group_hold_a [GROUPS] = '{0, 0, 0, 0, 0, 0, 0, 2, 3};
  int group_hold_b [GROUPS] = '{3, 2, 0, 0, 0, 0, 0, 0, 0};
  real group_phase_a [GROUPS] = '{0.31, 0.62, 0.83, 0.12, 0.45, 0.27, 0.70, 0.55, 0.90};
  real group_phase_b [GROUPS] = '{0.67, 0.18, 0.42, 0.58, 0.45, 0.93, 0.05, 0.36, 0.21};
  real release_fraction [3] = '{0.35, 0.60, 0.85};

  real period_ns = 1.0;

  // clocks and resets
  logic clk_core = 1'b0;
  logic rclk_a = 1'b0;
  logic rclk_b = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real rclk_stretch [2] = '{0.0, 0.0};

  // inputs
  logic core_req_valid = 1'b0;
  logic [27:0] core_req_addr = '0;
  logic [7:0] core_req_id = '0;
  logic core_req_write = 1'b0;
  logic core_wr_valid = 1'b0;
  logic [255:0] core_wr_data = '0;
  logic [31:0] core_wr_strb = '0;
  logic core_rd_ready = 1'b1;
  logic core_wack_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs and model-driven ports
  logic core_req_ready;
  logic core_wr_ready;
  logic core_rd_valid;
  logic [255:0] core_rd_data;
  logic [7:0] core_rd_id;
  logic [1:0] core_rd_status;
  logic core_rd_last;
  logic core_wack_valid;
  logic [7:0] core_wack_id;
  logic [1:0] core_wack_status;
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
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic reg_irq;
  logic [15:0] scan_out;

  ibecc dut (.*);

  ibecc_drain_channel #(
    .CHANNEL(0)
  ) u_channel_a (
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
    .phy_wvalid(phy_a_wvalid),
    .phy_wdata(phy_a_wdata),
    .phy_wdmi(phy_a_wdmi)
  );

  ibecc_drain_channel #(
    .CHANNEL(1)
  ) u_channel_b (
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
    .phy_wvalid(phy_b_wvalid),
    .phy_wdata(phy_b_wdata),
    .phy_wdmi(phy_b_wdmi)
  );

  // monitor state
  bit trace = $test$plusargs("trace");
  int errors = 0;
  longint cycle = 0;
  real core_rise = 0.0;
  longint assert_cycle = 0;
  longint ready_guard = NEVER;
  longint enable_request_cycle = NEVER;
  bit idle_run = 1'b0;
  longint idle_since = 0;
  int reads_outstanding = 0;
  int writes_outstanding = 0;
  longint request_fire_cycle = -1;
  longint request_accepted = -1;
  longint write_fire_cycle = -1;

  typedef struct {
    logic [255:0] data;
    logic [7:0] id;
    logic [1:0] status;
    logic last;
  } read_beat_t;

  typedef struct {
    logic [7:0] id;
    logic [1:0] status;
  } write_ack_t;

  read_beat_t read_beats [$];
  write_ack_t write_acks [$];

  task automatic fail(string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    errors++;
  endtask

  // Check every handshake at the rising clk_core edge. Outputs count from the second edge after rst_n is
  // asserted, when the logic must be in its reset state.
  always @(posedge clk_core) begin
    read_beat_t beat;
    write_ack_t ack;
    bit checked;

    cycle++;
    core_rise = $realtime;
    checked = u_channel_a.armed && cycle >= assert_cycle + 2;

    // drain guard on every port that takes or offers work
    if (checked && cycle < ready_guard) begin
      if (core_req_ready !== 1'b0 || core_wr_ready !== 1'b0)
        fail($sformatf("core_req_ready %b, core_wr_ready %b before the drain can have finished (guard at cycle %0d)",
                       core_req_ready, core_wr_ready, ready_guard));
      if (seq_a_valid !== 1'b0 || seq_b_valid !== 1'b0)
        fail($sformatf("seq_a_valid %b, seq_b_valid %b before the drain can have finished", seq_a_valid,
                       seq_b_valid));
    end
    if (checked && cycle <= enable_request_cycle && core_req_ready !== 1'b0)
      fail("core_req_ready before CTRL.enable was written");

    // core handshakes
    if (checked && core_req_valid && core_req_ready === 1'b1) begin
      request_fire_cycle = cycle;
      if (trace)
        $display("trace: cycle %0d request %s %h id %h", cycle, core_req_write ? "write" : "read", core_req_addr,
                 core_req_id);
      if (core_req_write)
        writes_outstanding++;
      else
        reads_outstanding++;
    end
    if (checked && core_wr_valid && core_wr_ready === 1'b1)
      write_fire_cycle = cycle;
    if (checked && core_rd_valid !== 1'b0) begin
      if (reads_outstanding == 0) begin
        fail($sformatf("core_rd_valid %b with no read outstanding (id %h)", core_rd_valid, core_rd_id));
      end else begin
        beat.data = core_rd_data;
        beat.id = core_rd_id;
        beat.status = core_rd_status;
        beat.last = core_rd_last;
        read_beats.push_back(beat);
        if (trace)
          $display("trace: cycle %0d read beat id %h last %b status %0d", cycle, beat.id, beat.last, beat.status);
        if (core_rd_last === 1'b1)
          reads_outstanding--;
      end
    end
    if (checked && core_wack_valid !== 1'b0) begin
      if (writes_outstanding == 0) begin
        fail($sformatf("core_wack_valid %b with no write outstanding (id %h)", core_wack_valid, core_wack_id));
      end else begin
        ack.id = core_wack_id;
        ack.status = core_wack_status;
        write_acks.push_back(ack);
        writes_outstanding--;
      end
    end

    // idle inputs as the block samples them
    if (seq_a_idle === 1'b1 && seq_b_idle === 1'b1) begin
      if (!idle_run) begin
        idle_run = 1'b1;
        idle_since = cycle;
      end
    end else begin
      idle_run = 1'b0;
    end
  end

  // stop a hung run
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    #(WATCHDOG_CYCLES * period_ns);
    $display("BENCH FAIL watchdog: no verdict after %0.0f clk_core cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // clocks
  initial begin
    real value;
    real stretch_a;
    real stretch_b;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(0.37 * period_ns);
        forever begin
          #(CFG_RATIO * period_ns / 2.0);
          cfg_clk = ~cfg_clk;
        end
      end
      begin
        #((0.5 + group_phase_a[0]) * period_ns);
        forever begin
          rclk_a = 1'b1;
          #(period_ns / 2.0);
          rclk_a = 1'b0;
          stretch_a = rclk_stretch[0];
          rclk_stretch[0] = 0.0;
          #(period_ns / 2.0 + stretch_a);
        end
      end
      begin
        #((0.5 + group_phase_b[0]) * period_ns);
        forever begin
          rclk_b = 1'b1;
          #(period_ns / 2.0);
          rclk_b = 1'b0;
          stretch_b = rclk_stretch[1];
          rclk_stretch[1] = 0.0;
          #(period_ns / 2.0 + stretch_b);
        end
      end
    join_none
  end

  // distance from a time to the nearest rising edge of a clock with a known rising edge
  function automatic real edge_distance(real when, real rise);
    real offset;
    offset = when - rise - $floor((when - rise) / period_ns) * period_ns;
    return (offset < period_ns - offset) ? offset : period_ns - offset;
  endfunction

  // Move a reset edge off every rising clock edge, so that no synchronizer sees both in one time step.
  function automatic real clear_of_edges(real when);
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (edge_distance(when, core_rise) >= 0.04 * period_ns &&
          edge_distance(when, u_channel_a.rclk_rise) >= 0.04 * period_ns &&
          edge_distance(when, u_channel_b.rclk_rise) >= 0.04 * period_ns)
        break;
      when += 0.07 * period_ns;
    end
    return when;
  endfunction

  // Shift each rclk to a new phase against clk_core by stretching one low phase, while no read data can arrive.
  task automatic set_rclk_phases(real phase_a, real phase_b);
    real target;
    target = core_rise + phase_a * period_ns;
    rclk_stretch[0] = target - u_channel_a.rclk_rise - $floor((target - u_channel_a.rclk_rise) / period_ns) * period_ns;
    target = core_rise + phase_b * period_ns;
    rclk_stretch[1] = target - u_channel_b.rclk_rise - $floor((target - u_channel_b.rclk_rise) / period_ns) * period_ns;
    repeat (4) @(negedge clk_core);
  endtask

  // register port, driven on the falling cfg_clk edge
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output bit ok, output longint request_cycle,
                                 output longint ack_cycle);
    int waited;
    ok = 1'b0;
    value = '0;
    ack_cycle = NEVER;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = cycle;
    if (write && address == REG_CTRL && data[0] && enable_request_cycle == NEVER)
      enable_request_cycle = cycle;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of %h not acknowledged in %0d cfg_clk cycles", write ? "write" : "read", address,
                     REGISTER_LIMIT));
      reg_req = 1'b0;
      return;
    end
    value = reg_rdata;
    ack_cycle = cycle;
    if (reg_err !== 1'b0)
      fail($sformatf("register %s of %h answered with reg_err %b", write ? "write" : "read", address, reg_err));
    else
      ok = 1'b1;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REGISTER_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack of %h stays high", address));
      ok = 1'b0;
    end
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    bit ok;
    longint request_cycle;
    longint ack_cycle;
    register_access(1'b1, address, data, value, ok, request_cycle, ack_cycle);
  endtask

  task automatic read_status(output logic [31:0] value, output longint request_cycle, output longint ack_cycle);
    bit ok;
    register_access(1'b0, REG_STATUS, '0, value, ok, request_cycle, ack_cycle);
  endtask

  // core port, driven on the falling clk_core edge and judged from the monitor
  task automatic present_request(bit write, logic [27:0] address, logic [7:0] id);
    core_req_valid = 1'b1;
    core_req_write = write;
    core_req_addr = address;
    core_req_id = id;
  endtask

  // Lower a request in the cycle after its transfer, whichever task is running.
  always @(negedge clk_core) begin
    if (core_req_valid && request_fire_cycle == cycle) begin
      core_req_valid = 1'b0;
      request_accepted = cycle;
    end
  end

  task automatic wait_request(output longint accepted, output bit ok);
    ok = 1'b0;
    accepted = NEVER;
    for (int waited = 0; waited < CORE_LIMIT; waited++) begin
      @(negedge clk_core);
      if (!core_req_valid) begin
        accepted = request_accepted;
        ok = 1'b1;
        return;
      end
    end
    fail($sformatf("core request for line %h not accepted in %0d cycles", core_req_addr, CORE_LIMIT));
    core_req_valid = 1'b0;
  endtask

  task automatic read_line(logic [27:0] address, logic [7:0] id, logic [255:0] expected [2], string name,
                           bit presented, output longint accepted);
    bit ok;
    read_beat_t beat;
    if (!presented) begin
      @(negedge clk_core);
      present_request(1'b0, address, id);
    end
    wait_request(accepted, ok);
    if (!ok)
      return;
    for (int waited = 0; waited < CORE_LIMIT && read_beats.size() < 2; waited++)
      @(negedge clk_core);
    if (read_beats.size() < 2) begin
      fail($sformatf("%s: %0d of 2 read beats returned", name, read_beats.size()));
      read_beats.delete();
      return;
    end
    for (int index = 0; index < 2; index++) begin
      beat = read_beats.pop_front();
      if (beat.id !== id || beat.last !== 1'(index) || beat.status !== READ_CLEAN || beat.data !== expected[index])
        fail($sformatf("%s: beat %0d id %h last %b status %0d data %h, expected id %h status 0 data %h", name, index,
                       beat.id, beat.last, beat.status, beat.data, id, expected[index]));
    end
  endtask

  task automatic write_line(logic [27:0] address, logic [7:0] id, logic [255:0] data [2], string name);
    longint accepted;
    bit ok;
    write_ack_t ack;
    @(negedge clk_core);
    present_request(1'b1, address, id);
    wait_request(accepted, ok);
    if (!ok)
      return;
    for (int index = 0; index < 2; index++) begin
      core_wr_valid = 1'b1;
      core_wr_data = data[index];
      core_wr_strb = '1;
      ok = 1'b0;
      for (int waited = 0; waited < CORE_LIMIT && !ok; waited++) begin
        @(negedge clk_core);
        ok = write_fire_cycle == cycle;
      end
      if (!ok) begin
        fail($sformatf("%s: write beat %0d not taken", name, index));
        core_wr_valid = 1'b0;
        return;
      end
    end
    core_wr_valid = 1'b0;
    for (int waited = 0; waited < CORE_LIMIT && write_acks.size() == 0; waited++)
      @(negedge clk_core);
    if (write_acks.size() == 0) begin
      fail($sformatf("%s: no write acknowledge", name));
      return;
    end
    ack = write_acks.pop_front();
    if (ack.id !== id || ack.status !== WRITE_TAKEN)
      fail($sformatf("%s: acknowledge id %h status %0d, expected id %h status 0", name, ack.id, ack.status, id));
  endtask

  // Assert rst_n between clock edges. The monitor then expects every port to be quiet and no response.
  task automatic assert_reset();
    @(negedge clk_core);
    #(clear_of_edges($realtime + 0.2 * period_ns) - $realtime);
    rst_n = 1'b0;
    assert_cycle = cycle;
    ready_guard = NEVER;
    enable_request_cycle = NEVER;
    reads_outstanding = 0;
    writes_outstanding = 0;
    read_beats.delete();
    write_acks.delete();
    core_req_valid = 1'b0;
    core_wr_valid = 1'b0;
  endtask

  // T0: the later of the first edge after the release and the first edge with both idle inputs seen at 1
  task automatic find_start(longint release_cycle, output longint start, output bit ok);
    ok = 1'b0;
    start = NEVER;
    for (int waited = 0; waited < GIVE_UP_CYCLES; waited++) begin
      @(negedge clk_core);
      if (idle_run && cycle >= release_cycle) begin
        start = (idle_since > release_cycle) ? idle_since : release_cycle;
        ready_guard = start + QUIET_CYCLES;
        ok = 1'b1;
        return;
      end
    end
    fail("sequencer idle inputs never both 1 after the release");
  endtask

  // Read STATUS once the bound has passed. drained must be 1 on that read, and if not, poll to see when it sets.
  task automatic check_drained(longint start, string name, output bit in_bound, output longint asked,
                              output longint seen);
    logic [31:0] value;
    longint request_cycle;
    longint ack_cycle;
    in_bound = 1'b0;
    seen = NEVER;
    while (cycle < start + DRAIN_BOUND)
      @(negedge clk_core);
    read_status(value, request_cycle, ack_cycle);
    asked = request_cycle - start;
    if (ack_cycle != NEVER && ack_cycle - request_cycle > REGISTER_READ_BOUND)
      fail($sformatf("%s: STATUS read took %0d cycles, more than %0d", name, ack_cycle - request_cycle,
                     REGISTER_READ_BOUND));
    if (value[STATUS_DRAINED] === 1'b1) begin
      in_bound = 1'b1;
      seen = ack_cycle - start;
      return;
    end
    fail($sformatf("%s: STATUS %h on the read requested at T0 + %0d, drained must be 1 from T0 + %0d", name, value,
                   request_cycle - start, DRAIN_BOUND));
    while (value[STATUS_DRAINED] !== 1'b1 && cycle < start + GIVE_UP_CYCLES)
      read_status(value, request_cycle, ack_cycle);
    if (value[STATUS_DRAINED] === 1'b1)
      seen = ack_cycle - start;
    $display("drain:   %s: drained %s", name,
             seen == NEVER ? $sformatf("still 0 at T0 + %0d", cycle - start) : $sformatf("seen at T0 + %0d", seen));
  endtask

  // Reset with no read in flight, program the block and read the zero line Z, which caches the check line of X.
  task automatic bring_up(bit first);
    logic [31:0] value;
    longint release_cycle;
    longint start;
    longint asked;
    longint seen;
    longint accepted;
    bit ok;
    bit in_bound;
    logic [255:0] zero [2];
    zero[0] = '0;
    zero[1] = '0;
    if (first) begin
      repeat (6) @(negedge clk_core);
      cfg_rst_n = 1'b1;
      repeat (6) @(negedge clk_core);
    end else begin
      assert_reset();
      repeat (6) @(negedge clk_core);
    end
    #(clear_of_edges($realtime + 0.3 * period_ns) - $realtime);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    register_write(REG_CHK_BASE, 32'(CHECK_BASE));
    register_write(REG_WRITE_LAT, WRITE_LATENCY);
    find_start(release_cycle, start, ok);
    if (!ok)
      return;
    check_drained(start, first ? "bring-up" : "recovery", in_bound, asked, seen);
    if (seen == NEVER)
      return;
    register_write(REG_CTRL, 32'h1);
    read_line(LINE_Z, 8'h01, zero, "read of Z after bring-up", 1'b0, accepted);
  endtask

  // Write X with a pattern and flush, so that X is a valid non-zero line in DRAM with its check word.
  task automatic store_line_x(logic [255:0] pattern [2]);
    logic [31:0] value;
    longint request_cycle;
    longint ack_cycle;
    longint accepted;
    int polls;
    write_line(LINE_X, 8'h02, pattern, "write of X");
    register_write(REG_CTRL, 32'h3);
    polls = 0;
    do begin
      read_status(value, request_cycle, ack_cycle);
      polls++;
    end while ((value[STATUS_FLUSH_BUSY] !== 1'b0 || value[STATUS_SEQ_IDLE_A] !== 1'b1 ||
                value[STATUS_SEQ_IDLE_B] !== 1'b1) && polls < 40);
    if (polls >= 40)
      fail("flush did not finish");
    read_line(LINE_X, 8'h03, pattern, "read of X after the flush", 1'b0, accepted);
  endtask

  // results
  int case_count = 0;
  int case_failures = 0;
  int group_cases [GROUPS];
  int group_in_bound [GROUPS];
  int group_passed [GROUPS];
  real group_skew [GROUPS];
  int worst_seen = 0;
  int first_acceptance_min = 1 << 30;
  int first_acceptance_max = 0;

  // One case: a read of X in flight, rst_n asserted before its beats and released at a chosen time, then the
  // drain, the first core request and a write and read of a fresh line.
  task automatic run_case(int group, int index, bit early, logic [255:0] pattern [2], output int window,
                          output real skew);
    int errors_before;
    int reads_a;
    int reads_b;
    longint accepted;
    longint first_accepted;
    longint release_cycle;
    longint start;
    longint asked;
    longint seen;
    longint request_cycle;
    longint ack_cycle;
    bit ok;
    bit in_bound;
    real first_beat;
    real last_beat;
    real release_time;
    int after_a;
    int after_b;
    logic [31:0] pending_status;
    longint pending_ack;
    logic [255:0] zero [2];
    logic [255:0] line_y [2];
    logic [27:0] address_y;
    logic [7:0] id;
    string name;

    errors_before = errors;
    zero[0] = '0;
    zero[1] = '0;
    id = 8'(16 + 5 * case_count);
    address_y = LINE_Y_BASE + 28'(4 * case_count);
    window = 0;
    skew = 0.0;

    // start from quiet sequencers
    for (int waited = 0; waited < CORE_LIMIT && !(idle_run && reads_outstanding == 0); waited++)
      @(negedge clk_core);
    u_channel_a.read_latency = group_latency_a[group];
    u_channel_b.read_latency = group_latency_b[group];
    u_channel_a.hold_cycles = group_hold_a[group];
    u_channel_b.hold_cycles = group_hold_b[group];
    reads_a = u_channel_a.reads_accepted;
    reads_b = u_channel_b.reads_accepted;
    repeat (2) @(negedge clk_core);

    // put the read of X in flight on both channels
    present_request(1'b0, LINE_X, id);
    wait_request(accepted, ok);
    for (int waited = 0; waited < CORE_LIMIT; waited++) begin
      @(negedge clk_core);
      if (u_channel_a.reads_accepted > reads_a && u_channel_b.reads_accepted > reads_b)
        break;
    end
    if (u_channel_a.read_address != LINE_X || u_channel_b.read_address != LINE_X ||
        u_channel_a.reads_accepted != reads_a + 1 || u_channel_b.reads_accepted != reads_b + 1) begin
      fail($sformatf("case %0d: expected one READ of X on each channel, saw %0d and %0d reads, last %h and %h",
                     case_count, u_channel_a.reads_accepted - reads_a, u_channel_b.reads_accepted - reads_b,
                     u_channel_a.read_address, u_channel_b.read_address));
      case_failures++;
      case_count++;
      bring_up(1'b0);
      return;
    end

    // place the release in the window of the beats
    first_beat = (u_channel_a.read_first_capture < u_channel_b.read_first_capture) ?
                 u_channel_a.read_first_capture : u_channel_b.read_first_capture;
    last_beat = (u_channel_a.read_last_capture > u_channel_b.read_last_capture) ?
                u_channel_a.read_last_capture : u_channel_b.read_last_capture;
    skew = (u_channel_b.read_first_capture - u_channel_a.read_first_capture) / period_ns;
    window = int'($floor((last_beat - first_beat) / period_ns + 0.5)) + EARLY_MARGIN + LATE_MARGIN + 1;
    release_time = first_beat + (index - EARLY_MARGIN + release_fraction[index % 3]) * period_ns;
    release_time = clear_of_edges(release_time);
    after_a = int'(u_channel_a.read_first_capture > release_time) + int'(u_channel_a.read_last_capture > release_time);
    after_b = int'(u_channel_b.read_first_capture > release_time) + int'(u_channel_b.read_last_capture > release_time);
    name = $sformatf("case %0d (group %0d, skew B-A %0.2f, release at first beat %0.2f, %s enable)", case_count,
                     group, skew, (release_time - first_beat) / period_ns, early ? "early" : "late");

    // Assert rst_n with the read in flight. The next request waits at the port from then on. In the early cases
    // a STATUS read waits through the reset, and the sequencers hold their idle inputs low until CTRL.enable is
    // set. The late cases leave the register port free, so that the bound read goes out at T0 + 24.
    assert_reset();
    present_request(1'b0, LINE_Z, id + 8'd1);
    u_channel_a.keep_busy = early;
    u_channel_b.keep_busy = early;
    if (release_time <= $realtime + 2.0 * period_ns)
      fail($sformatf("%s: release too close to the reset", name));
    pending_ack = NEVER;
    pending_status = '0;
    fork
      if (early)
        read_status(pending_status, request_cycle, pending_ack);
      begin
        if (release_time > $realtime)
          #(release_time - $realtime);
        rst_n = 1'b1;
        release_cycle = cycle + 1;
      end
    join

    // In the early cases program and enable the block, then let the sequencers report idle.
    if (early) begin
      register_write(REG_CHK_BASE, 32'(CHECK_BASE));
      register_write(REG_WRITE_LAT, WRITE_LATENCY);
      register_write(REG_CTRL, 32'h1);
      u_channel_a.keep_busy = 1'b0;
      u_channel_b.keep_busy = 1'b0;
    end
    find_start(release_cycle, start, ok);
    if (ok && early && pending_ack < start + QUIET_CYCLES && pending_status[STATUS_DRAINED] !== 1'b0)
      fail($sformatf("%s: STATUS read acknowledged at T0 %0d shows drained before 16 quiet cycles", name,
                     pending_ack - start));
    in_bound = 1'b0;
    seen = NEVER;
    if (ok)
      check_drained(start, name, in_bound, asked, seen);

    // the first request after the drain, then a write and read of a fresh line and a read of X
    first_accepted = NEVER;
    if (seen != NEVER) begin
      if (!early) begin
        register_write(REG_CHK_BASE, 32'(CHECK_BASE));
        register_write(REG_WRITE_LAT, WRITE_LATENCY);
        register_write(REG_CTRL, 32'h1);
      end
      read_line(LINE_Z, id + 8'd1, zero, {name, ": read of Z"}, 1'b1, first_accepted);
      if (early && first_accepted != NEVER) begin
        if (first_accepted - start < first_acceptance_min)
          first_acceptance_min = int'(first_accepted - start);
        if (first_accepted - start > first_acceptance_max)
          first_acceptance_max = int'(first_accepted - start);
      end
      line_y[0] = {8{$urandom}};
      line_y[1] = {8{$urandom}};
      write_line(address_y, id + 8'd2, line_y, {name, ": write of Y"});
      read_line(address_y, id + 8'd3, line_y, {name, ": read of Y"}, 1'b0, accepted);
      read_line(LINE_X, id + 8'd4, pattern, {name, ": read of X"}, 1'b0, accepted);
    end

    if (in_bound && int'(seen) > worst_seen)
      worst_seen = int'(seen);
    group_cases[group]++;
    group_in_bound[group] += int'(in_bound);
    if (errors == errors_before)
      group_passed[group]++;
    else
      case_failures++;
    $display("drain: %s, beats after the release A %0d B %0d, T0 = release + %0d, drained %s, first request %s: %s",
             name, after_a, after_b, start == NEVER ? -1 : start - release_cycle,
             in_bound ? $sformatf("1 on the read raised at T0 + %0d, acknowledged at T0 + %0d", asked, seen) :
                        "NOT within the bound",
             first_accepted == NEVER ? "not accepted" : $sformatf("accepted at T0 + %0d", first_accepted - start),
             errors == errors_before ? "pass" : "FAIL");
    case_count++;

    // a stuck drain leaves the block unable to take traffic, so start the next case from a fresh reset
    if (seen == NEVER)
      bring_up(1'b0);
  endtask

  initial begin : main
    real value;
    real skew;
    logic [255:0] pattern [2];
    logic [255:0] zero [2];
    longint accepted;
    int window;
    int cases;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    $display("drain: clk_core period %0.3f ns, drain bound T0 + %0d cycles, STATUS seen by T0 + %0d", period_ns,
             DRAIN_BOUND, SEEN_BOUND);

    // bring the block up and store X
    bring_up(1'b1);
    if (errors != 0) begin
      $display("BENCH FAIL bring-up failed, no case run");
      $finish;
    end
    pattern[0] = 256'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210_0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0;
    pattern[1] = 256'hDEAD_BEEF_0BAD_F00D_CAFE_D00D_1234_5678_9ABC_DEF0_5555_AAAA_3333_CCCC_0F0F_F0F0;
    store_line_x(pattern);
    zero[0] = '0;
    zero[1] = '0;
    read_line(LINE_Z, 8'h04, zero, "read of Z before the cases", 1'b0, accepted);
    $display("drain: bring-up done at cycle %0d with %0d errors", cycle, errors);

    // sweep the release over the beats of each group
    for (int group = 0; group < GROUPS; group++) begin
      set_rclk_phases(group_phase_a[group], group_phase_b[group]);
      cases = 1;
      for (int index = 0; index < cases; index++) begin
        run_case(group, index, index % 2 == 1, pattern, window, skew);
        if (index == 0 && window > 0) begin
          cases = window;
          group_skew[group] = skew;
        end
      end
    end

    // summary
    $display("drain: group  skew B-A  cases  drained in bound  passed");
    for (int group = 0; group < GROUPS; group++)
      $display("drain: %5d  %8.2f  %5d  %15d  %6d", group, group_skew[group], group_cases[group],
               group_in_bound[group], group_passed[group]);
    errors += u_channel_a.errors + u_channel_b.errors;
    $display("drain: %0d cases, %0d failed, drained seen at most T0 + %0d, first request accepted at T0 + %0d to %0d",
             case_count, case_failures, worst_seen, first_acceptance_min, first_acceptance_max);
    $display("drain: %0d errors, %0d cycles", errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
