// Paired-channel slot scheduler

module ibecc_sched
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic started,
  // queue push from the lookup
  input  logic push_valid,
  input  logic push_wb,
  input  logic [21:0] push_wb_tag,
  input  logic [3:0] push_wb_dirty,
  input  logic push_fill,
  input  logic push_main,
  input  logic push_write,
  input  logic [21:0] push_tag,
  input  logic [5:0] push_set,
  input  logic [1:0] push_way,
  input  logic [27:0] push_line,
  input  logic push_merge,
  input  logic [5:0] push_entry,
  input  logic [7:0] push_id,
  output logic [4:0] queue_count,
  output logic queue_empty,
  output logic [SCHED_DEPTH-1:0] pin_valid,
  output logic [SCHED_DEPTH-1:0][7:0] pin_line,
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
  // resources
  input  logic rb_credit_return,
  input  logic tracker_room,
  output logic [27:0] order_line,
  input  logic [3:0] wq_a_free,
  input  logic [3:0] wq_b_free,
  input  logic wq_push,
  input  logic op_room,
  input  logic [WMB_ENTRIES-1:0] entry_busy,
  // write-back data
  output logic wb_fetch_request,
  output logic [7:0] wb_fetch_line,
  output logic [3:0] wb_fetch_dirty,
  input  logic wb_fetch_take,
  input  logic wb_fetch_done,
  // issued slot
  output logic issue_read,
  output logic issue_fill,
  output logic issue_write,
  output logic issue_wb,
  output logic [27:0] issue_line,
  output logic [5:0] issue_set,
  output logic [1:0] issue_way,
  output logic [1:0] issue_word,
  output logic issue_merge,
  output logic [5:0] issue_entry,
  output logic [7:0] issue_id,
  output logic [3:0] issue_dirty,
  input  logic test_en
);

  localparam int INDEX_W = $clog2(SCHED_DEPTH);
  localparam int ENTRY_W = 103;

  logic [SCHED_DEPTH-1:0] valid_q;
  logic [SCHED_DEPTH-1:0] wb_q;
  logic [SCHED_DEPTH-1:0][21:0] wb_tag_q;
  logic [SCHED_DEPTH-1:0][3:0] wb_dirty_q;
  logic [SCHED_DEPTH-1:0] fill_q;
  logic [SCHED_DEPTH-1:0] main_q;
  logic [SCHED_DEPTH-1:0] write_q;
  logic [SCHED_DEPTH-1:0][21:0] tag_q;
  logic [SCHED_DEPTH-1:0][5:0] set_q;
  logic [SCHED_DEPTH-1:0][1:0] way_q;
  logic [SCHED_DEPTH-1:0][27:0] line_q;
  logic [SCHED_DEPTH-1:0] merge_q;
  logic [SCHED_DEPTH-1:0][5:0] entry_q;
  logic [SCHED_DEPTH-1:0][7:0] id_q;
  logic [SCHED_DEPTH-1:0] entry_clk;
  logic [INDEX_W-1:0] head_q;
  logic [INDEX_W-1:0] head_next;
  logic [27:0] head_line_q;
  logic [INDEX_W-1:0] tail_q;
  logic [INDEX_W:0] count_q;
  logic [INDEX_W-1:0] fetch_q;
  logic [INDEX_W:0] fetch_count_q;
  logic fetch_pass;
  logic wb_done_q;
  logic fill_done_q;

  logic head_valid;
  logic head_wb;
  logic head_fill;
  logic head_main;
  logic [5:0] head_entry;
  logic head_write_kind;
  logic [5:0] head_set;
  logic [27:0] head_line;
  logic kind_wb;
  logic kind_fill;
  logic kind_read;
  logic kind_write;
  logic last;
  logic slot_free;
  logic wq_room;
  logic kind_ok;
  logic fire;
  logic pop;
  logic [27:0] slot_addr;

  logic seq_a_valid_q;
  logic seq_b_valid_q;
  logic seq_write_q;
  logic seq_mask_q;
  logic [27:0] seq_addr_q;
  logic [4:0] credit_q;
  logic [3:0] promised_q;
  logic wq_push_q;

  // store pushed entries, each on its own gated clock
  for (genvar i = 0; i < SCHED_DEPTH; i++) begin : g_entry
    ibecc_clock_gate u_clock_gate (
      .clk(clk),
      .en(push_valid && tail_q == INDEX_W'(i)),
      .test_en(test_en),
      .gclk(entry_clk[i])
    );

    logic [ENTRY_W-1:0] stored_q;

    always_ff @(posedge entry_clk[i]) begin
      stored_q <= {push_wb, push_wb_tag, push_wb_dirty, push_fill, push_main, push_write, push_tag, push_set, push_way,
                   push_line, push_merge, push_entry, push_id};
    end

    assign {wb_q[i], wb_tag_q[i], wb_dirty_q[i], fill_q[i], main_q[i], write_q[i], tag_q[i], set_q[i], way_q[i],
            line_q[i], merge_q[i], entry_q[i], id_q[i]} = stored_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      wb_done_q <= 1'b0;
      fill_done_q <= 1'b0;
    end else begin
      if (push_valid) begin
        valid_q[tail_q] <= 1'b1;
        tail_q <= tail_q + 1'b1;
      end
      if (pop) begin
        valid_q[head_q] <= 1'b0;
        head_q <= head_q + 1'b1;
      end
      count_q <= count_q + (INDEX_W + 1)'(push_valid) - (INDEX_W + 1)'(pop);
      if (pop) begin
        wb_done_q <= 1'b0;
        fill_done_q <= 1'b0;
      end else begin
        if (fire & kind_wb) begin
          wb_done_q <= 1'b1;
        end
        if (fire & kind_fill) begin
          fill_done_q <= 1'b1;
        end
      end
    end
  end

  assign queue_count = 5'(count_q);
  assign queue_empty = count_q == '0;

  // pin the lines of queued reads and writes
  always_comb begin
    for (int i = 0; i < SCHED_DEPTH; i++) begin
      pin_valid[i] = valid_q[i] & main_q[i];
      pin_line[i] = {set_q[i], way_q[i]};
    end
  end

  // choose the next slot of the head entry: write-back, then fill, then the request itself
  assign head_valid = valid_q[head_q];
  assign head_wb = wb_q[head_q];
  assign head_fill = fill_q[head_q];
  assign head_main = main_q[head_q];
  assign head_write_kind = write_q[head_q];
  assign head_set = set_q[head_q];
  assign head_line = head_line_q;

  // Keep the head entry's line in a register, loaded from the entry behind the head or from the push, so that the
  // R1 compare and the slot address start from a flop.
  assign head_next = head_q + 1'b1;

  always_ff @(posedge clk) begin
    if (pop) begin
      head_line_q <= (count_q > (INDEX_W + 1)'(1)) ? line_q[head_next] : push_line;
    end else if (count_q == '0) begin
      head_line_q <= push_line;
    end
  end

  // The R1 check is registered, so it looks at the entry that a push into an empty queue makes the head. After a
  // pop the next slot waits for the sequencers at least one cycle, which covers the new head.
  assign order_line = (count_q == '0) ? push_line : head_line;

  assign head_entry = entry_q[head_q];

  assign kind_wb = head_wb & ~wb_done_q;
  assign kind_fill = ~kind_wb & head_fill & ~fill_done_q;
  assign kind_read = ~kind_wb & ~kind_fill & head_main & ~head_write_kind;
  assign kind_write = ~kind_wb & ~kind_fill & head_main & head_write_kind;
  assign last = kind_read | kind_write | (kind_wb & ~head_fill & ~head_main);

  // Both channels must have taken the last slot. That alone spaces slots two cycles apart.
  assign slot_free = ~seq_a_valid_q & ~seq_b_valid_q;
  assign wq_room = (wq_a_free > promised_q) & (wq_b_free > promised_q);

  always_comb begin
    if (kind_wb) begin
      kind_ok = wq_room & wb_fetch_done;
    end else if (kind_fill) begin
      kind_ok = tracker_room;
    end else if (kind_read) begin
      kind_ok = tracker_room & (credit_q != '0);
    end else if (kind_write) begin
      kind_ok = wq_room & ~entry_busy[head_entry] & op_room;
    end else begin
      kind_ok = 1'b0;
    end
  end

  assign fire = started & slot_free & head_valid & kind_ok;
  assign pop = fire & last;

  // Walk the queue ahead of the head and hand each write-back to the fetch in queue order. Entries without one are
  // passed at one a cycle, and slots issue at most every other cycle, so the walk never falls behind the head.
  assign wb_fetch_request = (fetch_count_q != '0) & wb_q[fetch_q];
  assign wb_fetch_line = {set_q[fetch_q], way_q[fetch_q]};
  assign wb_fetch_dirty = wb_dirty_q[fetch_q];
  assign fetch_pass = (fetch_count_q != '0) & (~wb_q[fetch_q] | wb_fetch_take);

  // count the entries that the walk has not passed yet
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_q <= '0;
      fetch_count_q <= '0;
    end else begin
      if (fetch_pass) begin
        fetch_q <= fetch_q + 1'b1;
      end
      fetch_count_q <= fetch_count_q + (INDEX_W + 1)'(push_valid) - (INDEX_W + 1)'(fetch_pass);
    end
  end

  // slot address
  always_comb begin
    if (kind_wb) begin
      slot_addr = {wb_tag_q[head_q], head_set};
    end else if (kind_fill) begin
      slot_addr = {tag_q[head_q], head_set};
    end else begin
      slot_addr = head_line;
    end
  end

  // offer the slot to both sequencers
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_a_valid_q <= 1'b0;
      seq_b_valid_q <= 1'b0;
      seq_write_q <= 1'b0;
      seq_mask_q <= 1'b0;
      seq_addr_q <= '0;
    end else if (fire) begin
      seq_a_valid_q <= 1'b1;
      seq_b_valid_q <= 1'b1;
      seq_write_q <= kind_write | kind_wb;
      seq_mask_q <= kind_wb;
      seq_addr_q <= slot_addr;
    end else begin
      seq_a_valid_q <= seq_a_valid_q & ~seq_a_ready;
      seq_b_valid_q <= seq_b_valid_q & ~seq_b_ready;
    end
  end

  assign seq_a_valid = seq_a_valid_q & ~rst;
  assign seq_a_write = seq_write_q;
  assign seq_a_mask = seq_mask_q;
  assign seq_a_addr = seq_addr_q;
  assign seq_b_valid = seq_b_valid_q & ~rst;
  assign seq_b_write = seq_write_q;
  assign seq_b_mask = seq_mask_q;
  assign seq_b_addr = seq_addr_q;

  // Count return-buffer credits, and write-queue places promised to issued slots until their push shows in the
  // free counts one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 5'(RB_LINES);
      promised_q <= '0;
      wq_push_q <= 1'b0;
    end else begin
      credit_q <= credit_q - 5'(fire & kind_read) + 5'(rb_credit_return);
      promised_q <= promised_q + {3'b0, fire & (kind_write | kind_wb)} - {3'b0, wq_push_q};
      wq_push_q <= wq_push;
    end
  end

  // issued slot
  assign issue_read = fire & kind_read;
  assign issue_fill = fire & kind_fill;
  assign issue_write = fire & kind_write;
  assign issue_wb = fire & kind_wb;
  assign issue_line = kind_fill ? {tag_q[head_q], head_set} : head_line;
  assign issue_set = head_set;
  assign issue_way = way_q[head_q];
  assign issue_word = head_line[1:0];
  assign issue_merge = merge_q[head_q];
  assign issue_entry = entry_q[head_q];
  assign issue_id = id_q[head_q];
  assign issue_dirty = wb_dirty_q[head_q];

endmodule
