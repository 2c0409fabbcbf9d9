// Issue side unit testbench

`timescale 1ps/1ps

module tb_issue;

  import ibecc_pkg::*;

  localparam int PERIOD = 1000;
  localparam logic [27:0] CHECK_BASE = 28'h800_0000;
  localparam int WRITE_LAT = 8;
  localparam int READ_LAT = 24;

  // slot kinds as seen on the sequencer port
  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_FILL = 2;
  localparam int KIND_WB = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always begin
    #(PERIOD / 2) clk = ~clk;
  end

  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  // DUT ports
  logic core_req_valid = 1'b0;
  logic core_req_ready;
  logic [27:0] core_req_addr = '0;
  logic [7:0] core_req_id = '0;
  logic core_req_write = 1'b0;
  logic core_wr_valid = 1'b0;
  logic core_wr_ready;
  logic [255:0] core_wr_data = '0;
  logic [31:0] core_wr_strb = '0;
  logic core_wack_valid;
  logic core_wack_ready = 1'b1;
  logic [7:0] core_wack_id;
  logic [1:0] core_wack_status;
  logic seq_a_valid;
  logic seq_a_ready = 1'b1;
  logic seq_a_write;
  logic seq_a_mask;
  logic [27:0] seq_a_addr;
  logic seq_b_valid;
  logic seq_b_ready = 1'b1;
  logic seq_b_write;
  logic seq_b_mask;
  logic [27:0] seq_b_addr;
  logic cfg_enable = 1'b0;
  logic flush_start = 1'b0;
  logic flush_busy;
  logic ev_flush_done;
  logic ev_poison;
  logic [27:0] ev_poison_addr;
  logic drained = 1'b0;
  logic wq_push_valid;
  logic [255:0] wq_a_push_data;
  logic [1:0] wq_a_push_mask;
  logic [255:0] wq_b_push_data;
  logic [1:0] wq_b_push_mask;
  logic [3:0] wq_a_free;
  logic [3:0] wq_b_free;
  logic trk_valid;
  logic trk_fill;
  logic [27:0] trk_line_addr;
  logic [5:0] trk_set;
  logic [1:0] trk_way;
  logic [1:0] trk_word;
  logic trk_merge;
  logic [5:0] trk_entry;
  logic [7:0] trk_id;
  logic trk_pop;
  logic rb_credit_return = 1'b0;
  logic cw_rd_req;
  logic [5:0] cw_rd_set;
  logic [1:0] cw_rd_way;
  logic [1:0] cw_rd_word;
  logic [127:0] cw_rd_data;
  logic fill_wr_valid;
  logic fill_wr_half;
  logic [5:0] fill_wr_set;
  logic [1:0] fill_wr_way;
  logic [255:0] fill_wr_data;
  logic merge_valid = 1'b0;
  logic merge_ready;
  logic merge_beat = 1'b0;
  logic [5:0] merge_entry = '0;
  logic [255:0] merge_data = '0;
  logic merge_uncorrectable = 1'b0;
  logic phy_a_wvalid;
  logic [127:0] phy_a_wdata;
  logic [15:0] phy_a_wdmi;
  logic phy_b_wvalid;
  logic [127:0] phy_b_wdata;
  logic [15:0] phy_b_wdmi;

  ibecc_issue u_issue (
    .clk(clk),
    .rst(rst),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_write(core_req_write),
    .core_wr_valid(core_wr_valid),
    .core_wr_ready(core_wr_ready),
    .core_wr_data(core_wr_data),
    .core_wr_strb(core_wr_strb),
    .core_wack_valid(core_wack_valid),
    .core_wack_ready(core_wack_ready),
    .core_wack_id(core_wack_id),
    .core_wack_status(core_wack_status),
    .seq_a_valid(seq_a_valid),
    .seq_a_ready(seq_a_ready),
    .seq_a_write(seq_a_write),
    .seq_a_mask(seq_a_mask),
    .seq_a_addr(seq_a_addr),
    .seq_b_valid(seq_b_valid),
    .seq_b_ready(seq_b_ready),
    .seq_b_write(seq_b_write),
    .seq_b_mask(seq_b_mask),
    .seq_b_addr(seq_b_addr),
    .cfg_enable(cfg_enable),
    .cfg_chk_base(CHECK_BASE),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .ev_flush_done(ev_flush_done),
    .ev_poison(ev_poison),
    .ev_poison_addr(ev_poison_addr),
    .drained(drained),
    .lane_ready_a(1'b1),
    .lane_ready_b(1'b1),
    .wq_push_valid(wq_push_valid),
    .wq_a_push_data(wq_a_push_data),
    .wq_a_push_mask(wq_a_push_mask),
    .wq_b_push_data(wq_b_push_data),
    .wq_b_push_mask(wq_b_push_mask),
    .wq_a_free(wq_a_free),
    .wq_b_free(wq_b_free),
    .trk_valid(trk_valid),
    .trk_held(),
    .trk_fill(trk_fill),
    .trk_line_addr(trk_line_addr),
    .trk_set(trk_set),
    .trk_way(trk_way),
    .trk_word(trk_word),
    .trk_merge(trk_merge),
    .trk_entry(trk_entry),
    .trk_id(trk_id),
    .trk_pop(trk_pop),
    .rb_credit_return(rb_credit_return),
    .cw_rd_req(cw_rd_req),
    .cw_rd_set(cw_rd_set),
    .cw_rd_way(cw_rd_way),
    .cw_rd_word(cw_rd_word),
    .cw_rd_data(cw_rd_data),
    .fill_wr_valid(fill_wr_valid),
    .fill_wr_half(fill_wr_half),
    .fill_wr_set(fill_wr_set),
    .fill_wr_way(fill_wr_way),
    .fill_wr_data(fill_wr_data),
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_beat(merge_beat),
    .merge_entry(merge_entry),
    .merge_data(merge_data),
    .merge_uncorrectable(merge_uncorrectable),
    .test_mode(1'b0)
  );

  // write-data queues of both channels
  ibecc_wr_queue u_queue_a (
    .clk(clk),
    .rst(rst),
    .push_valid(wq_push_valid),
    .push_data(wq_a_push_data),
    .push_mask(wq_a_push_mask),
    .free_count(wq_a_free),
    .accepted(seq_a_valid & seq_a_ready & seq_a_write),
    .write_lat(4'(WRITE_LAT)),
    .phy_wvalid(phy_a_wvalid),
    .phy_wdata(phy_a_wdata),
    .phy_wdmi(phy_a_wdmi),
    .test_en(1'b0)
  );

  ibecc_wr_queue u_queue_b (
    .clk(clk),
    .rst(rst),
    .push_valid(wq_push_valid),
    .push_data(wq_b_push_data),
    .push_mask(wq_b_push_mask),
    .free_count(wq_b_free),
    .accepted(seq_b_valid & seq_b_ready & seq_b_write),
    .write_lat(4'(WRITE_LAT)),
    .phy_wvalid(phy_b_wvalid),
    .phy_wdata(phy_b_wdata),
    .phy_wdmi(phy_b_wdmi),
    .test_en(1'b0)
  );

  // ------------------------------------------------------------------
  // lookup decisions that a read or old-line read waits

  // The bound is 7 decisions, so a waiting read or old-line read is looked up by its 8th. Decisions of the flush
  // walker are not counted.
  localparam int DECISION_WAIT_LIMIT = 7;

  // Count the decisions that a waiting source sits out.
  function automatic int next_wait(input logic waiting, input logic taken, input int waited);
    if (!waiting || taken) begin
      return 0;
    end
    return waited + 1;
  endfunction

  // Fail once a wait passes the bound.
  task automatic check_wait(input string name, input int waited);
    if (waited == DECISION_WAIT_LIMIT + 1) begin
      $display("FAIL cycle %0d: %s waited %0d lookup decisions", cycle, name, waited);
      errors++;
    end
  endtask

  int read_waited = 0;
  int old_waited = 0;
  int read_most = 0;
  int old_most = 0;
  logic lookup_decision;

  assign lookup_decision = !rst && u_issue.u_lookup.select_fire && !u_issue.u_lookup.walk_take;

  always @(posedge clk) begin
    if (rst) begin
      read_waited = 0;
      old_waited = 0;
    end else if (lookup_decision) begin
      read_waited = next_wait(u_issue.u_lookup.read_valid, u_issue.u_lookup.read_take, read_waited);
      old_waited = next_wait(u_issue.u_lookup.old_valid, u_issue.u_lookup.old_take, old_waited);
      read_most = read_waited > read_most ? read_waited : read_most;
      old_most = old_waited > old_most ? old_waited : old_most;
      check_wait("read", read_waited);
      check_wait("old-line read", old_waited);
    end
  end

  // A second lookup, driven here decision by decision, runs the turn sequences. Its cache is empty, so every
  // lookup allocates and none retries. A turn that moves only at a full run, with the rotation restarting at the
  // read after a write, fails both: the read of sequence A waits 8 decisions, and the old-line read of sequence B
  // is never looked up.
  logic turn_rst = 1'b1;
  int turn_reads = 0;
  int turn_olds = 0;
  int turn_readies = 0;
  logic turn_priority = 1'b0;
  logic turn_read_take;
  logic turn_old_take;
  logic turn_ready_take;
  logic turn_walk_take;
  logic turn_decision;
  int turn_read_waited = 0;
  int turn_old_waited = 0;
  int turn_read_most = 0;
  int turn_old_most = 0;
  string turn_order = "";

  ibecc_lookup u_turn_lookup (
    .clk(clk),
    .rst(turn_rst),
    .cfg_chk_base(CHECK_BASE),
    .read_valid(turn_reads > 0),
    .read_line(28'h40),
    .read_id(8'd0),
    .read_take(turn_read_take),
    .read_commit(),
    .old_valid(turn_olds > 0),
    .old_entry(6'd1),
    .old_take(turn_old_take),
    .old_commit(),
    .ready_valid(turn_readies > 0),
    .ready_entry(6'd2),
    .ready_take(turn_ready_take),
    .ready_commit(),
    .source_rewind(),
    .cam_entry(),
    .cam_line(28'h80),
    .write_priority(turn_priority),
    .walk_valid(1'b0),
    .walk_line(8'd0),
    .walk_take(turn_walk_take),
    .walk_commit(),
    .queue_count(5'd0),
    .queue_pin_valid('0),
    .queue_pin_line('0),
    .tracker_pin_valid('0),
    .tracker_pin_line('0),
    .op_pin_valid('0),
    .op_pin_line('0),
    .lookup_idle(),
    .state_select(),
    .state_allocated('0),
    .state_valid('0),
    .state_dirty('0),
    .state_fill('0),
    .state_plru(3'd0),
    .update_valid(),
    .update_set(),
    .update_way(),
    .update_allocate(),
    .update_fill(),
    .update_clear_dirty(),
    .update_touch(),
    .push_valid(),
    .push_wb(),
    .push_wb_tag(),
    .push_wb_dirty(),
    .push_fill(),
    .push_main(),
    .push_write(),
    .push_tag(),
    .push_set(),
    .push_way(),
    .push_line(),
    .push_merge(),
    .push_entry(),
    .push_id()
  );

  assign turn_decision = !turn_rst && (turn_read_take || turn_old_take || turn_ready_take);

  // Take the looked-up request off its source after the edge, and note the decision.
  always @(posedge clk) begin
    if (turn_rst) begin
      turn_read_waited = 0;
      turn_old_waited = 0;
    end else if (turn_decision) begin
      turn_read_waited = next_wait(turn_reads > 0, turn_read_take, turn_read_waited);
      turn_old_waited = next_wait(turn_olds > 0, turn_old_take, turn_old_waited);
      turn_read_most = turn_read_waited > turn_read_most ? turn_read_waited : turn_read_most;
      turn_old_most = turn_old_waited > turn_old_most ? turn_old_waited : turn_old_most;
      check_wait("read (turn sequence)", turn_read_waited);
      check_wait("old-line read (turn sequence)", turn_old_waited);
      if (turn_read_take) begin
        turn_reads <= turn_reads - 1;
        turn_order = {turn_order, "R"};
      end
      if (turn_old_take) begin
        turn_olds <= turn_olds - 1;
        turn_order = {turn_order, "O"};
      end
      if (turn_ready_take) begin
        turn_readies <= turn_readies - 1;
        turn_order = {turn_order, "W"};
      end
    end
  end

  // Reset the driven lookup with the given sources waiting.
  task automatic turn_start(input int reads, input int olds, input int readies);
    @(negedge clk);
    turn_rst = 1'b1;
    turn_priority = 1'b0;
    turn_order = "";
    turn_read_most = 0;
    turn_old_most = 0;
    @(negedge clk);
    turn_reads = reads;
    turn_olds = olds;
    turn_readies = readies;
    @(negedge clk);
    turn_rst = 1'b0;
  endtask

  // Wait for the next decision of the driven lookup.
  task automatic turn_next();
    @(posedge clk);
    while (!turn_decision) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // line data helpers

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // contents of a data line that was never written
  function automatic logic [511:0] initial_line(input logic [27:0] line);
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = mix({4'(i), line});
    end
    return data;
  endfunction

  function automatic logic [63:0] encode(input logic [255:0] beat);
    return ibecc_ref_rs_pkg::encode(beat);
  endfunction

  function automatic logic [127:0] check_word(input logic [511:0] data);
    return {encode(data[511:256]), encode(data[255:0])};
  endfunction

  // channel A carries bytes 0-15 of each beat, channel B bytes 16-31
  function automatic logic [255:0] channel_half(input logic [511:0] data, input int channel);
    if (channel == 0) begin
      return {data[383:256], data[127:0]};
    end
    return {data[511:384], data[255:128]};
  endfunction

  function automatic logic [511:0] join_halves(input logic [255:0] a, input logic [255:0] b);
    return {b[255:128], a[255:128], b[127:0], a[127:0]};
  endfunction

  function automatic logic [27:0] check_line_of(input logic [27:0] line);
    return CHECK_BASE + {2'b00, line[27:2]};
  endfunction

  // ------------------------------------------------------------------
  // DRAM model: one half-line per channel and address

  logic [255:0] dram [2][logic [27:0]];

  function automatic logic [255:0] dram_default(input int channel, input logic [27:0] address);
    logic [127:0] words [4];
    logic [27:0] data_line;
    if (address >= CHECK_BASE) begin
      for (int w = 0; w < 4; w++) begin
        data_line = {address[25:0] - CHECK_BASE[25:0], 2'(w)};
        words[w] = check_word(initial_line(data_line));
      end
      if (channel == 0) begin
        return {words[2], words[0]};
      end
      return {words[3], words[1]};
    end
    return channel_half(initial_line(address), channel);
  endfunction

  function automatic logic [255:0] dram_read(input int channel, input logic [27:0] address);
    if (dram[channel].exists(address)) begin
      return dram[channel][address];
    end
    return dram_default(channel, address);
  endfunction

  function automatic logic [511:0] dram_line(input logic [27:0] address);
    return join_halves(dram_read(0, address), dram_read(1, address));
  endfunction

  // reference view of the core: data and uncorrectable flags per beat
  logic [511:0] ref_line [logic [27:0]];
  logic [1:0] ref_uncorr [logic [27:0]];

  function automatic logic [511:0] ref_get(input logic [27:0] line);
    if (ref_line.exists(line)) begin
      return ref_line[line];
    end
    return initial_line(line);
  endfunction

  function automatic logic [1:0] ref_get_uncorr(input logic [27:0] line);
    if (ref_uncorr.exists(line)) begin
      return ref_uncorr[line];
    end
    return 2'b00;
  endfunction

  // ------------------------------------------------------------------
  // core request driver

  typedef struct {
    logic write;
    logic [27:0] line;
    logic [7:0] id;
    logic [511:0] data;
    logic [63:0] strobes;
  } request_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobes;
  } beat_t;

  typedef struct {
    logic [27:0] line;
    logic [7:0] id;
    logic [511:0] data;
    logic [1:0] uncorr;
  } expect_read_t;

  request_t request_queue [$];
  beat_t beat_queue [$];
  expect_read_t expect_reads [$];
  logic [1:0] expect_ack [logic [7:0]];
  logic [7:0] next_id = 8'd0;
  int request_gap = 0;
  int beat_gap = 0;
  longint last_accept_cycle [logic [27:0]];
  int reads_checked = 0;
  int acks_checked = 0;

  task automatic send_write(input logic [27:0] line, input logic [511:0] data, input logic [63:0] strobes);
    request_t request;
    while (expect_ack.exists(next_id)) begin
      @(posedge clk);
    end
    request.write = 1'b1;
    request.line = line;
    request.id = next_id;
    request.data = data;
    request.strobes = strobes;
    next_id = next_id + 8'd1;
    request_queue.push_back(request);
  endtask

  task automatic send_read(input logic [27:0] line);
    request_t request;
    request.write = 1'b0;
    request.line = line;
    request.id = next_id;
    request.data = '0;
    request.strobes = '0;
    next_id = next_id + 8'd1;
    request_queue.push_back(request);
  endtask

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = $urandom;
    end
    return data;
  endfunction

  always @(negedge clk) begin
    if (request_queue.size() != 0 && ($urandom_range(0, 99) >= request_gap)) begin
      core_req_valid = 1'b1;
      core_req_write = request_queue[0].write;
      core_req_addr = request_queue[0].line;
      core_req_id = request_queue[0].id;
    end else begin
      core_req_valid = 1'b0;
    end
    if (beat_queue.size() != 0 && ($urandom_range(0, 99) >= beat_gap)) begin
      core_wr_valid = 1'b1;
      core_wr_data = beat_queue[0].data;
      core_wr_strb = beat_queue[0].strobes;
    end else begin
      core_wr_valid = 1'b0;
    end
  end

  // apply accepted requests to the reference
  always @(posedge clk) begin
    request_t request;
    expect_read_t expected;
    beat_t beat;
    logic [511:0] merged;
    logic [1:0] old_uncorr;
    if (core_req_valid && core_req_ready) begin
      request = request_queue.pop_front();
      last_accept_cycle[request.line] = cycle;
      if (request.write) begin
        merged = ref_get(request.line);
        for (int j = 0; j < 64; j++) begin
          if (request.strobes[j]) begin
            merged[8*j +: 8] = request.data[8*j +: 8];
          end
        end
        old_uncorr = ref_get_uncorr(request.line);
        ref_line[request.line] = merged;
        if (&request.strobes) begin
          ref_uncorr[request.line] = 2'b00;
          expect_ack[request.id] = WACK_OK;
        end else begin
          ref_uncorr[request.line] = (old_uncorr != 2'b00) ? 2'b11 : 2'b00;
          expect_ack[request.id] = (old_uncorr != 2'b00) ? WACK_ERROR : WACK_OK;
        end
        for (int k = 0; k < 2; k++) begin
          beat.data = request.data[256*k +: 256];
          beat.strobes = request.strobes[32*k +: 32];
          beat_queue.push_back(beat);
        end
      end else begin
        expected.line = request.line;
        expected.id = request.id;
        expected.data = ref_get(request.line);
        expected.uncorr = ref_get_uncorr(request.line);
        expect_reads.push_back(expected);
      end
    end
    if (core_wr_valid && core_wr_ready) begin
      void'(beat_queue.pop_front());
    end
  end

  // check write acknowledges
  always @(posedge clk) begin
    if (!rst && core_wack_valid && core_wack_ready) begin
      if (!expect_ack.exists(core_wack_id)) begin
        $display("FAIL cycle %0d: unexpected write ack id %0d", cycle, core_wack_id);
        errors++;
      end else begin
        if (core_wack_status != expect_ack[core_wack_id]) begin
          $display("FAIL cycle %0d: ack id %0d status %0d, expected %0d", cycle, core_wack_id, core_wack_status,
                   expect_ack[core_wack_id]);
          errors++;
        end
        expect_ack.delete(core_wack_id);
        acks_checked++;
      end
    end
  end

  // ------------------------------------------------------------------
  // sequencers: ready patterns, pairing and slot log

  typedef struct {
    int kind;
    logic [27:0] addr;
    longint offered;
  } slot_t;

  typedef struct {
    logic write;
    logic mask;
    logic [27:0] addr;
    longint accepted;
    logic has_data;
    logic [255:0] data;
    logic [1:0] masked;
  } command_t;

  slot_t slots [$];
  command_t commands [2][$];
  command_t history [2][$];
  command_t data_wait [2][$];
  int ready_mode_a = 0;
  int ready_mode_b = 0;
  logic hold_sequencers = 1'b0;
  logic previous_a = 1'b0;
  logic previous_b = 1'b0;
  longint last_offer = -10;
  int slot_count [4] = '{0, 0, 0, 0};
  logic [1:0] wb_masks [2][$];

  function automatic logic ready_from_mode(input int mode);
    case (mode)
      0: return 1'b1;
      1: return $urandom_range(0, 1) == 1;
      default: return $urandom_range(0, 9) == 0;
    endcase
  endfunction

  always @(negedge clk) begin
    seq_a_ready = ~hold_sequencers & ready_from_mode(ready_mode_a);
    seq_b_ready = ~hold_sequencers & ready_from_mode(ready_mode_b);
  end

  function automatic int kind_of(input logic write, input logic mask, input logic [27:0] addr);
    if (write) begin
      return mask ? KIND_WB : KIND_WRITE;
    end
    return (addr >= CHECK_BASE) ? KIND_FILL : KIND_READ;
  endfunction

  // log offers and check the pairing rules
  always @(posedge clk) begin
    slot_t slot;
    command_t command;
    if (!rst) begin
      if (seq_a_valid && !previous_a || seq_b_valid && !previous_b) begin
        if (!(seq_a_valid && seq_b_valid && !previous_a && !previous_b)) begin
          $display("FAIL cycle %0d: slot not offered on both channels together", cycle);
          errors++;
        end
        if (seq_a_addr != seq_b_addr || seq_a_write != seq_b_write || seq_a_mask != seq_b_mask) begin
          $display("FAIL cycle %0d: channels offered different commands", cycle);
          errors++;
        end
        if (cycle - last_offer < 2) begin
          $display("FAIL cycle %0d: slots closer than two cycles", cycle);
          errors++;
        end
        last_offer = cycle;
        slot.kind = kind_of(seq_a_write, seq_a_mask, seq_a_addr);
        slot.addr = seq_a_addr;
        slot.offered = cycle;
        slots.push_back(slot);
        slot_count[slot.kind]++;
      end
      previous_a = seq_a_valid & ~seq_a_ready;
      previous_b = seq_b_valid & ~seq_b_ready;
      if (seq_a_valid && seq_a_ready) begin
        command.write = seq_a_write;
        command.mask = seq_a_mask;
        command.addr = seq_a_addr;
        command.accepted = cycle;
        command.has_data = 1'b0;
        command.data = '0;
        command.masked = '0;
        commands[0].push_back(command);
        history[0].push_back(command);
        if (command.write) begin
          data_wait[0].push_back(command);
        end
      end
      if (seq_b_valid && seq_b_ready) begin
        command.write = seq_b_write;
        command.mask = seq_b_mask;
        command.addr = seq_b_addr;
        command.accepted = cycle;
        command.has_data = 1'b0;
        command.data = '0;
        command.masked = '0;
        commands[1].push_back(command);
        history[1].push_back(command);
        if (command.write) begin
          data_wait[1].push_back(command);
        end
      end
      while (history[0].size() != 0 && history[1].size() != 0) begin
        if (history[0][0].addr != history[1][0].addr || history[0][0].write != history[1][0].write) begin
          $display("FAIL cycle %0d: channels accepted different command sequences", cycle);
          errors++;
        end
        void'(history[0].pop_front());
        void'(history[1].pop_front());
      end
    end
  end

  // ------------------------------------------------------------------
  // write data on the pins: due exactly WRITE_LAT cycles after each channel's acceptance

  int write_cycle [2] = '{0, 0};
  logic [127:0] first_data [2];
  logic first_masked [2];

  task automatic capture_write(input int channel, input logic wvalid, input logic [127:0] wdata, input logic [15:0] wdmi);
    command_t command;
    if (!wvalid) begin
      return;
    end
    if (data_wait[channel].size() == 0) begin
      $display("FAIL cycle %0d: write data on channel %0d without a command", cycle, channel);
      errors++;
      return;
    end
    if (wdmi != 16'h0 && wdmi != 16'hFFFF) begin
      $display("FAIL cycle %0d: partial DMI on channel %0d", cycle, channel);
      errors++;
    end
    if (write_cycle[channel] == 0) begin
      if (cycle != data_wait[channel][0].accepted + WRITE_LAT) begin
        $display("FAIL cycle %0d: channel %0d data %0d cycles after acceptance", cycle, channel,
                 cycle - data_wait[channel][0].accepted);
        errors++;
      end
      first_data[channel] = wdata;
      first_masked[channel] = wdmi[0];
      write_cycle[channel] = 1;
    end else begin
      command = data_wait[channel].pop_front();
      for (int i = 0; i < commands[channel].size(); i++) begin
        if (commands[channel][i].write && !commands[channel][i].has_data) begin
          commands[channel][i].has_data = 1'b1;
          commands[channel][i].data = {wdata, first_data[channel]};
          commands[channel][i].masked = {wdmi[0], first_masked[channel]};
          break;
        end
      end
      if (command.mask) begin
        wb_masks[channel].push_back({wdmi[0], first_masked[channel]});
      end else if (wdmi[0] || first_masked[channel]) begin
        $display("FAIL cycle %0d: masked data-line write on channel %0d", cycle, channel);
        errors++;
      end
      write_cycle[channel] = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // execute commands in order per channel; reads return READ_LAT cycles after acceptance

  typedef struct {
    longint due;
    logic [255:0] data;
  } return_t;

  return_t returns [2][$];
  logic [255:0] read_data [2][$];

  task automatic execute(input int channel);
    command_t command;
    return_t result;
    logic [255:0] half;
    while (commands[channel].size() != 0) begin
      command = commands[channel][0];
      if (command.write) begin
        if (!command.has_data) begin
          break;
        end
        half = dram_read(channel, command.addr);
        for (int c = 0; c < 2; c++) begin
          if (!command.masked[c]) begin
            half[128*c +: 128] = command.data[128*c +: 128];
          end
        end
        dram[channel][command.addr] = half;
      end else begin
        result.due = command.accepted + READ_LAT + channel;
        result.data = dram_read(channel, command.addr);
        returns[channel].push_back(result);
      end
      void'(commands[channel].pop_front());
    end
    while (returns[channel].size() != 0 && returns[channel][0].due <= cycle) begin
      read_data[channel].push_back(returns[channel][0].data);
      void'(returns[channel].pop_front());
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      capture_write(0, phy_a_wvalid, phy_a_wdata, phy_a_wdmi);
      capture_write(1, phy_b_wvalid, phy_b_wdata, phy_b_wdmi);
      execute(0);
      execute(1);
    end
  end

  // ------------------------------------------------------------------
  // return side stand-in

  typedef struct {
    logic fill;
    logic [27:0] line;
    logic merge;
    logic [5:0] entry;
    logic [7:0] id;
  } record_t;

  typedef struct {
    logic [255:0] data;
    logic beat;
    logic [5:0] entry;
    logic uncorr;
  } merge_beat_t;

  slot_t outstanding [$];

  typedef struct {
    logic [27:0] addr;
    longint newest_read;
  } held_write_t;
  merge_beat_t merge_queue [$];
  int credit_debt = 0;
  int return_gap = 0;
  logic return_enable = 1'b0;
  logic read_go;
  logic fill_go;
  int fill_stage = 0;
  logic [255:0] fill_a;
  logic [255:0] fill_b;
  logic [5:0] fill_set;
  logic [1:0] fill_way;
  logic read_stage = 1'b0;
  record_t read_record;
  logic [511:0] read_line_data;
  int fills_done = 0;

  // Bench state that the DUT samples changes only at the falling edge, to avoid races at the rising edge.
  always @(negedge clk) begin
    return_enable = ($urandom_range(0, 99) >= return_gap) && fill_stage == 0 && !read_stage
                 && read_data[0].size() != 0 && read_data[1].size() != 0;
  end

  assign read_go = trk_valid & ~trk_fill & return_enable;
  assign fill_go = trk_valid & trk_fill & return_enable;
  assign trk_pop = read_go | (fill_stage == 2);
  assign cw_rd_req = read_go;
  assign cw_rd_set = trk_set;
  assign cw_rd_way = trk_way;
  assign cw_rd_word = trk_word;
  assign fill_wr_valid = fill_stage != 0;
  assign fill_wr_half = fill_stage == 2;
  assign fill_wr_set = fill_set;
  assign fill_wr_way = fill_way;
  assign fill_wr_data = (fill_stage == 2) ? {fill_b[255:128], fill_a[255:128]} : {fill_b[127:0], fill_a[127:0]};

  // check each record against the slots that were offered
  task automatic match_record(input logic fill, input logic [27:0] line);
    slot_t slot;
    if (outstanding.size() == 0) begin
      $display("FAIL cycle %0d: tracker record without a slot", cycle);
      errors++;
      return;
    end
    slot = outstanding.pop_front();
    if (slot.addr != line || (slot.kind == KIND_FILL) != fill) begin
      $display("FAIL cycle %0d: tracker record %h does not match slot %h", cycle, line, slot.addr);
      errors++;
    end
  endtask

  // deliver a read line to the core check or the merge
  task automatic deliver(input record_t record, input logic [511:0] data, input logic [127:0] check);
    logic [1:0] uncorr;
    logic [63:0] wrong;
    expect_read_t expected;
    merge_beat_t beat;
    for (int k = 0; k < 2; k++) begin
      uncorr[k] = encode(data[256*k +: 256]) != check[64*k +: 64];
    end
    if (record.merge) begin
      for (int k = 0; k < 2; k++) begin
        beat.data = data[256*k +: 256];
        beat.beat = k[0];
        beat.entry = record.entry;
        beat.uncorr = uncorr[k];
        merge_queue.push_back(beat);
      end
      return;
    end
    credit_debt++;
    if (expect_reads.size() == 0) begin
      $display("FAIL cycle %0d: read of %h returned without a request", cycle, record.line);
      errors++;
      return;
    end
    expected = expect_reads.pop_front();
    reads_checked++;
    if (expected.line != record.line || expected.id != record.id) begin
      $display("FAIL cycle %0d: read returned line %h id %0d, expected line %h id %0d", cycle, record.line, record.id,
               expected.line, expected.id);
      errors++;
    end else if (expected.data != data) begin
      for (int j = 0; j < 64; j++) begin
        wrong[j] = expected.data[8*j +: 8] != data[8*j +: 8];
      end
      $display("FAIL cycle %0d: read of line %h returned wrong data in bytes %h", cycle, record.line, wrong);
      errors++;
    end else if (expected.uncorr != uncorr) begin
      $display("FAIL cycle %0d: read of line %h status %b, expected %b", cycle, record.line, uncorr, expected.uncorr);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    logic [255:0] a;
    logic [255:0] b;
    if (rst) begin
      fill_stage <= 0;
      read_stage <= 1'b0;
    end else begin
      if (read_go) begin
        match_record(1'b0, trk_line_addr);
        a = read_data[0].pop_front();
        b = read_data[1].pop_front();
        read_record.fill = 1'b0;
        read_record.line = trk_line_addr;
        read_record.merge = trk_merge;
        read_record.entry = trk_entry;
        read_record.id = trk_id;
        read_line_data = join_halves(a, b);
        read_stage <= 1'b1;
      end
      if (read_stage) begin
        deliver(read_record, read_line_data, cw_rd_data);
        read_stage <= 1'b0;
      end
      if (fill_go) begin
        match_record(1'b1, trk_line_addr);
        fill_a = read_data[0].pop_front();
        fill_b = read_data[1].pop_front();
        fill_set = trk_set;
        fill_way = trk_way;
        fill_stage <= 1;
      end else if (fill_stage == 1) begin
        fill_stage <= 2;
      end else if (fill_stage == 2) begin
        fill_stage <= 0;
        fills_done++;
      end
    end
  end

  // old-line beats into the write-merge buffer
  always @(negedge clk) begin
    merge_valid = merge_queue.size() != 0;
    merge_beat = merge_valid ? merge_queue[0].beat : 1'b0;
    merge_entry = merge_valid ? merge_queue[0].entry : 6'd0;
    merge_data = merge_valid ? merge_queue[0].data : 256'd0;
    merge_uncorrectable = merge_valid ? merge_queue[0].uncorr : 1'b0;
  end

  always @(posedge clk) begin
    if (merge_valid && merge_ready) begin
      if (merge_queue[0].beat) begin
        credit_debt++;
      end
      void'(merge_queue.pop_front());
    end
  end

  // return one credit per line leaving the buffer
  always @(negedge clk) begin
    if (credit_debt != 0 && $urandom_range(0, 99) >= return_gap) begin
      rb_credit_return = 1'b1;
      credit_debt--;
    end else begin
      rb_credit_return = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // slot rules: outstanding records, R1 and poison events

  int retries = 0;
  int read_holds = 0;
  int mask_bypasses = 0;
  int held_writes = 0;
  held_write_t check_word_writes [$];
  int check_word_slots [$];
  int write_stalls = 0;
  int order_stalls = 0;
  int ready_merges = 0;
  int most_entries = 0;
  int poison_events = 0;
  logic [27:0] poison_last = '0;
  logic previous_a_seen = 1'b0;
  logic previous_head_valid = 1'b0;

  always @(posedge clk) begin
    previous_a_seen <= seq_a_valid & ~seq_a_ready;
  end

  always @(posedge clk) begin
    slot_t slot;
    held_write_t held;
    int place;
    // Pair each check-word write with its WRITE through the encoder place, because a check word that waits for no
    // READ may be written ahead of an older one that does.
    if (!rst && u_issue.issue_write) begin
      check_word_slots.push_back(int'(u_issue.u_encode_path.alloc_slot));
    end
    if (!rst && u_issue.op_write_grant) begin
      place = -1;
      foreach (check_word_slots[i]) begin
        if (place < 0 && check_word_slots[i] == int'(u_issue.u_encode_path.grant_slot)) begin
          place = i;
        end
      end
      if (place < 0 || place >= check_word_writes.size()) begin
        $display("FAIL cycle %0d: check-word write without a WRITE slot", cycle);
        errors++;
      end else begin
        held = check_word_writes[place];
        check_word_writes.delete(place);
        check_word_slots.delete(place);
        foreach (outstanding[i]) begin
          if (outstanding[i].kind == KIND_READ && outstanding[i].addr == held.addr
              && outstanding[i].offered <= held.newest_read) begin
            $display("FAIL cycle %0d: check word of the WRITE of %h written before an older READ read it", cycle,
                     held.addr);
            errors++;
          end
        end
      end
    end
    if (!rst && seq_a_valid && !previous_a_seen) begin
      slot.kind = kind_of(seq_a_write, seq_a_mask, seq_a_addr);
      slot.addr = seq_a_addr;
      slot.offered = cycle;
      if (slot.kind == KIND_WRITE) begin
        held.addr = slot.addr;
        held.newest_read = -1;
        foreach (outstanding[i]) begin
          if (outstanding[i].kind == KIND_READ && outstanding[i].addr == slot.addr) begin
            held.newest_read = outstanding[i].offered;
          end
        end
        if (held.newest_read >= 0) begin
          held_writes++;
        end
        check_word_writes.push_back(held);
      end
      if (slot.kind == KIND_READ || slot.kind == KIND_FILL) begin
        outstanding.push_back(slot);
      end
    end
    if (!rst && u_issue.source_rewind) begin
      retries++;
    end
    if (!rst && u_issue.u_wmb.decide_valid_q) begin
      if (u_issue.u_wmb.decide_read_go && u_issue.u_wmb.hold_hit) begin
        read_holds++;
      end
      if (u_issue.u_wmb.decide_write_q && u_issue.u_wmb.wait_hit) begin
        write_stalls++;
      end
      if (u_issue.u_wmb.decide_write_q && u_issue.u_wmb.older_read) begin
        order_stalls++;
      end
    end
    if (!rst && u_issue.u_wmb.decide_merge) begin
      ready_merges++;
    end
    if (!rst && u_issue.u_wmb.buffer_write && u_issue.u_wmb.merge_accept
        && u_issue.u_wmb.buffer_entry == u_issue.u_wmb.merge_entry) begin
      mask_bypasses++;
    end
    if (!rst && int'(u_issue.u_wmb.used_count_q) > most_entries) begin
      most_entries = int'(u_issue.u_wmb.used_count_q);
    end
    if (!rst && previous_head_valid && !trk_valid) begin
      $display("FAIL cycle %0d: tracker head withdrawn without a pop", cycle);
      errors++;
    end
    previous_head_valid = trk_valid & ~trk_pop & ~rst;
    if (ev_poison) begin
      poison_events++;
      poison_last = ev_poison_addr;
    end
  end

  // Watch a read held at the head of the read queue while the lookup's count of write lookups in a row is full.
  // The writes must not sit out then, because the held read cannot be looked up until its entry has been.
  int held_full_cycles = 0;
  int held_full_takes = 0;
  int held_full_sitouts = 0;
  logic held_full;

  assign held_full = !rst && u_issue.u_lookup.run_full && u_issue.u_wmb.u_read_queue.head_held
                     && u_issue.u_wmb.u_read_queue.lookup_ptr_q != u_issue.u_wmb.u_read_queue.write_ptr_q;

  always @(posedge clk) begin
    if (held_full) begin
      held_full_cycles++;
      if (u_issue.u_lookup.ready_take) begin
        held_full_takes++;
      end
      if (u_issue.u_lookup.writes_out && !u_issue.u_lookup.old_valid) begin
        held_full_sitouts++;
      end
    end
  end

  // Once a flush is reported done, no slot may still wait for a channel and none may follow.
  logic flush_quiet = 1'b0;

  always @(posedge clk) begin
    if (!rst && (ev_flush_done || flush_quiet) && (seq_a_valid || seq_b_valid)) begin
      $display("FAIL cycle %0d: slot still offered after the flush finished", cycle);
      errors++;
    end
    if (!rst && ev_flush_done && flush_busy) begin
      $display("FAIL cycle %0d: flush done while still busy", cycle);
      errors++;
    end
  end

  // ------------------------------------------------------------------
  // event trace with +trace

  logic trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && !rst) begin
      if (seq_a_valid && !previous_a_seen) begin
        $display("  %0d slot write=%0d mask=%0d addr=%h", cycle, seq_a_write, seq_a_mask, seq_a_addr);
      end
      if (trk_pop) begin
        $display("  %0d pop fill=%0d line=%h set=%0d way=%0d word=%0d merge=%0d entry=%0d", cycle, trk_fill,
                 trk_line_addr, trk_set, trk_way, trk_word, trk_merge, trk_entry);
      end
      if (fill_wr_valid) begin
        $display("  %0d fill half=%0d set=%0d way=%0d skip=%b", cycle, fill_wr_half, fill_wr_set, fill_wr_way,
                 u_issue.fill_skip);
      end
      if (merge_valid && merge_ready) begin
        $display("  %0d merge entry=%0d beat=%0d uncorr=%0d", cycle, merge_entry, merge_beat, merge_uncorrectable);
      end
      if (u_issue.op_write_grant) begin
        $display("  %0d check word write row=%h word=%0d data=%h", cycle, u_issue.op_write_row, u_issue.op_write_word,
                 u_issue.op_write_data);
      end
      if (u_issue.u_wmb.data_write_enable) begin
        $display("  %0d row write address=%h mask=%h", cycle, u_issue.u_wmb.data_write_address,
                 u_issue.u_wmb.data_write_mask);
      end
      if (cw_rd_req) begin
        $display("  %0d check word read set=%0d way=%0d word=%0d", cycle, cw_rd_set, cw_rd_way, cw_rd_word);
      end
      if (u_issue.update_valid) begin
        $display("  %0d lookup set=%0d way=%0d allocate=%0d fill=%0d clear=%0d", cycle, u_issue.update_set,
                 u_issue.update_way, u_issue.update_allocate, u_issue.update_fill, u_issue.update_clear_dirty);
      end
      if (ev_flush_done) begin
        $display("  %0d flush done, valid A %0d B %0d", cycle, seq_a_valid, seq_b_valid);
      end
      if (u_issue.push_valid) begin
        $display("  %0d queue wb=%0d fill=%0d main=%0d write=%0d line=%h entry=%0d", cycle, u_issue.push_wb,
                 u_issue.push_fill, u_issue.push_main, u_issue.push_write, u_issue.push_line, u_issue.push_entry);
      end
    end
  end

  // ------------------------------------------------------------------
  // scenario helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic quiet();
    return request_queue.size() == 0 && beat_queue.size() == 0 && expect_reads.size() == 0 && expect_ack.size() == 0
        && !seq_a_valid && !seq_b_valid && outstanding.size() == 0 && merge_queue.size() == 0
        && commands[0].size() == 0 && commands[1].size() == 0 && data_wait[0].size() == 0
        && data_wait[1].size() == 0 && !u_issue.u_sched.head_valid;
  endfunction

  task automatic wait_quiet(input string name);
    int count;
    count = 0;
    while (!quiet()) begin
      @(posedge clk);
      count++;
      if (count > 20000) begin
        $display("FAIL %s: no progress, %0d requests, %0d reads and %0d acks outstanding", name, request_queue.size(),
                 expect_reads.size(), expect_ack.size());
        errors++;
        $display("FAIL tb_issue");
        $finish;
      end
    end
    wait_cycles(20);
  endtask

  function automatic int count_slots(input int kind, input logic [27:0] addr, input longint since);
    int count;
    count = 0;
    foreach (slots[i]) begin
      if (slots[i].offered >= since && slots[i].kind == kind && slots[i].addr == addr) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint first_slot(input int kind, input logic [27:0] addr, input longint since);
    foreach (slots[i]) begin
      if (slots[i].offered >= since && slots[i].kind == kind && slots[i].addr == addr) begin
        return slots[i].offered;
      end
    end
    return -1;
  endfunction

  task automatic expect_true(input logic condition, input string message);
    if (!condition) begin
      $display("FAIL cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  // every written line's check word in DRAM must match its DRAM data
  task automatic check_dram_consistent(input string name);
    logic [27:0] line;
    logic [27:0] check;
    logic [511:0] check_data;
    logic [127:0] word;
    int checked;
    checked = 0;
    foreach (ref_line[key]) begin
      line = key;
      check = check_line_of(line);
      check_data = dram_line(check);
      case (line[1:0])
        2'd0: word = check_data[127:0];
        2'd1: word = check_data[255:128];
        2'd2: word = check_data[383:256];
        default: word = check_data[511:384];
      endcase
      if (ref_get_uncorr(line) == 2'b00) begin
        if (word != check_word(dram_line(line))) begin
          $display("FAIL %s: DRAM check word of line %h does not match its data", name, line);
          errors++;
        end
        checked++;
      end
    end
    $display("- %s: %0d DRAM check words match their lines", name, checked);
  endtask

  // ------------------------------------------------------------------
  // scenarios

  longint start;
  longint write_offer [$];
  logic [27:0] line;
  logic [511:0] data;
  logic [63:0] strobes;
  int fills_before;
  int wb_before;
  longint read_accept;
  int held_takes_before;
  int held_cycles_before;
  logic ready_low_seen;
  int random_requests;
  int stream_slots;
  int stream_late;
  longint stream_first;
  longint stream_last;

  initial begin
    $display("- tb_issue: reset");
    wait_cycles(5);
    rst = 1'b0;
    wait_cycles(3);
    expect_true(!core_req_ready, "core_req_ready high before enable");
    cfg_enable = 1'b1;
    wait_cycles(3);
    expect_true(!core_req_ready, "core_req_ready high before the drain");
    drained = 1'b1;
    wait_cycles(2);

    // full writes back to back, sequencers always ready
    $display("- full writes back to back");
    start = cycle;
    for (int k = 0; k < 24; k++) begin
      send_write(28'h100 + 28'(k), random_line(), '1);
    end
    wait_quiet("back-to-back writes");
    write_offer.delete();
    foreach (slots[i]) begin
      if (slots[i].offered >= start && slots[i].kind == KIND_WRITE) begin
        write_offer.push_back(slots[i].offered);
      end
    end
    expect_true(write_offer.size() == 24, $sformatf("%0d WRITE slots for 24 writes", write_offer.size()));
    for (int i = 4; i < write_offer.size(); i++) begin
      expect_true(write_offer[i] - write_offer[i-1] == 2,
                  $sformatf("WRITE slots %0d and %0d are %0d cycles apart", i - 1, i, write_offer[i] - write_offer[i-1]));
    end
    if (write_offer.size() == 24) begin
      $display("- 24 WRITE slots in %0d cycles", write_offer[23] - write_offer[0] + 2);
    end
    for (int k = 0; k < 24; k++) begin
      send_read(28'h100 + 28'(k));
    end
    wait_quiet("read back");
    expect_true(slot_count[KIND_FILL] == 0, "read of written words issued a FILL");

    // cold read miss, then a second read of the same check line
    $display("- cold read miss and fill pending");
    start = cycle;
    send_read(28'h200);
    send_read(28'h201);
    send_read(28'h203);
    wait_quiet("cold read");
    expect_true(count_slots(KIND_FILL, check_line_of(28'h200), start) == 1, "one FILL for three reads of one check line");
    expect_true(first_slot(KIND_FILL, check_line_of(28'h200), start) < first_slot(KIND_READ, 28'h200, start),
                "FILL not ahead of its READ");

    // partial write: old-line read, merge, write
    $display("- partial write with old-line merge");
    start = cycle;
    strobes = 64'h00FF_00FF_F0F0_0F0F;
    send_write(28'h300, random_line(), strobes);
    wait_quiet("partial write");
    expect_true(count_slots(KIND_READ, 28'h300, start) == 1, "no old-line READ for a partial write");
    expect_true(count_slots(KIND_WRITE, 28'h300, start) == 1, "no WRITE after the merge");
    expect_true(first_slot(KIND_READ, 28'h300, start) < first_slot(KIND_WRITE, 28'h300, start),
                "WRITE ahead of the old-line READ");
    send_read(28'h300);
    wait_quiet("partial write read back");

    // merges into a READY entry while the scheduler is blocked
    $display("- writes merging into a READY entry");
    start = cycle;
    hold_sequencers = 1'b1;
    send_read(28'h480);
    wait_cycles(30);
    send_write(28'h400, random_line(), '1);
    send_write(28'h400, random_line(), '1);
    send_write(28'h400, random_line(), 64'hFFFF_0000_0000_FFFF);
    wait_cycles(60);
    hold_sequencers = 1'b0;
    wait_quiet("merge into ready");
    expect_true(count_slots(KIND_WRITE, 28'h400, start) == 1,
                $sformatf("%0d WRITE slots for three merged writes", count_slots(KIND_WRITE, 28'h400, start)));
    expect_true(count_slots(KIND_READ, 28'h400, start) == 0, "merged writes read the old line");
    send_read(28'h400);
    wait_quiet("merge read back");

    // a read of an open entry waits at the port until the write has issued
    $display("- read of an open entry waits in the read queue");
    start = cycle;
    hold_sequencers = 1'b1;
    send_read(28'h580);
    wait_cycles(30);
    send_write(28'h500, random_line(), '1);
    send_read(28'h500);
    send_read(28'h501);
    send_read(28'h502);
    wait_cycles(60);
    expect_true(request_queue.size() == 0, "port stalled behind a read of an open entry");
    hold_sequencers = 1'b0;
    wait_quiet("open entry read");
    expect_true(first_slot(KIND_READ, 28'h500, start) > first_slot(KIND_WRITE, 28'h500, start), "READ slot ahead of WRITE");
    expect_true(first_slot(KIND_READ, 28'h501, start) > first_slot(KIND_READ, 28'h500, start),
                "later read looked up ahead of the held read");
    expect_true(first_slot(KIND_READ, 28'h502, start) > first_slot(KIND_READ, 28'h501, start), "reads out of order");

    // a read marks a queued entry, so a later write of the line opens a new one
    $display("- write after a read of a queued entry");
    start = cycle;
    hold_sequencers = 1'b1;
    send_read(28'h680);
    wait_cycles(30);
    send_write(28'h700, random_line(), '1);
    wait_cycles(20);
    send_read(28'h700);
    send_write(28'h700, random_line(), '1);
    wait_cycles(40);
    hold_sequencers = 1'b0;
    wait_quiet("write after read of queued entry");
    expect_true(count_slots(KIND_WRITE, 28'h700, start) == 2,
                $sformatf("%0d WRITE slots for writes around a read", count_slots(KIND_WRITE, 28'h700, start)));
    send_read(28'h700);
    wait_quiet("queued entry read back");

    // a write right behind a read of the same line issues behind it, and its check word waits
    $display("- write behind a read of the same line");
    start = cycle;
    send_read(28'h600);
    send_write(28'h600, random_line(), '1);
    send_read(28'h600);
    wait_quiet("read then write");
    expect_true(first_slot(KIND_READ, 28'h600, start) < first_slot(KIND_WRITE, 28'h600, start), "WRITE ahead of READ");

    // two WRITEs of one line whose check words both wait for an older READ, and leave together
    $display("- two writes behind a read of the same line");
    start = cycle;
    send_read(28'h640);
    send_write(28'h640, random_line(), '1);
    while (count_slots(KIND_WRITE, 28'h640, start) == 0) begin
      wait_cycles(1);
    end
    send_write(28'h640, random_line(), '1);
    send_read(28'h640);
    wait_quiet("two writes behind a read");
    expect_true(count_slots(KIND_WRITE, 28'h640, start) == 2,
                $sformatf("%0d WRITE slots for two writes around an issue", count_slots(KIND_WRITE, 28'h640, start)));
    send_read(28'h640);
    wait_quiet("two writes read back");

    // eviction: five dirty check lines in one set
    $display("- eviction with dirty words");
    start = cycle;
    wb_before = slot_count[KIND_WB];
    wb_masks[0].delete();
    wb_masks[1].delete();
    for (int k = 1; k <= 5; k++) begin
      send_write({20'(k), 6'd7, 2'd0}, random_line(), '1);
      send_write({20'(k), 6'd7, 2'd2}, random_line(), '1);
    end
    wait_quiet("eviction");
    expect_true(slot_count[KIND_WB] - wb_before == 1, $sformatf("%0d WB slots for one eviction",
                slot_count[KIND_WB] - wb_before));
    expect_true(wb_masks[0].size() == 1 && wb_masks[0][0] == 2'b00, "channel A of the WB masked a dirty word");
    expect_true(wb_masks[1].size() == 1 && wb_masks[1][0] == 2'b11, "channel B of the WB did not mask clean words");
    for (int k = 1; k <= 5; k++) begin
      for (int w = 0; w < 4; w++) begin
        send_read({20'(k), 6'd7, 2'(w)});
      end
    end
    wait_quiet("eviction read back");

    // read stream through new check lines, each evicting a dirty one
    $display("- read stream evicting dirty lines");
    for (int k = 0; k < 256; k++) begin
      send_write(28'h1_0000 + 28'(4 * k), random_line(), '1);
    end
    wait_quiet("dirty lines");
    wb_before = slot_count[KIND_WB];
    start = cycle;
    for (int k = 0; k < 1024; k++) begin
      send_read(28'h2_0000 + 28'(k));
    end
    wait_quiet("evicting reads");
    stream_slots = 0;
    stream_late = 0;
    stream_first = -1;
    stream_last = 0;
    foreach (slots[i]) begin
      if (slots[i].offered >= start) begin
        stream_slots++;
        if (stream_slots == 16) begin
          stream_first = slots[i].offered;
        end
        if (stream_slots > 16) begin
          stream_last = slots[i].offered;
          if (slots[i].kind == KIND_WB && slots[i].offered - slots[i-1].offered > 2) begin
            stream_late++;
          end
        end
      end
    end
    $display("- %0d slots with %0d WB, %0.3f cycles a slot after the first 16, %0d WB slots late", stream_slots,
             slot_count[KIND_WB] - wb_before, real'(stream_last - stream_first) / (stream_slots - 16), stream_late);
    expect_true(slot_count[KIND_WB] - wb_before >= 192, "read stream evicted too few dirty lines");
    expect_true(stream_late == 0, $sformatf("%0d WB slots offered later than two cycles after the previous slot",
                stream_late));

    // write, read and write of one line back to back: the read waits for the entry, the second write for the read
    $display("- write, read and write of one line back to back");
    start = cycle;
    hold_sequencers = 1'b1;
    send_read(28'h6c0);
    wait_cycles(30);
    send_write(28'h740, random_line(), '1);
    send_read(28'h740);
    send_write(28'h740, random_line(), '1);
    wait_cycles(40);
    hold_sequencers = 1'b0;
    wait_quiet("write, read and write back to back");
    expect_true(count_slots(KIND_WRITE, 28'h740, start) == 2,
                $sformatf("%0d WRITE slots for a read between two writes", count_slots(KIND_WRITE, 28'h740, start)));
    send_read(28'h740);
    wait_quiet("write, read and write read back");

    // a read held for its line's entry while the count of write lookups in a row is full, with the sequencers
    // ready and then with the scheduler queue full, so that the read stays held across many decisions
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        $display("- read held while the write count is full, sequencers ready");
      end else begin
        $display("- read held while the write count is full, scheduler queue full");
      end
      start = cycle;
      held_takes_before = held_full_takes;
      held_cycles_before = held_full_cycles;
      hold_sequencers = pass == 1;
      for (int k = 0; k < 24; k++) begin
        send_write(28'h9000 + 28'(256 * pass + 4 * k), random_line(), '1);
        if (k == (pass == 0 ? 7 : 19)) begin
          line = 28'h9000 + 28'(256 * pass + 4 * k);
          send_read(line);
        end
      end
      if (pass == 1) begin
        wait_cycles(80);
        expect_true(held_full_cycles - held_cycles_before >= 20,
                    $sformatf("read held with the write count full for %0d cycles", held_full_cycles - held_cycles_before));
        hold_sequencers = 1'b0;
      end
      wait_quiet("read held with the write count full");
      $display("- held %0d cycles with the write count full, %0d write lookups meanwhile",
               held_full_cycles - held_cycles_before, held_full_takes - held_takes_before);
      expect_true(held_full_takes - held_takes_before >= 1,
                  "no write looked up while a read was held with the write count full");
      expect_true(first_slot(KIND_READ, line, start) > first_slot(KIND_WRITE, line, start),
                  "held read looked up ahead of its entry's WRITE");
      expect_true(count_slots(KIND_WRITE, line, start) == 1 && count_slots(KIND_READ, line, start) == 1,
                  "held read or its WRITE missing");
    end
    expect_true(held_full_sitouts == 0, $sformatf("writes sat out %0d decisions for a held read", held_full_sitouts));

    // later writes merge into entries that wait for their old line, at every distance from the old-line merge
    $display("- merges around the old-line merge");
    start = cycle;
    beat_gap = 30;
    for (int offset = 0; offset < 4; offset++) begin
      for (int distance = 0; distance < 48; distance++) begin
        wait_cycles(offset);
        send_write(28'h7100 + 28'(48 * offset + distance), random_line(), 64'h0000_0000_FFFF_0F0F);
        wait_cycles(distance);
        send_write(28'h7100 + 28'(48 * offset + distance), random_line(), 64'hF0F0_F0F0_F0F0_F0F0);
        wait_quiet("merge around old line");
      end
    end
    beat_gap = 0;
    for (int index = 0; index < 192; index++) begin
      send_read(28'h7100 + 28'(index));
    end
    wait_quiet("merges read back");
    expect_true(count_slots(KIND_WRITE, 28'h7100, start) == 1, "merged writes of line 7100 gave more than one WRITE");

    // poisoned merge
    $display("- partial write onto an uncorrectable line");
    line = 28'h700;
    data = dram_line(line);
    data[7:0] = ~data[7:0];
    dram[0][line] = channel_half(data, 0);
    dram[1][line] = channel_half(data, 1);
    ref_line[line] = data;
    ref_uncorr[line] = 2'b01;
    poison_events = 0;
    send_write(line, random_line(), 64'h0000_0000_FFFF_0000);
    wait_quiet("poison");
    expect_true(poison_events == 1 && poison_last == line, "no poison event for the poisoned write");
    send_read(line);
    wait_quiet("poison read back");

    // mixed traffic with independent ready stalls on the two sequencers
    $display("- random traffic with independent sequencer stalls");
    ready_mode_a = 1;
    ready_mode_b = 2;
    return_gap = 30;
    request_gap = 20;
    beat_gap = 20;
    if (!$value$plusargs("requests=%d", random_requests)) begin
      random_requests = 600;
    end
    for (int n = 0; n < random_requests; n++) begin
      line = {18'(0), 2'($urandom_range(0, 3)), 6'($urandom_range(0, 3)), 2'($urandom_range(0, 3))};
      line[27:12] = 16'($urandom_range(0, 2));
      case ($urandom_range(0, 2))
        0: send_read(line);
        1: send_write(line, random_line(), '1);
        default: begin
          strobes = {$urandom, $urandom};
          send_write(line, random_line(), strobes);
        end
      endcase
      if (n % 50 == 49) begin
        while (request_queue.size() > 8) begin
          @(posedge clk);
        end
      end
    end
    wait_quiet("random traffic");
    ready_mode_a = 0;
    ready_mode_b = 0;
    return_gap = 0;
    request_gap = 0;
    beat_gap = 0;

    // flush in the middle of writes: every dirty check word reaches DRAM
    $display("- flush during traffic");
    // dirty a line of the last set, so the walk ends right after its write-back
    send_write(28'h30FC, random_line(), '1);
    for (int k = 0; k < 16; k++) begin
      send_write(28'h3000 + 28'(k * 5), random_line(), (k % 3 == 0) ? 64'h0F0F_0000_FFFF_00F0 : '1);
      send_read(28'h3100 + 28'(k));
    end
    wait_cycles(12);
    start = cycle;
    wb_before = slot_count[KIND_WB];
    @(negedge clk);
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
    request_gap = 100;
    // keep channel B mostly not ready, so the last write-back waits for it
    ready_mode_b = 2;
    ready_low_seen = 1'b1;
    while (!ev_flush_done) begin
      @(posedge clk);
      if (core_req_ready) begin
        ready_low_seen = 1'b0;
      end
      if (cycle - start > 5000) begin
        break;
      end
    end
    expect_true(ev_flush_done, "flush did not finish");
    expect_true(ready_low_seen, "core port accepted a request during the flush");
    expect_true(u_issue.u_cache_state.line_dirty == '0, "dirty lines left after the flush");
    $display("- flush wrote back %0d lines in %0d cycles", slot_count[KIND_WB] - wb_before, cycle - start);
    flush_quiet = 1'b1;
    wait_cycles(WRITE_LAT + 10);
    check_dram_consistent("flush");
    flush_quiet = 1'b0;
    ready_mode_b = 0;
    request_gap = 0;
    wait_quiet("after flush");

    // reset in the middle of traffic, then a request in the first cycle after it
    $display("- reset during traffic");
    for (int k = 0; k < 24; k++) begin
      send_write(28'h5000 + 28'(k), random_line(), (k % 2 == 0) ? 64'h00FF_FF00_0000_FFFF : '1);
      send_read(28'h5100 + 28'(k));
    end
    wait_cycles(40);
    @(negedge clk);
    rst = 1'b1;
    drained = 1'b0;
    #1;
    expect_true(!core_req_ready && !core_wr_ready && !seq_a_valid && !seq_b_valid && !core_wack_valid,
                "a handshake stayed open in the first reset cycle");
    request_queue.delete();
    beat_queue.delete();
    expect_reads.delete();
    expect_ack.delete();
    merge_queue.delete();
    outstanding.delete();
    check_word_writes.delete();
    check_word_slots.delete();
    credit_debt = 0;
    ref_line.delete();
    ref_uncorr.delete();
    wait_cycles(4);
    // write commands that lost their data are dropped; reads in flight still return and are discarded
    data_wait[0].delete();
    data_wait[1].delete();
    write_cycle = '{0, 0};
    for (int c = 0; c < 2; c++) begin
      for (int i = commands[c].size() - 1; i >= 0; i--) begin
        if (commands[c][i].write && !commands[c][i].has_data) begin
          commands[c].delete(i);
        end
      end
    end
    @(negedge clk);
    rst = 1'b0;
    send_read(28'h6000);
    send_write(28'h6001, random_line(), 64'hFFFF_0000_FFFF_0000);
    send_read(28'h6001);
    wait_cycles(READ_LAT + 8);
    expect_true(request_queue.size() == 3, "core port opened before the drain");
    read_data[0].delete();
    read_data[1].delete();
    drained = 1'b1;
    wait_quiet("after reset");
    expect_true(last_accept_cycle[28'h6000] > start, "first request after the reset not served");

    // Sequence A: the buffer crosses half full while a read waits behind old-line reads. A read then an old-line
    // read take the rotation, a write follows, and the priority starts with the write count at 1.
    $display("- turn sequence A: priority starts during the rotation");
    turn_start(2, 2, 12);
    turn_next();
    turn_next();
    turn_next();
    turn_priority = 1'b1;
    while (turn_reads > 0 && turn_order.len() < 16) begin
      turn_next();
    end
    $display("- decisions %s, the read waited at most %0d", turn_order, turn_read_most);
    expect_true(turn_order.substr(0, 2) == "ROW", $sformatf("sequence A began %s, not ROW", turn_order));
    expect_true(turn_reads == 0, "sequence A: the second read was never looked up");

    // Sequence B: the priority holds, a read stream waits and a write becomes ready after every decision that is
    // not a write, so no run of writes ever fills. The old-line read must still get its turn.
    $display("- turn sequence B: reads and ready writes alternate under the priority");
    turn_start(24, 1, 1);
    turn_priority = 1'b1;
    while (turn_olds > 0 && turn_order.len() < 24) begin
      turn_next();
      if (turn_order[turn_order.len() - 1] != "W") begin
        turn_readies = 1;
      end
    end
    $display("- decisions %s, the old-line read waited at most %0d", turn_order, turn_old_most);
    expect_true(turn_olds == 0, "sequence B: the old-line read was never looked up");
    $display("- lookup waits: read at most %0d, old-line read at most %0d decisions", read_most, old_most);

    $display("- %0d lookup retries, %0d writes merged into ready entries, at most %0d entries open", retries,
             ready_merges, most_entries);
    $display("- %0d reads held on an open entry, %0d WRITEs behind an older READ of their line", read_holds,
             held_writes);
    $display("- %0d merged beats written in the cycle of an old-line mask read", mask_bypasses);
    $display("- port stall cycles: %0d write on an open entry, %0d write behind older read", write_stalls,
             order_stalls);
    $display("- %0d reads and %0d acks checked, slots: %0d READ, %0d WRITE, %0d FILL, %0d WB", reads_checked,
             acks_checked, slot_count[KIND_READ], slot_count[KIND_WRITE], slot_count[KIND_FILL], slot_count[KIND_WB]);
    if (errors == 0) begin
      $display("PASS tb_issue");
    end else begin
      $display("FAIL tb_issue: %0d errors", errors);
    end
    $finish;
  end

endmodule
