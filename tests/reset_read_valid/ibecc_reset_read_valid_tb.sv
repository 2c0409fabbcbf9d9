// rst_n asserted while a read beat is offered

`timescale 1ns/1ps

module ibecc_reset_read_valid_tb;

  import ibecc_pkg::*;
  import ibecc_ref_map_pkg::*;
  import ibecc_ref_memory_pkg::*;
  import ibecc_tb_pkg::*;

  // block set-up and lines
  localparam line_address_t CHK_BASE_VALUE = 28'h400000;
  localparam int WRITE_LATENCY = 9;
  localparam line_address_t FIRST_LINE = 28'h2000;
  localparam int LINES = 64;
  localparam int BURST_READS = 20;
  localparam logic [7:0] BURST_ID = 8'h80;

  // STATUS bits
  localparam int STATUS_FLUSH_BUSY = 1;
  localparam int STATUS_DRAINED = 2;
  localparam int STATUS_LANE_READY_A = 3;
  localparam int STATUS_LANE_READY_B = 4;
  localparam int STATUS_SEQ_IDLE_A = 5;
  localparam int STATUS_SEQ_IDLE_B = 6;

  // Every beat of the burst is tried with rst_n falling 0.3 periods after the edge E0 that offers it, and beats of
  // both parities with the other fall times. The reset edges stay clear of the rclk edges, 0.43 and 0.61 periods
  // after each clk_core edge, and of the cfg_clk edges, so that no synchronizer meets both in one time step.
  localparam int BURST_BEATS = 2 * BURST_READS;
  localparam int FALLS = 4;
  localparam real FALL_AFTER [FALLS] = '{0.300, 0.117, 0.553, 0.871};
  localparam int EXTRA_BEATS = 6;
  localparam int EXTRA_BEAT [EXTRA_BEATS] = '{0, 1, 10, 11, 38, 39};
  localparam real RISE_AFTER = 0.237;
  localparam int HOLD_MIN = 3;
  localparam int HOLD_MAX = 10;
  localparam int LATENCY_MIN = 16;
  localparam int LATENCY_MAX = 36;

  // samples in periods: after E0, after the fall and before E1
  localparam real OFFER_SAMPLE = 0.05;
  localparam real FALL_SAMPLE = 0.01;
  localparam real EDGE_SAMPLE = 0.02;

  // clock phases against clk_core
  localparam real RCLK_A_PHASE = 0.43;
  localparam real RCLK_B_PHASE = 0.61;
  localparam real CFG_PERIODS = 5.1;

  // limits
  localparam int READ_LIMIT = 3000;
  localparam int QUIET_CYCLES = 60;
  localparam int STATUS_POLLS = 60;
  localparam int PRINTS_PER_CASE = 3;
  localparam real WATCHDOG_CYCLES = 2000000.0;

  // clocks and resets
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic rclk_a = 1'b0;
  logic rclk_b = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // core port
  logic core_req_valid = 1'b0;
  logic core_req_ready;
  logic [27:0] core_req_addr = '0;
  logic [7:0] core_req_id = '0;
  logic core_req_write = 1'b0;
  logic core_wr_valid = 1'b0;
  logic core_wr_ready;
  logic [255:0] core_wr_data = '0;
  logic [31:0] core_wr_strb = '0;
  logic core_rd_valid;
  logic core_rd_ready = 1'b1;
  logic [255:0] core_rd_data;
  logic [7:0] core_rd_id;
  logic [1:0] core_rd_status;
  logic core_rd_last;
  logic core_wack_valid;
  logic core_wack_ready = 1'b1;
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

  ibecc dut (.*);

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

  ibecc_tb_regs u_regs (.*);

  // ------------------------------------------------------------------
  // core port

  typedef struct {
    bit write;
    int index;
    logic [7:0] id;
  } core_request_t;

  typedef struct {
    logic [7:0] id;
    int index;
  } open_read_t;

  line_t written [LINES];
  core_request_t requests [$];
  logic [255:0] write_beats [$];
  open_read_t open_reads [$];
  bit open_writes [logic [7:0]];
  int read_beat = 0;

  // Number the clk_core edges. Tasks read the count between edges only, so edge n is always the n-th rising edge.
  int edge_count = 0;
  int reads_checked = 0;
  int writes_checked = 0;

  // running case, for the failure lines
  string case_name = "start-up";
  int pulse_edge = -1;
  int case_prints = 0;
  int hidden_total = 0;

  // report a failed check, at most a few lines per case
  function automatic void case_fail(string check, string message);
    if (case_prints < PRINTS_PER_CASE) begin
      case_prints++;
      fail(check, {case_name, ": ", message});
    end else begin
      hidden_total++;
    end
  endfunction

  function automatic line_address_t line_of(int index);
    return FIRST_LINE + line_address_t'(index);
  endfunction

  // name an edge by its distance from E1, the first edge after rst_n falls
  function automatic string edge_name(int edge_number);
    if (pulse_edge < 0)
      return $sformatf("edge %0d", edge_number);
    if (edge_number == pulse_edge)
      return $sformatf("edge %0d = E1", edge_number);
    if (edge_number > pulse_edge)
      return $sformatf("edge %0d = E1+%0d", edge_number, edge_number - pulse_edge);
    return $sformatf("edge %0d = E1-%0d", edge_number, pulse_edge - edge_number);
  endfunction

  // name the written line whose beat carries these data
  function automatic string data_name(logic [255:0] data);
    for (int index = 0; index < LINES; index++)
      for (int beat = 0; beat < 2; beat++)
        if (data === written[index][256*beat +: 256])
          return $sformatf("the data of line 0x%0h beat %0d", line_of(index), beat);
    return "data of no line";
  endfunction

  // present the head request and the head write beat
  function automatic void drive_inputs();
    if (!rst_n || requests.size() == 0) begin
      core_req_valid = 1'b0;
    end else begin
      core_req_valid = 1'b1;
      core_req_write = requests[0].write;
      core_req_addr = line_of(requests[0].index);
      core_req_id = requests[0].id;
    end
    if (!rst_n || write_beats.size() == 0) begin
      core_wr_valid = 1'b0;
    end else begin
      core_wr_valid = 1'b1;
      core_wr_data = write_beats[0];
      core_wr_strb = '1;
    end
  endfunction

  always @(negedge clk_core)
    drive_inputs();

  // record an accepted request
  function automatic void accept_request();
    core_request_t request;
    open_read_t read;
    bit poisoned;
    line_status_t old_status;
    request = requests.pop_front();
    if (request.write) begin
      written[request.index] = model.random_line();
      void'(model.memory.write(line_of(request.index), written[request.index], '1, '0, '0, 16'h0, 16'h0, poisoned,
                               old_status));
      write_beats.push_back(written[request.index][255:0]);
      write_beats.push_back(written[request.index][511:256]);
      open_writes[request.id] = 1'b1;
    end else begin
      read.id = request.id;
      read.index = request.index;
      open_reads.push_back(read);
    end
  endfunction

  // check a read beat against the reads of this reset period
  function automatic void check_read_beat();
    open_read_t read;
    string seen;
    seen = $sformatf("beat at %s with id 0x%h, last %b, status %0d and %s", edge_name(edge_count), core_rd_id,
                     core_rd_last, core_rd_status, data_name(core_rd_data));
    if (!rst_n) begin
      case_fail("beat_in_reset", {seen, ", taken while rst_n is asserted"});
      return;
    end
    if (open_reads.size() == 0) begin
      case_fail("stray_beat", {seen, ", while no read is outstanding"});
      return;
    end
    read = open_reads[0];
    if (core_rd_id !== read.id) begin
      case_fail("stray_beat", $sformatf("%s, while beat %0d of read 0x%h (line 0x%0h) is due", seen, read_beat, read.id,
                                        line_of(read.index)));
      return;
    end
    if (core_rd_last !== 1'(read_beat))
      case_fail("stray_beat", $sformatf("%s, on beat %0d of read 0x%h (line 0x%0h)", seen, read_beat, read.id,
                                        line_of(read.index)));
    if (core_rd_status !== STATUS_CLEAN || core_rd_data !== written[read.index][256*read_beat +: 256])
      case_fail("read_data", $sformatf("%s, for beat %0d of read 0x%h of line 0x%0h (status 0 and its own data expected)",
                                       seen, read_beat, read.id, line_of(read.index)));
    if (read_beat == 1) begin
      void'(open_reads.pop_front());
      reads_checked++;
    end
    read_beat ^= 1;
  endfunction

  function automatic void check_ack();
    if (!open_writes.exists(core_wack_id)) begin
      case_fail("write_ack", $sformatf("acknowledge at %s for id 0x%h with no write outstanding", edge_name(edge_count),
                                       core_wack_id));
      return;
    end
    if (core_wack_status !== WACK_OK)
      case_fail("write_ack", $sformatf("write 0x%h acknowledged with status %0d", core_wack_id, core_wack_status));
    open_writes.delete(core_wack_id);
    writes_checked++;
  endfunction

  // take handshakes at the rising edge, with the values from before it
  always @(posedge clk_core) begin
    edge_count++;
    core_cycle++;
    if (rst_n && core_req_valid && core_req_ready === 1'b1)
      accept_request();
    if (rst_n && core_wr_valid && core_wr_ready === 1'b1)
      void'(write_beats.pop_front());
    if (core_rd_valid === 1'b1 && core_rd_ready)
      check_read_beat();
    if (rst_n && core_wack_valid === 1'b1 && core_wack_ready)
      check_ack();
  end

  // ------------------------------------------------------------------
  // clocks, resets and registers

  task automatic start_clocks();
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(0.37 * period_ns);
        forever #(period_ns * CFG_PERIODS / 2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #(RCLK_A_PHASE * period_ns);
        forever #(period_ns / 2.0) rclk_a = ~rclk_a;
      end
      begin
        #(RCLK_B_PHASE * period_ns);
        forever #(period_ns / 2.0) rclk_b = ~rclk_b;
      end
    join_none
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // assert rst_n and drop every request
  function automatic void assert_reset();
    rst_n = 1'b0;
    requests.delete();
    write_beats.delete();
    open_reads.delete();
    open_writes.delete();
    read_beat = 0;
    core_req_valid = 1'b0;
    core_wr_valid = 1'b0;
  endfunction

  task automatic power_up_reset();
    #(0.1 * period_ns);
    assert_reset();
    cfg_rst_n = 1'b0;
    wait_cycles(20);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    #(1.7 * period_ns);
    cfg_rst_n = 1'b1;
    reset_has_acted = 1'b1;
    wait_cycles(20);
  endtask

  // program, wait for the drain and both lanes, enable
  task automatic bring_up();
    logic [31:0] status;
    int polls;
    u_regs.write_register(REG_CHK_BASE, 32'(CHK_BASE_VALUE));
    u_regs.write_register(REG_WRITE_LAT, 32'(WRITE_LATENCY));
    u_regs.write_register(REG_PIN_FAIL_A, 32'h0);
    u_regs.write_register(REG_PIN_FAIL_B, 32'h0);
    polls = 0;
    do begin
      u_regs.read_register(REG_STATUS, status);
      polls++;
    end while (!(status[STATUS_DRAINED] === 1'b1 && status[STATUS_LANE_READY_A] === 1'b1 &&
                 status[STATUS_LANE_READY_B] === 1'b1) && polls < STATUS_POLLS);
    if (polls >= STATUS_POLLS)
      case_fail("bring_up", $sformatf("STATUS %h after %0d reads, drained and both lane-ready flags expected", status,
                                      polls));
    u_regs.write_register(REG_CTRL, 32'h1);
  endtask

  // reset at length after a failed case
  task automatic recover();
    wait_cycles(2);
    #(0.2 * period_ns);
    assert_reset();
    wait_cycles(20);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_cycles(4);
    bring_up();
  endtask

  // ------------------------------------------------------------------
  // traffic

  // queue one request behind the others
  function automatic void queue_request(bit write, int index, logic [7:0] id);
    core_request_t request;
    request.write = write;
    request.index = index;
    request.id = id;
    requests.push_back(request);
  endfunction

  // queue the burst at a falling edge and present its first read at once
  function automatic void queue_burst();
    for (int index = 0; index < BURST_READS; index++)
      queue_request(1'b0, index, BURST_ID + 8'(index));
    drive_inputs();
  endfunction

  // wait until every request has its response
  task automatic wait_done(string what, int limit = READ_LIMIT);
    int waited;
    waited = 0;
    while ((requests.size() > 0 || open_reads.size() > 0 || open_writes.size() > 0) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (requests.size() > 0 || open_reads.size() > 0 || open_writes.size() > 0)
      case_fail("read_missing", $sformatf("%s: %0d requests not accepted, %0d reads and %0d writes open after %0d cycles",
                                          what, requests.size(), open_reads.size(), open_writes.size(), limit));
  endtask

  // wait until both sequencers have finished every command
  task automatic wait_sequencers_idle();
    int waited;
    waited = 0;
    while ((u_seq_a.in_flight() > 0 || u_seq_b.in_flight() > 0) && waited < READ_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    wait_cycles(8);
  endtask

  // Read every line back, the upper half first, so that no return-buffer line holds the line it held in the burst.
  task automatic read_back(string what);
    @(negedge clk_core);
    for (int count = 0; count < LINES; count++)
      queue_request(1'b0, (count + LINES / 2) % LINES, 8'(count));
    drive_inputs();
    wait_done(what);
    wait_cycles(QUIET_CYCLES);
  endtask

  // write every line in full, then flush and wait for both sequencers
  task automatic write_and_flush();
    logic [31:0] status;
    int polls;
    @(negedge clk_core);
    for (int index = 0; index < LINES; index++)
      queue_request(1'b1, index, 8'(index));
    drive_inputs();
    wait_done("writes");
    u_regs.write_register(REG_CTRL, 32'h3);
    polls = 0;
    do begin
      u_regs.read_register(REG_STATUS, status);
      polls++;
    end while (!(status[STATUS_FLUSH_BUSY] === 1'b0 && status[STATUS_SEQ_IDLE_A] === 1'b1 &&
                 status[STATUS_SEQ_IDLE_B] === 1'b1) && polls < STATUS_POLLS);
    if (polls >= STATUS_POLLS)
      case_fail("flush", $sformatf("STATUS %h after %0d reads", status, polls));
    wait_sequencers_idle();
    model.compare_dram("reset_read_valid: after the flush");
  endtask

  // ------------------------------------------------------------------
  // resets while a beat is offered

  // wait for the edge E0 that offers the chosen beat
  task automatic wait_for_beat(int target, output bit found);
    int offered;
    offered = 0;
    found = 1'b0;
    for (int waited = 0; waited < READ_LIMIT && !found; waited++) begin
      @(posedge clk_core);
      #(OFFER_SAMPLE * period_ns);
      if (core_rd_valid === 1'b1) begin
        if (offered == target)
          found = 1'b1;
        else
          offered++;
      end
    end
  endtask

  // check core_rd_valid at one sample inside the reset
  function automatic void check_valid_low(string when);
    if (core_rd_valid !== 1'b0)
      case_fail("valid_in_reset", $sformatf("core_rd_valid %b %s, with id 0x%h, last %b and %s", core_rd_valid, when,
                                            core_rd_id, core_rd_last, data_name(core_rd_data)));
  endfunction

  // run the burst, reset while the beat is offered, bring up and read back
  task automatic run_case(int number, int target, real fall_after, output bit passed);
    int latency_a;
    int latency_b;
    int hold;
    int errors_before;
    int hidden_before;
    bit found;

    // latencies from 16 to 36, at most 2 apart, and the hold from 3 to 10 edges
    latency_a = LATENCY_MIN + (5 * number) % (LATENCY_MAX - LATENCY_MIN + 1);
    latency_b = latency_a + number % 5 - 2;
    if (latency_b < LATENCY_MIN)
      latency_b = LATENCY_MIN;
    if (latency_b > LATENCY_MAX)
      latency_b = LATENCY_MAX;
    hold = HOLD_MIN + number % (HOLD_MAX - HOLD_MIN + 1);
    errors_before = error_count;
    hidden_before = hidden_total;
    case_prints = 0;
    pulse_edge = -1;
    case_name = $sformatf("case %0d, beat %0d of the burst (beat %0d of read 0x%h), read latency %0d/%0d", number,
                          target, target % 2, BURST_ID + 8'(target / 2), latency_a, latency_b);
    wait_sequencers_idle();
    u_seq_a.read_latency = latency_a;
    u_seq_b.read_latency = latency_b;

    // find the edge that offers the beat
    @(negedge clk_core);
    queue_burst();
    wait_for_beat(target, found);
    if (!found) begin
      case_fail("test_setup", $sformatf("the beat was not offered within %0d cycles", READ_LIMIT));
      passed = 1'b0;
      recover();
      return;
    end
    pulse_edge = edge_count + 1;
    case_name = $sformatf("%s: E0 = edge %0d, rst_n falls %0.3f ns after E0 and rises %0.3f ns after E%0d", case_name,
                          edge_count, fall_after * period_ns, RISE_AFTER * period_ns, hold);
    if (core_rd_last !== 1'(target % 2) || core_rd_id !== BURST_ID + 8'(target / 2))
      case_fail("test_setup", $sformatf("E0 offers id 0x%h with last %b", core_rd_id, core_rd_last));

    // assert rst_n and sample just after it, just before E1 and between the held edges
    #((fall_after - OFFER_SAMPLE) * period_ns);
    assert_reset();
    #(FALL_SAMPLE * period_ns);
    check_valid_low($sformatf("%0.3f ns after rst_n fell", FALL_SAMPLE * period_ns));
    #((1.0 - fall_after - FALL_SAMPLE - EDGE_SAMPLE) * period_ns);
    check_valid_low($sformatf("%0.3f ns before E1", EDGE_SAMPLE * period_ns));
    #((EDGE_SAMPLE + RISE_AFTER) * period_ns);
    for (int held = 1; held <= hold; held++) begin
      check_valid_low($sformatf("%0.3f ns after E%0d", RISE_AFTER * period_ns, held));
      if (held < hold)
        #(period_ns);
    end
    rst_n = 1'b1;

    // bring the block up again and read every line
    wait_cycles(4);
    bring_up();
    read_back("read-back");
    passed = error_count == errors_before && hidden_total == hidden_before;
    if (!passed) begin
      $display("reset_read_valid: %s: FAIL, %0d failed checks", case_name,
               error_count - errors_before + hidden_total - hidden_before);
      recover();
    end
    pulse_edge = -1;
  endtask

  initial begin
    int cases;
    int failures;
    bit passed;
    string failed_cases;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    $display("reset_read_valid: clk_core period %0.3f ns, cfg_clk period %0.3f ns", period_ns, CFG_PERIODS * period_ns);
    start_clocks();
    fork
      begin
        #(WATCHDOG_CYCLES * period_ns);
        fail("watchdog", $sformatf("still running after %0.0f cycles", WATCHDOG_CYCLES));
        finish_run(0);
      end
    join_none

    // bring the block up and store every line with its check word
    chk_base = CHK_BASE_VALUE;
    write_latency = WRITE_LATENCY;
    model.preload_groups(FIRST_LINE >> 2, LINES / 4);
    power_up_reset();
    bring_up();
    write_and_flush();
    read_back("first read-back");
    $display("reset_read_valid: %0d lines written, flushed and read back, %0d failed checks", LINES, error_count);

    // every beat at the first fall time, then a few beats at each other one
    cases = 0;
    failures = 0;
    failed_cases = "";
    for (int fall = 0; fall < FALLS; fall++) begin
      for (int index = 0; index < (fall == 0 ? BURST_BEATS : EXTRA_BEATS); index++) begin
        run_case(cases, fall == 0 ? index : EXTRA_BEAT[index], FALL_AFTER[fall], passed);
        if (!passed) begin
          failures++;
          failed_cases = {failed_cases, $sformatf(" %0d", cases)};
        end
        cases++;
        if (cases % 10 == 0)
          $display("reset_read_valid: %0d cases done, %0d failed", cases, failures);
      end
      $display("reset_read_valid: rst_n falling %0.3f ns after E0: %0d cases done, %0d failed",
               FALL_AFTER[fall] * period_ns, cases, failures);
    end
    if (failures > 0)
      $display("reset_read_valid: failing cases:%s", failed_cases);
    finish_run(cases);
  end

  task automatic finish_run(int total);
    $display("reset_read_valid: %0d cases, %0d reads and %0d writes checked, %0d core cycles", total, reads_checked,
             writes_checked, core_cycle);
    if (hidden_total > 0)
      $display("reset_read_valid: %0d further failed checks not printed", hidden_total);
    if (error_count == 0 && hidden_total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count + hidden_total);
    $finish;
  endtask

endmodule
