// Lookup and flush walker against the lookup's mutant

module lookup_miter
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [27:0] cfg_chk_base,
  input  logic read_valid,
  input  logic [27:0] read_line,
  input  logic [7:0] read_id,
  input  logic old_valid,
  input  logic [5:0] old_entry,
  input  logic ready_valid,
  input  logic [5:0] ready_entry,
  input  logic [27:0] cam_line,
  input  logic write_priority,
  input  logic [4:0] queue_count,
  input  logic [SCHED_DEPTH-1:0] queue_pin_valid,
  input  logic [SCHED_DEPTH-1:0][7:0] queue_pin_line,
  input  logic [31:0] tracker_pin_valid,
  input  logic [31:0][7:0] tracker_pin_line,
  input  logic [3:0] op_pin_valid,
  input  logic [3:0][9:0] op_pin_line,
  input  logic [CACHE_WAYS-1:0] state_allocated,
  input  logic [CACHE_WAYS-1:0][3:0] state_valid,
  input  logic [CACHE_WAYS-1:0][3:0] state_dirty,
  input  logic [CACHE_WAYS-1:0] state_fill,
  input  logic [2:0] state_plru,
  input  logic flush_start,
  input  logic drain_idle,
  input  logic writes_idle,
  input  logic queue_empty,
  input  logic slot_idle,
  input  logic [CACHE_SETS*CACHE_WAYS-1:0] line_dirty
);

  // outputs of one lookup and walker pair, gold first
  typedef struct packed {
    logic read_take;
    logic read_commit;
    logic old_take;
    logic old_commit;
    logic ready_take;
    logic ready_commit;
    logic source_rewind;
    logic [5:0] cam_entry;
    logic walk_take;
    logic walk_commit;
    logic [CACHE_SETS-1:0] state_select;
    logic update_valid;
    logic [5:0] update_set;
    logic [1:0] update_way;
    logic update_allocate;
    logic update_fill;
    logic update_clear_dirty;
    logic update_touch;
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
    logic walk_valid;
    logic [7:0] walk_line;
    logic port_stall;
    logic flush_busy;
    logic ev_flush_done;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;
  logic gold_idle;
  logic mutant_idle;

  ibecc_lookup #(
    .TRACKER_DEPTH(32),
    .OP_SLOTS(4)
  ) u_gold (
    .clk, .rst, .cfg_chk_base, .read_valid, .read_line, .read_id, .old_valid, .old_entry, .ready_valid,
    .ready_entry, .cam_line, .write_priority, .queue_count, .queue_pin_valid, .queue_pin_line, .tracker_pin_valid,
    .tracker_pin_line, .op_pin_valid, .op_pin_line, .state_allocated, .state_valid, .state_dirty, .state_fill,
    .state_plru,
    .walk_valid(gold.walk_valid), .walk_line(gold.walk_line), .lookup_idle(gold_idle),
    .read_take(gold.read_take), .read_commit(gold.read_commit), .old_take(gold.old_take),
    .old_commit(gold.old_commit), .ready_take(gold.ready_take), .ready_commit(gold.ready_commit),
    .source_rewind(gold.source_rewind), .cam_entry(gold.cam_entry), .walk_take(gold.walk_take),
    .walk_commit(gold.walk_commit), .state_select(gold.state_select), .update_valid(gold.update_valid),
    .update_set(gold.update_set), .update_way(gold.update_way), .update_allocate(gold.update_allocate),
    .update_fill(gold.update_fill), .update_clear_dirty(gold.update_clear_dirty),
    .update_touch(gold.update_touch), .push_valid(gold.push_valid), .push_wb(gold.push_wb),
    .push_wb_tag(gold.push_wb_tag), .push_wb_dirty(gold.push_wb_dirty), .push_fill(gold.push_fill),
    .push_main(gold.push_main), .push_write(gold.push_write), .push_tag(gold.push_tag),
    .push_set(gold.push_set), .push_way(gold.push_way), .push_line(gold.push_line),
    .push_merge(gold.push_merge), .push_entry(gold.push_entry), .push_id(gold.push_id)
  );

  ibecc_flush u_gold_flush (
    .clk, .rst, .flush_start, .drain_idle, .writes_idle, .queue_empty, .slot_idle, .line_dirty,
    .lookup_idle(gold_idle), .walk_take(gold.walk_take), .walk_commit(gold.walk_commit),
    .walk_rewind(gold.source_rewind), .walk_valid(gold.walk_valid), .walk_line(gold.walk_line),
    .port_stall(gold.port_stall), .flush_busy(gold.flush_busy), .ev_flush_done(gold.ev_flush_done)
  );

  ibecc_lookup_mutant #(
    .TRACKER_DEPTH(32),
    .OP_SLOTS(4)
  ) u_mutant (
    .clk, .rst, .cfg_chk_base, .read_valid, .read_line, .read_id, .old_valid, .old_entry, .ready_valid,
    .ready_entry, .cam_line, .write_priority, .queue_count, .queue_pin_valid, .queue_pin_line, .tracker_pin_valid,
    .tracker_pin_line, .op_pin_valid, .op_pin_line, .state_allocated, .state_valid, .state_dirty, .state_fill,
    .state_plru,
    .walk_valid(mutant.walk_valid), .walk_line(mutant.walk_line), .lookup_idle(mutant_idle),
    .read_take(mutant.read_take), .read_commit(mutant.read_commit), .old_take(mutant.old_take),
    .old_commit(mutant.old_commit), .ready_take(mutant.ready_take), .ready_commit(mutant.ready_commit),
    .source_rewind(mutant.source_rewind), .cam_entry(mutant.cam_entry), .walk_take(mutant.walk_take),
    .walk_commit(mutant.walk_commit), .state_select(mutant.state_select), .update_valid(mutant.update_valid),
    .update_set(mutant.update_set), .update_way(mutant.update_way), .update_allocate(mutant.update_allocate),
    .update_fill(mutant.update_fill), .update_clear_dirty(mutant.update_clear_dirty),
    .update_touch(mutant.update_touch), .push_valid(mutant.push_valid), .push_wb(mutant.push_wb),
    .push_wb_tag(mutant.push_wb_tag), .push_wb_dirty(mutant.push_wb_dirty), .push_fill(mutant.push_fill),
    .push_main(mutant.push_main), .push_write(mutant.push_write), .push_tag(mutant.push_tag),
    .push_set(mutant.push_set), .push_way(mutant.push_way), .push_line(mutant.push_line),
    .push_merge(mutant.push_merge), .push_entry(mutant.push_entry), .push_id(mutant.push_id)
  );

  ibecc_flush u_mutant_flush (
    .clk, .rst, .flush_start, .drain_idle, .writes_idle, .queue_empty, .slot_idle, .line_dirty,
    .lookup_idle(mutant_idle), .walk_take(mutant.walk_take), .walk_commit(mutant.walk_commit),
    .walk_rewind(mutant.source_rewind), .walk_valid(mutant.walk_valid), .walk_line(mutant.walk_line),
    .port_stall(mutant.port_stall), .flush_busy(mutant.flush_busy), .ev_flush_done(mutant.ev_flush_done)
  );

  // start in reset
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (rst);
    end
  end

  // The write-merge buffer offers no lookup while the walker walks or finishes, because the walk starts only once
  // the buffer and the read queue are empty and the port stays closed until the flush ends. For the same reason no
  // lookup is in flight when the walk starts. The flush rules bench checks both on the whole design.
  localparam logic [1:0] FLUSH_DRAIN = 2'd1;
  localparam logic [1:0] FLUSH_WALK = 2'd2;
  localparam logic [1:0] FLUSH_FINISH = 2'd3;
  localparam logic [1:0] SOURCE_WALK = 2'd3;

  logic [3:0] gold_stages;

  assign gold_stages = {u_gold.select_valid_q, u_gold.tagread_valid_q, u_gold.compare_valid_q, u_gold.decide_valid_q};

  always_comb begin
    if (u_gold_flush.state_q == FLUSH_WALK || u_gold_flush.state_q == FLUSH_FINISH) begin
      assume (!read_valid && !old_valid && !ready_valid);
    end
    if (u_gold_flush.state_q == FLUSH_DRAIN && drain_idle && writes_idle) begin
      assume (gold_stages == '0 && !read_valid && !old_valid && !ready_valid);
    end
  end

  // Hold the walk to one lookup of its own in flight and none once it finishes; this makes the comparison inductive.
  always_comb begin
    if (u_gold_flush.state_q == FLUSH_FINISH || (u_gold_flush.state_q == FLUSH_WALK && !u_gold_flush.inflight_q)) begin
      assert (gold_stages == '0);
    end
    if (u_gold_flush.state_q == FLUSH_WALK && u_gold_flush.inflight_q) begin
      assert ((gold_stages & (gold_stages - 4'd1)) == '0);
      assert (!u_gold.select_valid_q || u_gold.select_source_q == SOURCE_WALK);
      assert (!u_gold.tagread_valid_q || u_gold.tagread_source_q == SOURCE_WALK);
      assert (!u_gold.compare_valid_q || u_gold.compare_source_q == SOURCE_WALK);
      assert (!u_gold.decide_valid_q || (u_gold.decide_source_q == SOURCE_WALK && !u_gold.decide_full_miss_q));
    end
  end

  // registers of both copies
  `define SAME(name) assert (u_gold.name == u_mutant.name);
  always_comb begin
    `SAME(last_source_q)
    `SAME(select_valid_q)
    `SAME(write_run_q)
    `SAME(select_source_q)
    `SAME(select_read_line_q)
    `SAME(select_id_q)
    `SAME(select_entry_q)
    `SAME(select_walk_q)
    `SAME(tagread_valid_q)
    `SAME(tagread_source_q)
    `SAME(tagread_line_q)
    `SAME(tagread_id_q)
    `SAME(tagread_entry_q)
    `SAME(tagread_walk_way_q)
    `SAME(tagread_carry_q)
    `SAME(tagread_set_q)
    `SAME(compare_valid_q)
    `SAME(compare_source_q)
    `SAME(compare_line_q)
    `SAME(compare_id_q)
    `SAME(compare_entry_q)
    `SAME(compare_walk_way_q)
    `SAME(compare_tag_q)
    `SAME(compare_set_q)
    `SAME(compare_select_q)
    `SAME(decide_valid_q)
    `SAME(decide_source_q)
    `SAME(decide_line_q)
    `SAME(decide_id_q)
    `SAME(decide_entry_q)
    `SAME(decide_walk_way_q)
    `SAME(decide_tag_q)
    `SAME(decide_set_q)
    `SAME(decide_hit_q)
    `SAME(decide_tags_q)
    `SAME(decide_allocated_q)
    `SAME(decide_valid_bits_q)
    `SAME(decide_dirty_q)
    `SAME(decide_fill_q)
    `SAME(decide_plru_q)
    `SAME(decide_pinned_q)
    `SAME(decide_full_miss_q)
    `SAME(tagwrite_valid_q)
    `SAME(tagwrite_set_q)
    `SAME(tagwrite_way_q)
    `SAME(tagwrite_tag_q)
    assert (u_gold_flush.state_q == u_mutant_flush.state_q);
    assert (u_gold_flush.line_q == u_mutant_flush.line_q);
    assert (u_gold_flush.inflight_q == u_mutant_flush.inflight_q);
  end
  `undef SAME

  // Give both copies the same tag read data, which holds while their tag RAM pins have been equal.
  for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_tag
    always_comb begin
      assume (u_gold.g_tag[w].u_tag.read_data == u_mutant.g_tag[w].u_tag.read_data);
      assert (u_gold.g_tag[w].u_tag.enable == u_mutant.g_tag[w].u_tag.enable);
      assert (u_gold.g_tag[w].u_tag.write == u_mutant.g_tag[w].u_tag.write);
      assert (u_gold.g_tag[w].u_tag.address == u_mutant.g_tag[w].u_tag.address);
      assert (u_gold.g_tag[w].u_tag.write_data == u_mutant.g_tag[w].u_tag.write_data);
    end
  end

  // lookup_idle is read by the walker alone, so it is compared through the walker's outputs
  always_comb begin
    assert (gold == mutant);
  end

endmodule
