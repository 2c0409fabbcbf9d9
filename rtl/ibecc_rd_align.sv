// Read lane alignment

module ibecc_rd_align
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // FIFO heads
  input  logic lane_ready_a,
  input  logic [1:0] lane_empty_a,
  output logic [1:0] lane_pop_a,
  input  logic [127:0] lane_data_a,
  input  logic lane_ready_b,
  input  logic [1:0] lane_empty_b,
  output logic [1:0] lane_pop_b,
  input  logic [127:0] lane_data_b,
  input  logic seq_a_idle,
  input  logic seq_b_idle,
  output logic drained,

  // tracker head
  input  logic trk_valid,
  input  logic trk_held,
  input  logic trk_fill,
  input  logic [27:0] trk_line_addr,
  input  logic [5:0] trk_set,
  input  logic [1:0] trk_way,
  input  logic [1:0] trk_word,
  input  logic trk_merge,
  input  logic [5:0] trk_entry,
  input  logic [7:0] trk_id,
  output logic trk_pop,

  // check word read
  output logic cw_rd_req,
  output logic [5:0] cw_rd_set,
  output logic [1:0] cw_rd_way,
  output logic [1:0] cw_rd_word,
  input  logic [127:0] cw_rd_data,

  // fill write
  output logic fill_wr_valid,
  output logic fill_wr_half,
  output logic [5:0] fill_wr_set,
  output logic [1:0] fill_wr_way,
  output logic [255:0] fill_wr_data,

  input  logic [15:0] pin_fail_a,
  input  logic [15:0] pin_fail_b,

  // return-buffer line allocation
  output logic alloc_valid,
  output logic [4:0] alloc_line,
  output logic [7:0] alloc_id,
  output logic alloc_merge,
  output logic [5:0] alloc_entry,
  output logic [27:0] alloc_addr,
  output logic alloc_parity,

  // aligned codeword, check word one cycle later
  output logic cw_valid,
  output logic [255:0] cw_data,
  output logic [63:0] cw_check,
  output logic [39:0] cw_era_mask,
  output logic [4:0] cw_line,
  output logic cw_beat
);

  localparam int QUEUE_DEPTH = 2;
  localparam int QUIET_CYCLES = 16;

  // READ records whose check word has been requested
  logic [QUEUE_DEPTH-1:0] queue_parity;
  logic [QUEUE_DEPTH-1:0] queue_have;
  logic [4:0] queue_line [QUEUE_DEPTH];
  logic [127:0] queue_check [QUEUE_DEPTH];
  logic queue_head;
  logic queue_tail;
  logic [1:0] queue_count;
  logic queue_empty;
  logic half;

  logic check_pending;
  logic check_slot;
  logic [4:0] next_line;

  logic idle_q;
  logic [3:0] quiet_count;
  logic lanes_empty;
  logic quiet;

  logic fetch;
  logic lanes_full;
  logic head_valid;
  logic take;
  logic take_fill;
  logic take_read;
  logic take_last;
  logic discard;

  logic head_parity;
  logic [4:0] head_line;
  logic [127:0] head_check;
  logic [15:0] check_pins;
  logic [7:0] check_era;

  logic s0_read;
  logic s0_late;
  logic [255:0] s0_data;
  logic [63:0] s0_check;
  logic [39:0] s0_era_mask;
  logic [4:0] s0_line;
  logic s0_beat;
  logic [63:0] s1_check;

  // start-up drain
  assign lanes_empty = &{lane_empty_a, lane_empty_b};
  assign quiet = idle_q & lanes_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= seq_a_idle & seq_b_idle;
    end
  end

  // Hold drained back for 16 quiet cycles, because the sequencers report idle while the last beats may still be
  // crossing the FIFOs.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= '0;
      drained <= 1'b0;
    end else if (!drained) begin
      if (quiet) begin
        quiet_count <= quiet_count + 4'd1;
      end else begin
        quiet_count <= '0;
      end
      if (quiet && quiet_count == 4'(QUIET_CYCLES - 1)) begin
        drained <= 1'b1;
      end
    end
  end

  // Fetch a READ record and read its check word at once. A FILL is not fetched: it is consumed from the tracker head,
  // so no READ behind it can read its check word before the fill has written it.
  assign fetch = drained & trk_valid & ~trk_fill & (queue_count != 2'(QUEUE_DEPTH));

  assign cw_rd_req = fetch;
  assign cw_rd_set = trk_set;
  assign cw_rd_way = trk_way;
  assign cw_rd_word = trk_word;

  assign alloc_valid = fetch;
  assign alloc_line = next_line;
  assign alloc_id = trk_id;
  assign alloc_merge = trk_merge;
  assign alloc_entry = trk_entry;
  assign alloc_addr = trk_line_addr;
  assign alloc_parity = trk_word[0];

  // allocate lines in order
  always_ff @(posedge clk) begin
    if (rst) begin
      next_line <= '0;
    end else if (fetch) begin
      if (next_line == 5'(RB_LINES - 1)) begin
        next_line <= '0;
      end else begin
        next_line <= next_line + 5'd1;
      end
    end
  end

  // Take the oldest record: the queue head, else the tracker head in the cycle it is fetched or a FILL.
  assign queue_empty = (queue_count == '0);
  assign head_valid = ~queue_empty | trk_valid;
  assign lanes_full = lane_ready_a & lane_ready_b & ~(|{lane_empty_a, lane_empty_b});
  assign take = drained & head_valid & lanes_full;
  assign take_fill = take & queue_empty & trk_fill;
  assign take_read = take & ~take_fill;
  assign take_last = take_read & half;

  assign head_parity = queue_empty ? trk_word[0] : queue_parity[queue_head];
  assign head_line = queue_empty ? next_line : queue_line[queue_head];

  // Use the captured check word, or the one arriving from the cache this cycle.
  assign head_check = queue_have[queue_head] ? queue_check[queue_head] : cw_rd_data;

  // Discard data that has no record: everything before drained, and stray beats after it. A READ held for a
  // check-word write keeps its data in the FIFOs until it is fetched.
  assign discard = ~drained | (queue_empty & ~trk_valid & ~trk_held);

  always_comb begin
    if (take) begin
      lane_pop_a = 2'b11;
      lane_pop_b = 2'b11;
    end else if (discard) begin
      lane_pop_a = ~lane_empty_a;
      lane_pop_b = ~lane_empty_b;
    end else begin
      lane_pop_a = 2'b00;
      lane_pop_b = 2'b00;
    end
  end

  // Write the fill straight from the FIFO heads, so the READ behind it finds the words one cycle later.
  assign fill_wr_valid = take_fill;
  assign fill_wr_half = half;
  assign fill_wr_set = trk_set;
  assign fill_wr_way = trk_way;
  assign fill_wr_data = {lane_data_b, lane_data_a};
  assign trk_pop = fetch | (take_fill & half);

  // record queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
      half <= 1'b0;
      queue_have <= '0;
      check_pending <= 1'b0;
      check_slot <= 1'b0;
    end else begin
      if (fetch) begin
        queue_tail <= ~queue_tail;
        queue_have[queue_tail] <= 1'b0;
      end
      if (take_last) begin
        queue_head <= ~queue_head;
      end
      if (take) begin
        half <= ~half;
      end
      queue_count <= queue_count + 2'(fetch) - 2'(take_last);
      check_pending <= fetch;
      check_slot <= queue_tail;
      if (check_pending) begin
        queue_have[check_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      queue_parity[queue_tail] <= trk_word[0];
      queue_line[queue_tail] <= next_line;
    end
    if (check_pending) begin
      queue_check[check_slot] <= cw_rd_data;
    end
  end

  // erased check symbols of this codeword
  assign check_pins = head_parity ? pin_fail_b : pin_fail_a;
  assign check_era = half ? check_pins[15:8] : check_pins[7:0];

  // aligned codeword register
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_read <= 1'b0;
    end else begin
      s0_read <= take_read;
    end
  end

  always_ff @(posedge clk) begin
    if (take_read) begin
      s0_data <= {lane_data_b, lane_data_a};
      s0_check <= half ? head_check[127:64] : head_check[63:0];
      s0_late <= queue_empty;
      s0_era_mask <= {pin_fail_b, pin_fail_a, check_era};
      s0_line <= head_line;
      s0_beat <= half;
    end
  end

  // A record fetched in the cycle of its first pop has its check word one cycle later, so the check follows the data.
  always_ff @(posedge clk) begin
    if (!s0_late) begin
      s1_check <= s0_check;
    end else if (s0_beat) begin
      s1_check <= cw_rd_data[127:64];
    end else begin
      s1_check <= cw_rd_data[63:0];
    end
  end

  assign cw_valid = s0_read;
  assign cw_data = s0_data;
  assign cw_check = s1_check;
  assign cw_era_mask = s0_era_mask;
  assign cw_line = s0_line;
  assign cw_beat = s0_beat;

endmodule
