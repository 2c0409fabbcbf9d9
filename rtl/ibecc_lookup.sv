// Check-line lookup pipeline

module ibecc_lookup
  import ibecc_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32,
  parameter int OP_SLOTS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic [27:0] cfg_chk_base,
  // lookup sources
  input  logic read_valid,
  input  logic [27:0] read_line,
  input  logic [7:0] read_id,
  output logic read_take,
  output logic read_commit,
  input  logic old_valid,
  input  logic [5:0] old_entry,
  output logic old_take,
  output logic old_commit,
  input  logic ready_valid,
  input  logic [5:0] ready_entry,
  output logic ready_take,
  output logic ready_commit,
  output logic source_rewind,
  output logic [5:0] cam_entry,
  input  logic [27:0] cam_line,
  input  logic write_priority,
  input  logic walk_valid,
  input  logic [7:0] walk_line,
  output logic walk_take,
  output logic walk_commit,
  // queue room and eviction pins
  input  logic [4:0] queue_count,
  input  logic [SCHED_DEPTH-1:0] queue_pin_valid,
  input  logic [SCHED_DEPTH-1:0][7:0] queue_pin_line,
  input  logic [TRACKER_DEPTH-1:0] tracker_pin_valid,
  input  logic [TRACKER_DEPTH-1:0][7:0] tracker_pin_line,
  input  logic [OP_SLOTS-1:0] op_pin_valid,
  input  logic [OP_SLOTS-1:0][9:0] op_pin_line,
  output logic lookup_idle,
  // cache state
  output logic [CACHE_SETS-1:0] state_select,
  input  logic [CACHE_WAYS-1:0] state_allocated,
  input  logic [CACHE_WAYS-1:0][3:0] state_valid,
  input  logic [CACHE_WAYS-1:0][3:0] state_dirty,
  input  logic [CACHE_WAYS-1:0] state_fill,
  input  logic [2:0] state_plru,
  output logic update_valid,
  output logic [5:0] update_set,
  output logic [1:0] update_way,
  output logic update_allocate,
  output logic update_fill,
  output logic update_clear_dirty,
  output logic update_touch,
  // scheduler queue push
  output logic push_valid,
  output logic push_wb,
  output logic [21:0] push_wb_tag,
  output logic [3:0] push_wb_dirty,
  output logic push_fill,
  output logic push_main,
  output logic push_write,
  output logic [21:0] push_tag,
  output logic [5:0] push_set,
  output logic [1:0] push_way,
  output logic [27:0] push_line,
  output logic push_merge,
  output logic [5:0] push_entry,
  output logic [7:0] push_id
);

  localparam logic [1:0] SOURCE_READ = 2'd0;
  localparam logic [1:0] SOURCE_OLD = 2'd1;
  localparam logic [1:0] SOURCE_READY = 2'd2;
  localparam logic [1:0] SOURCE_WALK = 2'd3;

  // The rotation register holds the last source, and after a write also which of the read and the old-line read
  // goes first: bit 0 is set when the old-line read took the latest decision given to either of them.
  localparam logic [1:0] AFTER_READ = 2'd0;
  localparam logic [1:0] AFTER_OLD = 2'd1;
  localparam logic [1:0] AFTER_WRITE_READ_NEXT = 2'd3;
  localparam logic [1:0] AFTER_WRITE_OLD_NEXT = 2'd2;

  // write lookups in a row after which a waiting read or old-line read gets the next decision
  localparam logic [1:0] WRITE_RUN_LIMIT = 2'd3;

  // arbitration
  logic [1:0] last_source_q;
  logic [3:0] inflight;
  logic room;
  logic select_fire;
  logic [1:0] select_source;
  logic select_any;
  logic [1:0] write_run_q;
  logic run_full;
  logic writes_out;
  logic ready_open;

  // select stage: request chosen, check-line address not yet formed
  logic select_valid_q;
  logic [1:0] select_source_q;
  logic [27:0] select_read_line_q;
  logic [7:0] select_id_q;
  logic [5:0] select_entry_q;
  logic [7:0] select_walk_q;
  logic [27:0] select_line;
  logic [6:0] check_set_sum;

  // tag read stage
  logic tagread_valid_q;
  logic [1:0] tagread_source_q;
  logic [27:0] tagread_line_q;
  logic [7:0] tagread_id_q;
  logic [5:0] tagread_entry_q;
  logic [1:0] tagread_walk_way_q;
  logic tagread_carry_q;
  logic [5:0] tagread_set_q;
  logic [21:0] check_tag;

  // compare stage
  logic compare_valid_q;
  logic [1:0] compare_source_q;
  logic [27:0] compare_line_q;
  logic [7:0] compare_id_q;
  logic [5:0] compare_entry_q;
  logic [1:0] compare_walk_way_q;
  logic [21:0] compare_tag_q;
  logic [5:0] compare_set_q;
  logic [CACHE_SETS-1:0] compare_select_q;
  logic [CACHE_WAYS-1:0][27:0] tag_read_data;
  logic [CACHE_WAYS-1:0] bypass;
  logic [CACHE_WAYS-1:0][21:0] effective_tag;
  logic [CACHE_WAYS-1:0] hit;
  logic [CACHE_WAYS-1:0] pinned;
  logic full_miss;

  // decide stage
  logic decide_valid_q;
  logic [1:0] decide_source_q;
  logic [27:0] decide_line_q;
  logic [7:0] decide_id_q;
  logic [5:0] decide_entry_q;
  logic [1:0] decide_walk_way_q;
  logic [21:0] decide_tag_q;
  logic [5:0] decide_set_q;
  logic [CACHE_WAYS-1:0] decide_hit_q;
  logic [CACHE_WAYS-1:0][21:0] decide_tags_q;
  logic [CACHE_WAYS-1:0] decide_allocated_q;
  logic [CACHE_WAYS-1:0][3:0] decide_valid_bits_q;
  logic [CACHE_WAYS-1:0][3:0] decide_dirty_q;
  logic [CACHE_WAYS-1:0] decide_fill_q;
  logic [2:0] decide_plru_q;
  logic [CACHE_WAYS-1:0] decide_pinned_q;
  logic decide_full_miss_q;
  logic decide_retry;
  logic decide_walk;
  logic decide_write;
  logic decide_fire;
  logic hit_any;
  logic [1:0] hit_way;
  logic [1:0] free_way;
  logic has_free;
  logic left_open;
  logic right_open;
  logic go_right;
  logic [1:0] plru_way;
  logic [1:0] victim;
  logic [1:0] way;
  logic word_valid;
  logic need_wb;
  logic need_fill;

  // tag write stage
  logic tagwrite_valid_q;
  logic [5:0] tagwrite_set_q;
  logic [1:0] tagwrite_way_q;
  logic [21:0] tagwrite_tag_q;

  // reserve queue room for lookups in flight
  assign inflight = 4'(select_valid_q) + 4'(tagread_valid_q) + 4'(compare_valid_q) + 4'(decide_valid_q);
  assign room = 5'(queue_count) + 5'(inflight) < 5'(SCHED_DEPTH);

  // After three write lookups in a row the writes sit out a decision in which a read or an old-line read waits.
  assign run_full = write_run_q == WRITE_RUN_LIMIT;
  assign writes_out = run_full & (read_valid | old_valid);
  assign ready_open = ready_valid & ~writes_out;

  // Walker first, then writes when the buffer is more than half full, otherwise round robin.
  always_comb begin
    select_any = 1'b1;
    select_source = SOURCE_READ;
    if (walk_valid) begin
      select_source = SOURCE_WALK;
    end else if (write_priority & ready_open) begin
      select_source = SOURCE_READY;
    end else begin
      case (last_source_q)
        AFTER_READ: begin
          if (old_valid) begin
            select_source = SOURCE_OLD;
          end else if (ready_open) begin
            select_source = SOURCE_READY;
          end else if (read_valid) begin
            select_source = SOURCE_READ;
          end else begin
            select_any = 1'b0;
          end
        end
        AFTER_OLD: begin
          if (ready_open) begin
            select_source = SOURCE_READY;
          end else if (read_valid) begin
            select_source = SOURCE_READ;
          end else if (old_valid) begin
            select_source = SOURCE_OLD;
          end else begin
            select_any = 1'b0;
          end
        end
        AFTER_WRITE_OLD_NEXT: begin
          if (old_valid) begin
            select_source = SOURCE_OLD;
          end else if (read_valid) begin
            select_source = SOURCE_READ;
          end else if (ready_open) begin
            select_source = SOURCE_READY;
          end else begin
            select_any = 1'b0;
          end
        end
        default: begin
          if (read_valid) begin
            select_source = SOURCE_READ;
          end else if (old_valid) begin
            select_source = SOURCE_OLD;
          end else if (ready_open) begin
            select_source = SOURCE_READY;
          end else begin
            select_any = 1'b0;
          end
        end
      endcase
    end
  end

  // Start a lookup at most every other cycle. A lookup started three cycles earlier writes its allocated tag in
  // the cycle in which this one would read the tags, so no lookup starts then either. A lookup that must retry
  // squashes the one behind it, so no selection is made in that cycle.
  assign select_fire = ~select_valid_q & ~compare_valid_q & select_any & room & ~(decide_valid_q & decide_retry);
  assign read_take = select_fire & (select_source == SOURCE_READ);
  assign old_take = select_fire & (select_source == SOURCE_OLD);
  assign ready_take = select_fire & (select_source == SOURCE_READY);
  assign walk_take = select_fire & (select_source == SOURCE_WALK);
  assign cam_entry = select_entry_q;

  // A write keeps the turn of the read and the old-line read, so the two take turns in every regime.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_source_q <= AFTER_WRITE_READ_NEXT;
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= select_fire;
      if (select_fire & (select_source == SOURCE_READY)) begin
        last_source_q <= {1'b1, last_source_q[0]};
      end else if (select_fire & (select_source != SOURCE_WALK)) begin
        last_source_q <= select_source;
      end
    end
  end

  // Count the write lookups in a row, one cycle after each decision. The next decision comes two cycles after the
  // last at the earliest, so it sees the new count.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_run_q <= '0;
    end else if (select_valid_q & (select_source_q != SOURCE_WALK)) begin
      if (select_source_q != SOURCE_READY) begin
        write_run_q <= '0;
      end else if (write_run_q != WRITE_RUN_LIMIT) begin
        write_run_q <= write_run_q + 2'd1;
      end
    end
  end

  // Keep only the entry of a write-merge source here. Its CAM line is read in the next cycle, off the head
  // select of the source queue, and it cannot change meanwhile because the entry stays open until it issues.
  always_ff @(posedge clk) begin
    if (select_fire) begin
      select_source_q <= select_source;
      select_read_line_q <= read_line;
      select_id_q <= read_id;
      select_entry_q <= (select_source == SOURCE_OLD) ? old_entry : ready_entry;
      select_walk_q <= walk_line;
    end
  end

  assign select_line = (select_source_q == SOURCE_READ) ? select_read_line_q : cam_line;

  // Form the check-line address over two cycles: the set and its carry here, the tag in the tag read stage, where
  // it is not needed yet.
  assign check_set_sum = 7'(cfg_chk_base[5:0]) + 7'(select_line[7:2]);
  assign check_tag = cfg_chk_base[27:6] + {2'b00, tagread_line_q[27:8]} + 22'(tagread_carry_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      tagread_valid_q <= 1'b0;
    end else begin
      tagread_valid_q <= select_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid_q) begin
      tagread_source_q <= select_source_q;
      tagread_line_q <= select_line;
      tagread_id_q <= select_id_q;
      tagread_entry_q <= select_entry_q;
      tagread_walk_way_q <= select_walk_q[1:0];
      tagread_carry_q <= check_set_sum[6];
      tagread_set_q <= (select_source_q == SOURCE_WALK) ? select_walk_q[7:2] : check_set_sum[5:0];
    end
  end

  // read the tags of the set; the start rule keeps allocation writes off the read cycles
  for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_tag
    ibecc_ram_chk_tag u_tag (
      .clk(clk),
      .enable(tagread_valid_q | (tagwrite_valid_q & (tagwrite_way_q == 2'(w)))),
      .write(tagwrite_valid_q & (tagwrite_way_q == 2'(w))),
      .address(tagwrite_valid_q ? tagwrite_set_q : tagread_set_q),
      .write_data({6'b0, tagwrite_tag_q}),
      .read_data(tag_read_data[w])
    );
  end

  // The squash drops the lookup that read tags in the cycle of a retry.
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= tagread_valid_q & ~(decide_valid_q & decide_retry);
    end
  end

  always_ff @(posedge clk) begin
    if (tagread_valid_q) begin
      compare_source_q <= tagread_source_q;
      compare_line_q <= tagread_line_q;
      compare_id_q <= tagread_id_q;
      compare_entry_q <= tagread_entry_q;
      compare_walk_way_q <= tagread_walk_way_q;
      compare_tag_q <= check_tag;
      compare_set_q <= tagread_set_q;
      for (int s = 0; s < CACHE_SETS; s++) begin
        compare_select_q[s] <= tagread_set_q == 6'(s);
      end
    end
  end

  // Read the cache state through a set select decoded one stage early, which keeps the decode off the compare.
  assign state_select = compare_select_q;

  // The tag write of the previous lookup lands in this cycle, after this lookup read the macro, so bypass it.
  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++) begin
      bypass[w] = tagwrite_valid_q & (tagwrite_set_q == compare_set_q) & (tagwrite_way_q == 2'(w));
      effective_tag[w] = bypass[w] ? tagwrite_tag_q : tag_read_data[w][21:0];
      if (bypass[w]) begin
        hit[w] = state_allocated[w] & (tagwrite_tag_q == compare_tag_q);
      end else begin
        hit[w] = state_allocated[w] & (tag_read_data[w] == {6'b0, compare_tag_q});
      end
    end
  end

  // Pin lines with a queued or unread READ, a WRITE whose check word is not written, or a pending fill.
  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++) begin
      pinned[w] = state_fill[w];
      for (int i = 0; i < SCHED_DEPTH; i++) begin
        pinned[w] = pinned[w] | (queue_pin_valid[i] & (queue_pin_line[i] == {compare_set_q, 2'(w)}));
      end
      for (int i = 0; i < TRACKER_DEPTH; i++) begin
        pinned[w] = pinned[w] | (tracker_pin_valid[i] & (tracker_pin_line[i] == {compare_set_q, 2'(w)}));
      end
      for (int i = 0; i < OP_SLOTS; i++) begin
        pinned[w] = pinned[w] | (op_pin_valid[i] & (op_pin_line[i][9:2] == {compare_set_q, 2'(w)}));
      end
    end
  end

  // Finish the retry check in the decide stage, where the pins are registered.
  assign full_miss = (compare_source_q != SOURCE_WALK) & ~(|hit) & (&state_allocated);

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid_q <= 1'b0;
    end else begin
      decide_valid_q <= compare_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid_q) begin
      decide_source_q <= compare_source_q;
      decide_line_q <= compare_line_q;
      decide_id_q <= compare_id_q;
      decide_entry_q <= compare_entry_q;
      decide_walk_way_q <= compare_walk_way_q;
      decide_tag_q <= compare_tag_q;
      decide_set_q <= compare_set_q;
      decide_hit_q <= hit;
      decide_tags_q <= effective_tag;
      decide_allocated_q <= state_allocated;
      decide_valid_bits_q <= state_valid;
      decide_dirty_q <= state_dirty;
      decide_fill_q <= state_fill;
      decide_plru_q <= state_plru;
      decide_pinned_q <= pinned;
      decide_full_miss_q <= full_miss;
    end
  end

  assign decide_retry = decide_full_miss_q & (&decide_pinned_q);

  // hit way
  assign hit_any = |decide_hit_q;
  assign hit_way = {decide_hit_q[3] | decide_hit_q[2], decide_hit_q[3] | decide_hit_q[1]};

  // victim: a free way first, else pseudo-LRU among unpinned ways
  always_comb begin
    has_free = 1'b1;
    if (~decide_allocated_q[0]) begin
      free_way = 2'd0;
    end else if (~decide_allocated_q[1]) begin
      free_way = 2'd1;
    end else if (~decide_allocated_q[2]) begin
      free_way = 2'd2;
    end else begin
      free_way = 2'd3;
      has_free = ~decide_allocated_q[3];
    end
  end

  assign left_open = ~decide_pinned_q[0] | ~decide_pinned_q[1];
  assign right_open = ~decide_pinned_q[2] | ~decide_pinned_q[3];
  assign go_right = decide_plru_q[0] ? right_open : ~left_open;

  always_comb begin
    if (go_right) begin
      plru_way[1] = 1'b1;
      plru_way[0] = decide_plru_q[2] ? ~decide_pinned_q[3] : decide_pinned_q[2];
    end else begin
      plru_way[1] = 1'b0;
      plru_way[0] = decide_plru_q[1] ? ~decide_pinned_q[1] : decide_pinned_q[0];
    end
  end

  assign victim = has_free ? free_way : plru_way;

  // decide the slots of this lookup
  assign decide_walk = decide_source_q == SOURCE_WALK;
  assign decide_write = decide_source_q == SOURCE_READY;
  assign decide_fire = decide_valid_q & ~decide_retry;
  assign way = decide_walk ? decide_walk_way_q : (hit_any ? hit_way : victim);
  assign word_valid = decide_valid_bits_q[way][decide_line_q[1:0]];

  always_comb begin
    if (decide_walk) begin
      need_wb = decide_allocated_q[way] & (|decide_dirty_q[way]);
      need_fill = 1'b0;
    end else if (hit_any) begin
      need_wb = 1'b0;
      need_fill = ~decide_write & ~word_valid & ~decide_fill_q[way];
    end else begin
      need_wb = decide_allocated_q[way] & (|decide_dirty_q[way]);
      need_fill = ~decide_write;
    end
  end

  assign push_valid = decide_fire & (~decide_walk | need_wb);
  assign push_wb = need_wb;
  assign push_wb_tag = decide_tags_q[way];
  assign push_wb_dirty = decide_dirty_q[way];
  assign push_fill = need_fill;
  assign push_main = ~decide_walk;
  assign push_write = decide_write;
  assign push_tag = decide_tag_q;
  assign push_set = decide_set_q;
  assign push_way = way;
  assign push_line = decide_line_q;
  assign push_merge = decide_source_q == SOURCE_OLD;
  assign push_entry = decide_entry_q;
  assign push_id = decide_id_q;

  // update the cache state
  assign update_valid = push_valid;
  assign update_set = decide_set_q;
  assign update_way = way;
  assign update_allocate = ~decide_walk & ~hit_any;
  assign update_fill = need_fill;
  assign update_clear_dirty = decide_walk;
  assign update_touch = ~decide_walk;

  // commit or rewind the sources
  assign read_commit = decide_fire & (decide_source_q == SOURCE_READ);
  assign old_commit = decide_fire & (decide_source_q == SOURCE_OLD);
  assign ready_commit = decide_fire & decide_write;
  assign walk_commit = decide_fire & decide_walk;
  assign source_rewind = decide_valid_q & decide_retry;

  // write the tag of an allocated line in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      tagwrite_valid_q <= 1'b0;
    end else begin
      tagwrite_valid_q <= decide_fire & ~decide_walk & ~hit_any;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_fire) begin
      tagwrite_set_q <= decide_set_q;
      tagwrite_way_q <= way;
      tagwrite_tag_q <= decide_tag_q;
    end
  end

  assign lookup_idle = ~select_valid_q & ~tagread_valid_q & ~compare_valid_q & ~decide_valid_q;

endmodule
