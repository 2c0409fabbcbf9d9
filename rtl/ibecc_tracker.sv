// Read and fill tracker

module ibecc_tracker #(
  parameter int DEPTH = 32,
  parameter int OP_SLOTS = 4
) (
  input  logic clk,
  input  logic rst,
  // record of an issued READ or FILL slot
  input  logic push_valid,
  input  logic push_fill,
  input  logic [27:0] push_line,
  input  logic [5:0] push_set,
  input  logic [1:0] push_way,
  input  logic [1:0] push_word,
  input  logic push_merge,
  input  logic [5:0] push_entry,
  input  logic [7:0] push_id,
  input  logic [OP_SLOTS-1:0] push_wait,
  output logic room,
  // head to the return side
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
  // check-word writes still outstanding
  input  logic [OP_SLOTS-1:0] op_valid,
  // write ordering and eviction pins
  input  logic [27:0] write_line,
  output logic [$clog2(DEPTH):0] reads_ahead,
  output logic [DEPTH-1:0] pin_valid,
  output logic [DEPTH-1:0][7:0] pin_line,
  input  logic test_en
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int RECORD_W = 54;

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] fill_q;
  logic [DEPTH-1:0][27:0] line_q;
  logic [DEPTH-1:0][5:0] set_q;
  logic [DEPTH-1:0][1:0] way_q;
  logic [DEPTH-1:0][OP_SLOTS-1:0] wait_q;
  logic [DEPTH-1:0] record_clk;
  logic [OP_SLOTS-1:0] op_valid_q;
  logic [OP_SLOTS-1:0] op_done;
  logic [INDEX_W-1:0] head_q;
  logic [INDEX_W-1:0] head_next;
  logic [RECORD_W-1:0] push_record;
  logic [RECORD_W-1:0] head_record_q;
  logic [RECORD_W-1:0] record_data [DEPTH];
  logic head_fill;
  logic [27:0] head_line;
  logic [5:0] head_set;
  logic [1:0] head_way;
  logic [1:0] head_word;
  logic head_merge;
  logic [5:0] head_entry;
  logic [7:0] head_id;
  logic [INDEX_W-1:0] tail_q;
  logic [INDEX_W:0] count_q;
  logic head_hold;
  logic [DEPTH-1:0] same_line;
  logic [DEPTH-1:0] line_reads_q;

  assign push_record = {push_fill, push_line, push_set, push_way, push_word, push_merge, push_entry, push_id};

  // store records, each on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_record
    ibecc_clock_gate u_clock_gate (
      .clk(clk),
      .en(push_valid && tail_q == INDEX_W'(i)),
      .test_en(test_en),
      .gclk(record_clk[i])
    );

    logic [RECORD_W-1:0] record_q;

    always_ff @(posedge record_clk[i]) begin
      record_q <= push_record;
    end

    assign record_data[i] = record_q;
    assign {fill_q[i], line_q[i], set_q[i], way_q[i]} = record_q[RECORD_W-1:17];
  end

  // Keep a copy of the head record in a register, loaded from the record behind the head or from the push, so that
  // the check-word read and the fill write start from a flop.
  assign head_next = head_q + 1'b1;

  always_ff @(posedge clk) begin
    if (trk_pop) begin
      head_record_q <= (count_q > (INDEX_W + 1)'(1)) ? record_data[head_next] : push_record;
    end else if (count_q == '0) begin
      head_record_q <= push_record;
    end
  end

  assign {head_fill, head_line, head_set, head_way, head_word, head_merge, head_entry, head_id} = head_record_q;

  // Forget a check-word write once it is done, so a reused slot never holds an older READ again.
  assign op_done = op_valid_q & ~op_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= '0;
    end else begin
      op_valid_q <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && tail_q == INDEX_W'(i)) begin
        wait_q[i] <= push_wait;
      end else begin
        wait_q[i] <= wait_q[i] & ~op_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (push_valid) begin
        valid_q[tail_q] <= 1'b1;
        tail_q <= tail_q + 1'b1;
      end
      if (trk_pop) begin
        valid_q[head_q] <= 1'b0;
        head_q <= head_q + 1'b1;
      end
      count_q <= count_q + (INDEX_W + 1)'(push_valid) - (INDEX_W + 1)'(trk_pop);
    end
  end

  assign room = count_q != (INDEX_W + 1)'(DEPTH);

  // A READ that follows a WRITE of its check word is held until that word is in the cache.
  assign head_hold = ~head_fill & (|(wait_q[head_q] & op_valid));

  assign trk_valid = valid_q[head_q] & ~head_hold;
  assign trk_held = valid_q[head_q] & head_hold;
  assign trk_fill = head_fill;
  assign trk_line_addr = head_line;
  assign trk_set = head_set;
  assign trk_way = head_way;
  assign trk_word = head_word;
  assign trk_merge = head_merge;
  assign trk_entry = head_entry;
  assign trk_id = head_id;

  // Mark the reads of the head WRITE's line, whose check word that WRITE's cache update must wait for.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_line[i] = valid_q[i] & ~fill_q[i] & (line_q[i] == write_line);
      pin_valid[i] = valid_q[i] & ~fill_q[i];
      pin_line[i] = {set_q[i], way_q[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_reads_q <= '0;
    end else begin
      line_reads_q <= same_line;
    end
  end

  // Count the records up to the youngest read of the line, which all leave before that read's check word is read.
  always_comb begin
    reads_ahead = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (line_reads_q[head_q + INDEX_W'(j)] && valid_q[head_q + INDEX_W'(j)]) begin
        reads_ahead = (INDEX_W + 1)'(j + 1);
      end
    end
  end

endmodule
