// Issue side of the ECC engine

module ibecc_issue
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  // core request, write data, write acknowledge
  input  logic core_req_valid,
  output logic core_req_ready,
  input  logic [27:0] core_req_addr,
  input  logic [7:0] core_req_id,
  input  logic core_req_write,
  input  logic core_wr_valid,
  output logic core_wr_ready,
  input  logic [255:0] core_wr_data,
  input  logic [31:0] core_wr_strb,
  output logic core_wack_valid,
  input  logic core_wack_ready,
  output logic [7:0] core_wack_id,
  output logic [1:0] core_wack_status,
  // sequencer commands
  output logic seq_a_valid,
  input  logic seq_a_ready,
  output logic seq_a_write,
  output logic seq_a_mask,
  output logic [27:0] seq_a_addr,
  output logic seq_b_valid,
  input  logic seq_b_ready,
  output logic seq_b_write,
  output logic seq_b_mask,
  output logic [27:0] seq_b_addr,
  // configuration and status
  input  logic cfg_enable,
  input  logic [27:0] cfg_chk_base,
  input  logic flush_start,
  output logic flush_busy,
  output logic ev_flush_done,
  output logic ev_poison,
  output logic [27:0] ev_poison_addr,
  input  logic drained,
  input  logic lane_ready_a,
  input  logic lane_ready_b,
  // write-data queues
  output logic wq_push_valid,
  output logic [255:0] wq_a_push_data,
  output logic [1:0] wq_a_push_mask,
  output logic [255:0] wq_b_push_data,
  output logic [1:0] wq_b_push_mask,
  input  logic [3:0] wq_a_free,
  input  logic [3:0] wq_b_free,
  // tracker head
  output logic trk_valid,
  output logic trk_held,
  output logic trk_fill,
  output logic [27:0] trk_line_addr,
  output logic [5:0] trk_set,
  output logic [1:0] trk_way,
  output logic [1:0] trk_word,
  output logic trk_merge,
  output logic [5:0] trk_entry,
  output logic [7:0] trk_id,
  input  logic trk_pop,
  // return-buffer credits
  input  logic rb_credit_return,
  // check-word read
  input  logic cw_rd_req,
  input  logic [5:0] cw_rd_set,
  input  logic [1:0] cw_rd_way,
  input  logic [1:0] cw_rd_word,
  output logic [127:0] cw_rd_data,
  // fill write
  input  logic fill_wr_valid,
  input  logic fill_wr_half,
  input  logic [5:0] fill_wr_set,
  input  logic [1:0] fill_wr_way,
  input  logic [255:0] fill_wr_data,
  // old-line delivery
  input  logic merge_valid,
  output logic merge_ready,
  input  logic merge_beat,
  input  logic [5:0] merge_entry,
  input  logic [255:0] merge_data,
  input  logic merge_uncorrectable,
  input  logic test_mode
);

  localparam int TRACKER_DEPTH = 32;
  localparam int OP_SLOTS = 4;

  // start-up and port gating
  logic started_q;
  logic port_stall;
  logic port_enable;

  // write-merge buffer to lookup
  logic read_valid;
  logic [27:0] read_line;
  logic [7:0] read_id;
  logic read_take;
  logic read_commit;
  logic old_valid;
  logic [5:0] old_entry;
  logic old_take;
  logic old_commit;
  logic ready_valid;
  logic [5:0] ready_entry;
  logic ready_take;
  logic ready_commit;
  logic source_rewind;
  logic [5:0] cam_entry;
  logic [27:0] cam_line;
  logic write_priority;
  logic [WMB_ENTRIES-1:0] entry_busy;
  logic [WMB_ENTRIES-1:0] entry_poison;
  logic row_read_enable;
  logic [6:0] row_read_address;
  logic [255:0] row_read_data;
  logic drain_idle;

  // walker
  logic walk_valid;
  logic [7:0] walk_line;
  logic walk_take;
  logic walk_commit;

  // lookup to cache state and scheduler
  logic lookup_idle;
  logic [CACHE_SETS-1:0] state_select;
  logic [CACHE_WAYS-1:0] state_allocated;
  logic [CACHE_WAYS-1:0][3:0] state_valid;
  logic [CACHE_WAYS-1:0][3:0] state_dirty;
  logic [CACHE_WAYS-1:0] state_fill;
  logic [2:0] state_plru;
  logic update_valid;
  logic [5:0] update_set;
  logic [1:0] update_way;
  logic update_allocate;
  logic update_fill;
  logic update_clear_dirty;
  logic update_touch;
  logic [1:0] fill_skip;
  logic [CACHE_SETS*CACHE_WAYS-1:0] line_dirty;
  logic push_valid;
  logic push_wb;
  logic [21:0] push_wb_tag;
  logic [3:0] push_wb_dirty;
  logic push_fill;
  logic push_main;
  logic push_write;
  logic [21:0] push_tag;
  logic [5:0] push_set;
  logic [1:0] push_way;
  logic [27:0] push_line;
  logic push_merge;
  logic [5:0] push_entry;
  logic [7:0] push_id;

  // scheduler
  logic [4:0] queue_count;
  logic queue_empty;
  logic [SCHED_DEPTH-1:0] queue_pin_valid;
  logic [SCHED_DEPTH-1:0][7:0] queue_pin_line;
  logic tracker_room;
  logic [27:0] order_line;
  logic [$clog2(TRACKER_DEPTH):0] reads_ahead;
  logic op_room;
  logic wb_fetch_request;
  logic [7:0] wb_fetch_line;
  logic [3:0] wb_fetch_dirty;
  logic wb_fetch_take;
  logic wb_fetch_done;
  logic issue_read;
  logic issue_fill;
  logic issue_write;
  logic issue_wb;
  logic [27:0] issue_line;
  logic [5:0] issue_set;
  logic [1:0] issue_way;
  logic [1:0] issue_word;
  logic issue_merge;
  logic [5:0] issue_entry;
  logic [7:0] issue_id;
  logic [3:0] issue_dirty;
  logic [TRACKER_DEPTH-1:0] tracker_pin_valid;
  logic [TRACKER_DEPTH-1:0][7:0] tracker_pin_line;

  // encode path and cache data
  logic [OP_SLOTS-1:0] op_valid;
  logic [OP_SLOTS-1:0][9:0] op_line;
  logic [OP_SLOTS-1:0] read_wait;
  logic op_write_valid;
  logic [1:0] op_write_word;
  logic [7:0] op_write_row;
  logic [127:0] op_write_data;
  logic op_write_grant;
  logic [3:0] wb_read_valid;
  logic [7:0] wb_read_row;
  logic op_ready;
  logic [3:0] wb_read_grant;
  logic [3:0][127:0] word_read_data;
  logic writes_idle;

  // Issue nothing before the start-up drain, both lanes and the first enable. Later disables only close the port,
  // so accepted work and a flush still complete.
  always_ff @(posedge clk) begin
    if (rst) begin
      started_q <= 1'b0;
    end else if (drained & lane_ready_a & lane_ready_b & cfg_enable) begin
      started_q <= 1'b1;
    end
  end

  assign port_enable = cfg_enable & drained & ~port_stall;

  ibecc_wmb u_wmb (
    .clk(clk),
    .rst(rst),
    .port_enable(port_enable),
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
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_beat(merge_beat),
    .merge_entry(merge_entry),
    .merge_data(merge_data),
    .merge_uncorrectable(merge_uncorrectable),
    .read_valid(read_valid),
    .read_line(read_line),
    .read_id(read_id),
    .read_take(read_take),
    .read_commit(read_commit),
    .old_valid(old_valid),
    .old_entry(old_entry),
    .old_take(old_take),
    .old_commit(old_commit),
    .ready_valid(ready_valid),
    .ready_entry(ready_entry),
    .ready_take(ready_take),
    .ready_commit(ready_commit),
    .source_rewind(source_rewind),
    .cam_entry(cam_entry),
    .cam_line(cam_line),
    .write_priority(write_priority),
    .entry_busy(entry_busy),
    .entry_poison(entry_poison),
    .issue_write(issue_write),
    .issue_entry(issue_entry),
    .queued_valid(ready_commit),
    .queued_entry(push_entry),
    .row_read_enable(row_read_enable),
    .row_read_address(row_read_address),
    .row_read_data(row_read_data),
    .drain_idle(drain_idle),
    .test_en(test_mode)
  );

  ibecc_lookup #(
    .TRACKER_DEPTH(TRACKER_DEPTH),
    .OP_SLOTS(OP_SLOTS)
  ) u_lookup (
    .clk(clk),
    .rst(rst),
    .cfg_chk_base(cfg_chk_base),
    .read_valid(read_valid),
    .read_line(read_line),
    .read_id(read_id),
    .read_take(read_take),
    .read_commit(read_commit),
    .old_valid(old_valid),
    .old_entry(old_entry),
    .old_take(old_take),
    .old_commit(old_commit),
    .ready_valid(ready_valid),
    .ready_entry(ready_entry),
    .ready_take(ready_take),
    .ready_commit(ready_commit),
    .source_rewind(source_rewind),
    .cam_entry(cam_entry),
    .cam_line(cam_line),
    .write_priority(write_priority),
    .walk_valid(walk_valid),
    .walk_line(walk_line),
    .walk_take(walk_take),
    .walk_commit(walk_commit),
    .queue_count(queue_count),
    .queue_pin_valid(queue_pin_valid),
    .queue_pin_line(queue_pin_line),
    .tracker_pin_valid(tracker_pin_valid),
    .tracker_pin_line(tracker_pin_line),
    .op_pin_valid(op_valid),
    .op_pin_line(op_line),
    .lookup_idle(lookup_idle),
    .state_select(state_select),
    .state_allocated(state_allocated),
    .state_valid(state_valid),
    .state_dirty(state_dirty),
    .state_fill(state_fill),
    .state_plru(state_plru),
    .update_valid(update_valid),
    .update_set(update_set),
    .update_way(update_way),
    .update_allocate(update_allocate),
    .update_fill(update_fill),
    .update_clear_dirty(update_clear_dirty),
    .update_touch(update_touch),
    .push_valid(push_valid),
    .push_wb(push_wb),
    .push_wb_tag(push_wb_tag),
    .push_wb_dirty(push_wb_dirty),
    .push_fill(push_fill),
    .push_main(push_main),
    .push_write(push_write),
    .push_tag(push_tag),
    .push_set(push_set),
    .push_way(push_way),
    .push_line(push_line),
    .push_merge(push_merge),
    .push_entry(push_entry),
    .push_id(push_id)
  );

  ibecc_cache_state u_cache_state (
    .clk(clk),
    .rst(rst),
    .lookup_select(state_select),
    .lookup_allocated(state_allocated),
    .lookup_valid(state_valid),
    .lookup_dirty(state_dirty),
    .lookup_fill(state_fill),
    .lookup_plru(state_plru),
    .update_valid(update_valid),
    .update_set(update_set),
    .update_way(update_way),
    .update_allocate(update_allocate),
    .update_fill(update_fill),
    .update_clear_dirty(update_clear_dirty),
    .update_touch(update_touch),
    .issue_valid(issue_write),
    .issue_line({issue_set, issue_way}),
    .issue_word(issue_word),
    .op_valid(op_write_grant),
    .op_line(op_write_row),
    .op_word(op_write_word),
    .fill_valid(fill_wr_valid),
    .fill_half(fill_wr_half),
    .fill_set(fill_wr_set),
    .fill_way(fill_wr_way),
    .fill_skip(fill_skip),
    .line_dirty(line_dirty)
  );

  ibecc_sched u_sched (
    .clk(clk),
    .rst(rst),
    .started(started_q),
    .push_valid(push_valid),
    .push_wb(push_wb),
    .push_wb_tag(push_wb_tag),
    .push_wb_dirty(push_wb_dirty),
    .push_fill(push_fill),
    .push_main(push_main),
    .push_write(push_write),
    .push_tag(push_tag),
    .push_set(push_set),
    .push_way(push_way),
    .push_line(push_line),
    .push_merge(push_merge),
    .push_entry(push_entry),
    .push_id(push_id),
    .queue_count(queue_count),
    .queue_empty(queue_empty),
    .pin_valid(queue_pin_valid),
    .pin_line(queue_pin_line),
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
    .rb_credit_return(rb_credit_return),
    .tracker_room(tracker_room),
    .order_line(order_line),
    .wq_a_free(wq_a_free),
    .wq_b_free(wq_b_free),
    .wq_push(wq_push_valid),
    .op_room(op_room),
    .entry_busy(entry_busy),
    .wb_fetch_request(wb_fetch_request),
    .wb_fetch_line(wb_fetch_line),
    .wb_fetch_dirty(wb_fetch_dirty),
    .wb_fetch_take(wb_fetch_take),
    .wb_fetch_done(wb_fetch_done),
    .issue_read(issue_read),
    .issue_fill(issue_fill),
    .issue_write(issue_write),
    .issue_wb(issue_wb),
    .issue_line(issue_line),
    .issue_set(issue_set),
    .issue_way(issue_way),
    .issue_word(issue_word),
    .issue_merge(issue_merge),
    .issue_entry(issue_entry),
    .issue_id(issue_id),
    .issue_dirty(issue_dirty),
    .test_en(test_mode)
  );

  // A READ issued behind a WRITE of the same check word waits at the tracker head until that word is written.
  always_comb begin
    for (int i = 0; i < OP_SLOTS; i++) begin
      read_wait[i] = op_valid[i] & (op_line[i] == {issue_set, issue_way, issue_word});
    end
  end

  ibecc_tracker #(
    .DEPTH(TRACKER_DEPTH),
    .OP_SLOTS(OP_SLOTS)
  ) u_tracker (
    .clk(clk),
    .rst(rst),
    .push_valid(issue_read | issue_fill),
    .push_fill(issue_fill),
    .push_line(issue_line),
    .push_set(issue_set),
    .push_way(issue_way),
    .push_word(issue_word),
    .push_merge(issue_merge),
    .push_entry(issue_entry),
    .push_id(issue_id),
    .push_wait(read_wait),
    .room(tracker_room),
    .trk_valid(trk_valid),
    .trk_held(trk_held),
    .trk_fill(trk_fill),
    .trk_line_addr(trk_line_addr),
    .trk_set(trk_set),
    .trk_way(trk_way),
    .trk_word(trk_word),
    .trk_merge(trk_merge),
    .trk_entry(trk_entry),
    .trk_id(trk_id),
    .trk_pop(trk_pop),
    .op_valid(op_valid),
    .write_line(order_line),
    .reads_ahead(reads_ahead),
    .pin_valid(tracker_pin_valid),
    .pin_line(tracker_pin_line),
    .test_en(test_mode)
  );

  ibecc_encode_path #(
    .OP_SLOTS(OP_SLOTS),
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_encode_path (
    .clk(clk),
    .rst(rst),
    .issue_write(issue_write),
    .issue_wb(issue_wb),
    .issue_entry(issue_entry),
    .issue_set(issue_set),
    .issue_way(issue_way),
    .issue_word(issue_word),
    .issue_line(issue_line),
    .issue_poison(entry_poison[issue_entry]),
    .issue_dirty(issue_dirty),
    .op_room(op_room),
    .row_read_enable(row_read_enable),
    .row_read_address(row_read_address),
    .row_read_data(row_read_data),
    .op_write_valid(op_write_valid),
    .op_write_word(op_write_word),
    .op_write_row(op_write_row),
    .op_write_data(op_write_data),
    .op_write_grant(op_write_grant),
    .wb_fetch_request(wb_fetch_request),
    .wb_fetch_line(wb_fetch_line),
    .wb_fetch_dirty(wb_fetch_dirty),
    .wb_fetch_take(wb_fetch_take),
    .wb_fetch_done(wb_fetch_done),
    .wb_read_valid(wb_read_valid),
    .wb_read_row(wb_read_row),
    .op_ready(op_ready),
    .wb_read_grant(wb_read_grant),
    .word_read_data(word_read_data),
    .wq_push_valid(wq_push_valid),
    .wq_a_push_data(wq_a_push_data),
    .wq_a_push_mask(wq_a_push_mask),
    .wq_b_push_data(wq_b_push_data),
    .wq_b_push_mask(wq_b_push_mask),
    .reads_ahead(reads_ahead),
    .record_pop(trk_pop),
    .op_valid(op_valid),
    .op_line(op_line),
    .writes_idle(writes_idle),
    .ev_poison(ev_poison),
    .ev_poison_addr(ev_poison_addr),
    .test_en(test_mode)
  );

  ibecc_cache_data u_cache_data (
    .clk(clk),
    .rst(rst),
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
    .fill_skip(fill_skip),
    .op_write_valid(op_write_valid),
    .op_write_word(op_write_word),
    .op_write_row(op_write_row),
    .op_write_data(op_write_data),
    .op_write_grant(op_write_grant),
    .wb_read_valid(wb_read_valid),
    .wb_read_row(wb_read_row),
    .op_ready(op_ready),
    .wb_read_grant(wb_read_grant),
    .word_read_data(word_read_data)
  );

  ibecc_flush u_flush (
    .clk(clk),
    .rst(rst),
    .flush_start(flush_start),
    .drain_idle(drain_idle),
    .writes_idle(writes_idle),
    .queue_empty(queue_empty),
    .lookup_idle(lookup_idle),
    .slot_idle(~seq_a_valid & ~seq_b_valid),
    .line_dirty(line_dirty),
    .walk_valid(walk_valid),
    .walk_line(walk_line),
    .walk_take(walk_take),
    .walk_commit(walk_commit),
    .walk_rewind(source_rewind),
    .port_stall(port_stall),
    .flush_busy(flush_busy),
    .ev_flush_done(ev_flush_done)
  );

endmodule
