// Error counters, error log and interrupt status across rst_n

`timescale 1ns/1ps

module ibecc_reset_counters_tb;

  import ibecc_pkg::*;
  import ibecc_ref_map_pkg::*;
  import ibecc_ref_memory_pkg::*;
  import ibecc_tb_pkg::*;

  // block set-up and lines
  localparam line_address_t CHK_BASE_VALUE = 28'h400000;
  localparam int WRITE_LATENCY = 9;
  localparam line_address_t FIRST_LINE = 28'h3000;
  localparam int ERROR_LINES = 8;
  localparam int LINES = 16;
  localparam logic [7:0] BURST_ID = 8'h40;

  // STATUS bits
  localparam int STATUS_DRAINED = 2;
  localparam int STATUS_LANE_READY_A = 3;
  localparam int STATUS_LANE_READY_B = 4;

  // Read latency of each channel, per sweep. The first two sweeps read the lines with symbol errors, whose
  // codewords the correction units resolve. The third marks a failed pin of channel A that reads 1, and reads
  // those lines between lines without symbol errors, whose codewords the erasure path repairs, so that both
  // sources of corrected codewords meet in one burst.
  localparam int SWEEPS = 3;
  localparam int SWEEP_LATENCY_A [SWEEPS] = '{16, 35, 17};
  localparam int SWEEP_LATENCY_B [SWEEPS] = '{18, 34, 16};
  localparam bit SWEEP_MARKED [SWEEPS] = '{1'b0, 1'b0, 1'b1};
  localparam logic [15:0] MARKED_PIN = 16'h0008;

  // The reset is held over RESET_EDGES clk_core edges. Its edges stay clear of the rclk edges, 0.43 and 0.61 periods
  // after each clk_core edge, and of the cfg_clk edges, so that no synchronizer meets a reset edge and a clock edge in
  // one time step.
  localparam int RESET_EDGES = 3;
  localparam int TIMES = 5;
  localparam real FALL_LEAD [TIMES] = '{0.137, 0.263, 0.481, 0.659, 0.853};
  localparam real RISE_LAG [TIMES] = '{0.149, 0.311, 0.527, 0.683, 0.877};
  localparam real RCLK_A_PHASE = 0.43;
  localparam real RCLK_B_PHASE = 0.61;
  localparam real CFG_PERIODS = 5.1;

  // The sweep runs from the first issue of the burst to this many edges after its last beat, past the fourth edge
  // after the beat, by which the interface document has every codeword of the burst counted.
  localparam int TAIL_EDGES = 6;

  // limits
  localparam int READ_LIMIT = 3000;
  localparam int QUIET_CYCLES = 20;
  localparam int STATUS_POLLS = 60;
  localparam int PRINTS_PER_CASE = 3;
  localparam int MINIMUM_WINDOW = 40;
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
    logic [7:0] id;
    int index;
    line_status_t status;
    line_t data;
  } open_read_t;

  int requests [$];
  logic [7:0] request_ids [$];
  int burst_lines [$];
  open_read_t open_reads [$];
  int read_beat = 0;

  // Codewords that the registers must show: counted at the acceptance of each read of this reset period, and the
  // first line read with an uncorrectable codeword
  int expected_corrected = 0;
  int expected_uncorrectable = 0;
  bit expected_error_valid = 1'b0;
  line_address_t expected_error_addr = '0;

  // Number the clk_core edges. Tasks read the count between edges only, so edge n is always the n-th rising edge.
  int edge_count = 0;
  int first_accept_edge = -1;
  int last_beat_edge = -1;
  int reads_checked = 0;

  // running case, for the failure lines
  string case_name = "start-up";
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

  // present the head request; this bench only reads
  function automatic void drive_inputs();
    if (!rst_n || requests.size() == 0) begin
      core_req_valid = 1'b0;
    end else begin
      core_req_valid = 1'b1;
      core_req_write = 1'b0;
      core_req_addr = line_of(requests[0]);
      core_req_id = request_ids[0];
    end
    core_wr_valid = 1'b0;
  endfunction

  always @(negedge clk_core)
    drive_inputs();

  // record an accepted read with the outcome that the reference model gives for its line as received
  function automatic void accept_request();
    open_read_t read;
    line_t data_error;
    check_word_t check_error;
    int version;
    read.index = requests.pop_front();
    read.id = request_ids.pop_front();
    version = model.memory.latest(line_of(read.index));
    model.read_errors(line_of(read.index), version, 1'b0, data_error, check_error);
    read.status = model.memory.read_outcome(line_of(read.index), version, data_error, check_error, pin_fail_a,
                                            pin_fail_b, read.data);
    for (int k = 0; k < 2; k++) begin
      if (read.status[2*k +: 2] == STATUS_CORRECTED)
        expected_corrected++;
      if (read.status[2*k +: 2] == STATUS_UNCORRECTABLE)
        expected_uncorrectable++;
    end
    if ((read.status[1] || read.status[3]) && !expected_error_valid) begin
      expected_error_valid = 1'b1;
      expected_error_addr = line_of(read.index);
    end
    open_reads.push_back(read);
    if (first_accept_edge < 0)
      first_accept_edge = edge_count;
  endfunction

  // check a read beat against the reads of this reset period
  function automatic void check_read_beat();
    open_read_t read;
    string seen;
    seen = $sformatf("beat at edge %0d with id 0x%h, last %b, status %0d", edge_count, core_rd_id, core_rd_last,
                     core_rd_status);
    if (!rst_n) begin
      case_fail("beat_in_reset", {seen, ", taken while rst_n is asserted"});
      return;
    end
    if (open_reads.size() == 0) begin
      case_fail("stray_beat", {seen, ", while no read is outstanding"});
      return;
    end
    read = open_reads[0];
    if (core_rd_id !== read.id || core_rd_last !== 1'(read_beat)) begin
      case_fail("stray_beat", $sformatf("%s, while beat %0d of read 0x%h (line 0x%0h) is due", seen, read_beat, read.id,
                                        line_of(read.index)));
      return;
    end
    if (core_rd_status !== read.status[2*read_beat +: 2] || core_rd_data !== read.data[256*read_beat +: 256])
      case_fail("read_data", $sformatf("%s, for beat %0d of line 0x%0h: status %0d and the reference model's data expected",
                                       seen, read_beat, line_of(read.index), read.status[2*read_beat +: 2]));
    if (read_beat == 1) begin
      void'(open_reads.pop_front());
      reads_checked++;
      last_beat_edge = edge_count;
    end
    read_beat ^= 1;
  endfunction

  // take handshakes at the rising edge, with the values from before it
  always @(posedge clk_core) begin
    edge_count++;
    core_cycle++;
    if (rst_n && core_req_valid && core_req_ready === 1'b1)
      accept_request();
    if (core_rd_valid === 1'b1 && core_rd_ready)
      check_read_beat();
    if (core_wack_valid === 1'b1)
      case_fail("write_ack", $sformatf("acknowledge at edge %0d with id 0x%h, while this bench writes nothing",
                                       edge_count, core_wack_id));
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

  // Assert rst_n: every request is dropped, and the registers return to their reset values
  function automatic void assert_reset();
    rst_n = 1'b0;
    requests.delete();
    request_ids.delete();
    open_reads.delete();
    read_beat = 0;
    core_req_valid = 1'b0;
    expected_corrected = 0;
    expected_uncorrectable = 0;
    expected_error_valid = 1'b0;
    expected_error_addr = '0;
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

  // program, wait for the drain and both lanes, enable the block and the error interrupt
  task automatic bring_up();
    logic [31:0] status;
    int polls;
    u_regs.write_register(REG_CHK_BASE, 32'(CHK_BASE_VALUE));
    u_regs.write_register(REG_WRITE_LAT, 32'(WRITE_LATENCY));
    u_regs.write_register(REG_PIN_FAIL_A, 32'(pin_fail_a));
    u_regs.write_register(REG_PIN_FAIL_B, 32'(pin_fail_b));
    u_regs.write_register(REG_IRQ_ENABLE, 32'h1);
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

  // read one register and compare
  task automatic expect_value(string check, string name, logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    u_regs.read_register(address, value);
    if (value !== expected)
      case_fail(check, $sformatf("%s reads 0x%h, 0x%h expected", name, value, expected));
  endtask

  // The counters, the error log and the interrupt status after the release: every codeword of the reset period
  // before is dropped with its request, so none is counted, recorded or flagged after the release.
  task automatic check_reset_values();
    expect_value("count_after_reset", "CNT_CORRECTED", REG_CNT_CORRECTED, 32'h0);
    expect_value("count_after_reset", "CNT_UNCORR", REG_CNT_UNCORR, 32'h0);
    expect_value("error_log_after_reset", "ERR_INFO", REG_ERR_INFO, 32'h0);
    expect_value("error_log_after_reset", "ERR_ADDR", REG_ERR_ADDR, 32'h0);
    expect_value("error_log_after_reset", "IRQ_STATUS", REG_IRQ_STATUS, 32'h0);
  endtask

  // the counters, the error log and the interrupt status for the reads of this reset period
  task automatic check_counts(string check);
    expect_value(check, "CNT_CORRECTED", REG_CNT_CORRECTED, 32'(expected_corrected));
    expect_value(check, "CNT_UNCORR", REG_CNT_UNCORR, 32'(expected_uncorrectable));
    expect_value(check, "ERR_INFO", REG_ERR_INFO, expected_error_valid ? 32'h8000_0001 : 32'h0);
    expect_value(check, "ERR_ADDR", REG_ERR_ADDR, 32'(expected_error_addr));
    expect_value(check, "IRQ_STATUS", REG_IRQ_STATUS, {31'h0, expected_error_valid});
    if (reg_irq !== expected_error_valid)
      case_fail(check, $sformatf("reg_irq %b, %b expected", reg_irq, expected_error_valid));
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

  // Queue a read of every line of the sweep at a falling edge and present the first at once. A burst planned into a
  // reset is dropped.
  function automatic void queue_burst(logic [7:0] first_id);
    first_accept_edge = -1;
    if (!rst_n)
      return;
    foreach (burst_lines[position]) begin
      requests.push_back(burst_lines[position]);
      request_ids.push_back(first_id + 8'(position));
    end
    drive_inputs();
  endfunction

  // wait until every read has its response
  task automatic wait_done(string what);
    int waited;
    waited = 0;
    while ((requests.size() > 0 || open_reads.size() > 0) && waited < READ_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (requests.size() > 0 || open_reads.size() > 0)
      case_fail("read_missing", $sformatf("%s: %0d reads not accepted and %0d open after %0d cycles", what,
                                          requests.size(), open_reads.size(), READ_LIMIT));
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

  // read every line, wait past the fourth edge after the last beat, and compare the registers
  task automatic read_and_count(string what, logic [7:0] first_id);
    @(negedge clk_core);
    queue_burst(first_id);
    wait_done(what);
    wait_cycles(QUIET_CYCLES);
    check_counts(what == "read-back" ? "count_after_release" : "count");
  endtask

  // Errors on every line of the first ERROR_LINES: corrected symbols in both codewords, and in every fourth line an
  // uncorrectable codeword beside a corrected one. Errors hit data and check symbols.
  task automatic inject();
    for (int index = 0; index < ERROR_LINES; index++) begin
      if (index % 4 == 3) begin
        model.inject_errors(line_of(index), (index / 4) % 2, 5 + index % 3, 1'b1);
        model.inject_errors(line_of(index), 1 - (index / 4) % 2, 1 + index % 4, 1'b1);
      end else begin
        model.inject_errors(line_of(index), 0, 1 + index % 4, 1'b1);
        model.inject_errors(line_of(index), 1, 1 + (index + 1) % 4, 1'b1);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // sweeps

  function automatic string sweep_name(int sweep);
    if (SWEEP_MARKED[sweep])
      return $sformatf("read latency %0d/%0d, pin marked", SWEEP_LATENCY_A[sweep], SWEEP_LATENCY_B[sweep]);
    return $sformatf("read latency %0d/%0d", SWEEP_LATENCY_A[sweep], SWEEP_LATENCY_B[sweep]);
  endfunction

  // the lines of a sweep's burst, and its pin marks, which the bring-up after each reset programs again
  task automatic set_up_sweep(int sweep);
    burst_lines.delete();
    if (SWEEP_MARKED[sweep]) begin
      for (int index = 0; index < ERROR_LINES; index++) begin
        burst_lines.push_back(index);
        burst_lines.push_back(ERROR_LINES + index);
      end
      pin_fail_a = MARKED_PIN;
      model.stuck_mask[0] = MARKED_PIN;
      model.stuck_value[0] = MARKED_PIN;
    end else begin
      for (int index = 0; index < ERROR_LINES; index++)
        burst_lines.push_back(index);
      pin_fail_a = 16'h0;
      model.stuck_mask[0] = 16'h0;
      model.stuck_value[0] = 16'h0;
    end
    pin_fail_b = 16'h0;
    u_regs.write_register(REG_PIN_FAIL_A, 32'(pin_fail_a));
    u_regs.write_register(REG_PIN_FAIL_B, 32'(pin_fail_b));
  endtask

  // read every line without a reset, measure the burst and check the counts
  task automatic probe(int sweep, output int window);
    case_name = {sweep_name(sweep), ", burst without a reset"};
    case_prints = 0;
    wait_sequencers_idle();
    u_seq_a.read_latency = SWEEP_LATENCY_A[sweep];
    u_seq_b.read_latency = SWEEP_LATENCY_B[sweep];
    set_up_sweep(sweep);
    u_regs.write_register(REG_CNT_CORRECTED, 32'h0);
    u_regs.write_register(REG_CNT_UNCORR, 32'h0);
    u_regs.write_register(REG_ERR_INFO, 32'h8000_0000);
    u_regs.write_register(REG_IRQ_STATUS, 32'h3);
    expected_corrected = 0;
    expected_uncorrectable = 0;
    expected_error_valid = 1'b0;
    expected_error_addr = '0;
    read_and_count("burst", BURST_ID);
    window = last_beat_edge - first_accept_edge + TAIL_EDGES;
    if (first_accept_edge < 0 || window < MINIMUM_WINDOW || expected_corrected == 0 || expected_uncorrectable == 0)
      case_fail("sweep_coverage", $sformatf("burst from edge %0d to edge %0d with %0d corrected and %0d uncorrectable codewords, at least %0d edges and both kinds expected",
                                            first_accept_edge, last_beat_edge, expected_corrected,
                                            expected_uncorrectable, MINIMUM_WINDOW));
    $display("reset_counters: %s: the burst of %0d reads, %0d codewords corrected and %0d uncorrectable, runs from its first issue at edge %0d to its last beat at edge %0d, offsets 0 to %0d",
             sweep_name(sweep), burst_lines.size(), expected_corrected, expected_uncorrectable, first_accept_edge, last_beat_edge,
             window);
  endtask

  // Fall before edge E1 and rise after edge E1 + RESET_EDGES - 1. Called at the falling edge after edge E1 - 2.
  task automatic reset_at(int first_edge, real fall_lead, real rise_lag);
    while (edge_count < first_edge - 2)
      @(negedge clk_core);
    #((1.5 - fall_lead) * period_ns);
    assert_reset();
    #((fall_lead + real'(RESET_EDGES - 1) + rise_lag) * period_ns);
    rst_n = 1'b1;
  endtask

  // run the burst, reset at the offset, check the registers, bring up, read and count again
  task automatic run_case(int sweep, int offset, output bit passed);
    int issue_edge;
    int reset_edge;
    int errors_before;
    int hidden_before;
    real fall_lead;
    real rise_lag;
    fall_lead = FALL_LEAD[offset % TIMES];
    rise_lag = RISE_LAG[(offset + offset / TIMES) % TIMES];
    errors_before = error_count;
    hidden_before = hidden_total;
    case_prints = 0;
    wait_sequencers_idle();

    // plan the burst two edges ahead, so that offset 0 can fall before its first issue
    @(negedge clk_core);
    issue_edge = edge_count + 2;
    reset_edge = issue_edge + offset;
    case_name = $sformatf("%s, offset %0d: rst_n falls %0.3f ns before edge %0d and rises %0.3f ns after edge %0d, first read issued at edge %0d",
                          sweep_name(sweep), offset, fall_lead * period_ns, reset_edge, rise_lag * period_ns,
                          reset_edge + RESET_EDGES - 1, issue_edge);
    fork
      begin
        @(negedge clk_core);
        queue_burst(BURST_ID);
      end
      reset_at(reset_edge, fall_lead, rise_lag);
    join
    if (first_accept_edge != issue_edge && offset > 0)
      case_fail("sweep_timing", $sformatf("first read accepted at edge %0d", first_accept_edge));

    // the registers at once after the release, then after reads of this period with the block up again
    wait_cycles(4);
    check_reset_values();
    bring_up();
    read_and_count("read-back", 8'h00);
    passed = error_count == errors_before && hidden_total == hidden_before;
    if (!passed) begin
      $display("reset_counters: %s: FAIL, %0d failed checks", case_name,
               error_count - errors_before + hidden_total - hidden_before);
      recover();
    end
  endtask

  // sweep the reset over every edge of the burst's return
  task automatic sweep(int sweep_index, output int cases, output int failures);
    int window;
    bit passed;
    string failed_offsets;
    failed_offsets = "";
    probe(sweep_index, window);
    cases = 0;
    failures = 0;
    for (int offset = 0; offset <= window; offset++) begin
      run_case(sweep_index, offset, passed);
      cases++;
      if (!passed) begin
        failures++;
        failed_offsets = {failed_offsets, $sformatf(" %0d", offset)};
      end
      if (offset % 10 == 9 || offset == window)
        $display("reset_counters: %s: offsets up to %0d done, %0d failed", sweep_name(sweep_index), offset, failures);
    end
    if (failures > 0)
      $display("reset_counters: %s: failing offsets:%s", sweep_name(sweep_index), failed_offsets);
  endtask

  initial begin
    int cases [SWEEPS];
    int failures [SWEEPS];
    int total;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    $display("reset_counters: clk_core period %0.3f ns, cfg_clk period %0.3f ns", period_ns, CFG_PERIODS * period_ns);
    start_clocks();
    fork
      begin
        #(WATCHDOG_CYCLES * period_ns);
        fail("watchdog", $sformatf("still running after %0.0f cycles", WATCHDOG_CYCLES));
        finish_run(0);
      end
    join_none

    // lines and check lines in DRAM, errors on the pins of every read, block up
    chk_base = CHK_BASE_VALUE;
    write_latency = WRITE_LATENCY;
    model.preload_groups(FIRST_LINE >> 2, LINES / 4);
    inject();
    power_up_reset();
    case_name = "power-up";
    check_reset_values();
    bring_up();

    // sweep each latency
    total = 0;
    for (int sweep_index = 0; sweep_index < SWEEPS; sweep_index++) begin
      sweep(sweep_index, cases[sweep_index], failures[sweep_index]);
      total += cases[sweep_index];
    end
    for (int sweep_index = 0; sweep_index < SWEEPS; sweep_index++)
      $display("reset_counters: %s: %0d resets, %0d failed", sweep_name(sweep_index), cases[sweep_index],
               failures[sweep_index]);
    finish_run(total);
  end

  task automatic finish_run(int total);
    $display("reset_counters: %0d resets, %0d reads checked, %0d core cycles", total, reads_checked, core_cycle);
    if (hidden_total > 0)
      $display("reset_counters: %0d further failed checks not printed", hidden_total);
    if (error_count == 0 && hidden_total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count + hidden_total);
    $finish;
  endtask

endmodule
