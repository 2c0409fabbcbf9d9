// Check-line cache state flops

module ibecc_cache_state
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  // snapshot of one set for the lookup
  input  logic [CACHE_SETS-1:0] lookup_select,
  output logic [CACHE_WAYS-1:0] lookup_allocated,
  output logic [CACHE_WAYS-1:0][3:0] lookup_valid,
  output logic [CACHE_WAYS-1:0][3:0] lookup_dirty,
  output logic [CACHE_WAYS-1:0] lookup_fill,
  output logic [2:0] lookup_plru,
  // update from the lookup decision
  input  logic update_valid,
  input  logic [5:0] update_set,
  input  logic [1:0] update_way,
  input  logic update_allocate,
  input  logic update_fill,
  input  logic update_clear_dirty,
  input  logic update_touch,
  // word of an issued WRITE
  input  logic issue_valid,
  input  logic [7:0] issue_line,
  input  logic [1:0] issue_word,
  // check word written into the cache
  input  logic op_valid,
  input  logic [7:0] op_line,
  input  logic [1:0] op_word,
  // fill return
  input  logic fill_valid,
  input  logic fill_half,
  input  logic [5:0] fill_set,
  input  logic [1:0] fill_way,
  output logic [1:0] fill_skip,
  // lines with dirty words
  output logic [CACHE_SETS*CACHE_WAYS-1:0] line_dirty
);

  localparam int LINES = CACHE_SETS * CACHE_WAYS;

  logic [LINES-1:0] allocated_q;
  logic [LINES-1:0][3:0] valid_q;
  logic [LINES-1:0][3:0] dirty_q;
  logic [LINES-1:0] fill_q;
  logic [CACHE_SETS-1:0][2:0] plru_q;
  logic [7:0] update_line;
  logic [7:0] fill_line;
  logic fill_last;
  logic [LINES-1:0] update_hit;
  logic [LINES-1:0] issue_hit;
  logic [LINES-1:0] fill_hit;
  logic [3:0] issue_bits;
  logic issue_valid_q;
  logic [7:0] issue_line_q;
  logic [1:0] issue_word_q;
  logic [LINES-1:0] op_hit;
  logic [3:0] op_bits;
  logic op_valid_q;
  logic [7:0] op_line_q;
  logic [1:0] op_word_q;
  logic [3:0] op_fill_words;
  logic [LINES-1:0] allocate_here;
  logic [LINES-1:0] clear_here;
  logic [LINES-1:0] allocated_next;
  logic [LINES-1:0][3:0] valid_next;
  logic [LINES-1:0][3:0] dirty_next;
  logic [LINES-1:0] fill_next;
  logic [LINES-1:0] fill_select;
  logic [3:0] fill_words;

  assign update_line = {update_set, update_way};
  assign fill_line = {fill_set, fill_way};
  assign fill_last = fill_valid & fill_half;

  // Read one set through a decoded AND-OR select, which maps to far fewer cells than an indexed multiplexer.
  always_comb begin
    lookup_allocated = '0;
    lookup_valid = '0;
    lookup_dirty = '0;
    lookup_fill = '0;
    lookup_plru = '0;
    for (int s = 0; s < CACHE_SETS; s++) begin
      for (int w = 0; w < CACHE_WAYS; w++) begin
        lookup_allocated[w] = lookup_allocated[w] | (lookup_select[s] & allocated_q[4*s+w]);
        lookup_valid[w] = lookup_valid[w] | ({4{lookup_select[s]}} & valid_q[4*s+w]);
        lookup_dirty[w] = lookup_dirty[w] | ({4{lookup_select[s]}} & dirty_q[4*s+w]);
        lookup_fill[w] = lookup_fill[w] | (lookup_select[s] & fill_q[4*s+w]);
      end
      lookup_plru = lookup_plru | ({3{lookup_select[s]}} & plru_q[s]);
    end
  end

  // Mark the word of an issued WRITE dirty one cycle late, off the issue path. Reads of the line issued after it
  // wait for its check word at the tracker head.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      issue_line_q <= issue_line;
      issue_word_q <= issue_word;
    end
  end

  // Mark a word valid once its check word is in the cache, one cycle after the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      op_line_q <= op_line;
      op_word_q <= op_word;
    end
  end

  // A fill writes only the words that are not valid, so a word whose check word was written before the fill
  // returned keeps it. A word whose check-word write still waits gets the fill first and the write after it.
  assign op_fill_words = (op_valid_q && op_line_q == fill_line) ? op_bits : 4'b0000;

  always_comb begin
    fill_words = op_fill_words;
    for (int i = 0; i < LINES; i++) begin
      fill_select[i] = fill_line == 8'(i);
      fill_words = fill_words | ({4{fill_select[i]}} & valid_q[i]);
    end
  end

  assign fill_skip = fill_half ? fill_words[3:2] : fill_words[1:0];

  // decode the updated lines
  assign update_hit = {LINES{update_valid}} & (LINES'(1) << update_line);
  assign issue_hit = {LINES{issue_valid_q}} & (LINES'(1) << issue_line_q);
  assign fill_hit = {LINES{fill_last}} & (LINES'(1) << fill_line);
  assign issue_bits = 4'b0001 << issue_word_q;
  assign op_hit = {LINES{op_valid_q}} & (LINES'(1) << op_line_q);
  assign op_bits = 4'b0001 << op_word_q;

  // The lookup only allocates unpinned lines, and a line with a pending fill or an unwritten WRITE is pinned, so no
  // other update meets an allocation on one line in the same cycle.
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      allocate_here[i] = update_hit[i] & update_allocate;
      clear_here[i] = update_hit[i] & update_clear_dirty;
      allocated_next[i] = allocated_q[i] | allocate_here[i];
      valid_next[i] = ({4{~allocate_here[i]}} & valid_q[i]) | ({4{op_hit[i]}} & op_bits) | {4{fill_hit[i]}};
      dirty_next[i] = ({4{~(allocate_here[i] | clear_here[i])}} & dirty_q[i]) | ({4{issue_hit[i]}} & issue_bits);
      fill_next[i] = ~fill_hit[i] & ((~allocate_here[i] & fill_q[i]) | (update_hit[i] & update_fill));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_q <= '0;
    end else begin
      allocated_q <= allocated_next;
    end
  end

  // The valid, dirty and fill-pending bits of a line matter only while it is allocated, and an allocation rewrites
  // all three, so only the allocated bits are reset.
  always_ff @(posedge clk) begin
    valid_q <= valid_next;
    dirty_q <= dirty_next;
    fill_q <= fill_next;
  end

  // Tree pseudo-LRU: bit 0 points at the victim half, bits 1 and 2 at the victim way of each half.
  always_ff @(posedge clk) begin
    if (rst) begin
      plru_q <= '0;
    end else if (update_valid && update_touch) begin
      plru_q[update_set][0] <= ~update_way[1];
      if (update_way[1]) begin
        plru_q[update_set][2] <= ~update_way[0];
      end else begin
        plru_q[update_set][1] <= ~update_way[0];
      end
    end
  end

  // report dirty lines
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      line_dirty[i] = allocated_q[i] & (|dirty_q[i]);
    end
  end

endmodule
