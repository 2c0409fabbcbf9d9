// Lookup source queue

module ibecc_source_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit HOLD = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic push_hold,
  input  logic [5:0] push_hold_tag,
  input  logic release_valid,
  input  logic [5:0] release_tag,
  output logic hold_busy,
  output logic [5:0] hold_tag,
  output logic full,
  output logic empty,
  output logic [$clog2(DEPTH):0] count,
  output logic lookup_valid,
  output logic [WIDTH-1:0] lookup_data,
  input  logic lookup_take,
  input  logic commit,
  input  logic rewind,
  output logic [DEPTH-1:0] pending,
  output logic [DEPTH-1:0][WIDTH-1:0] slot_data
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] data_q;
  logic [INDEX_W:0] write_ptr_q;
  logic [INDEX_W:0] lookup_ptr_q;
  logic [INDEX_W:0] commit_ptr_q;
  logic [DEPTH-1:0][INDEX_W-1:0] offset;
  logic head_held;

  // store entries
  always_ff @(posedge clk) begin
    if (push_valid) begin
      data_q[write_ptr_q[INDEX_W-1:0]] <= push_data;
    end
  end

  // The lookup pointer runs ahead of the commit pointer while lookups are in flight; a retried lookup rewinds it.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      lookup_ptr_q <= '0;
      commit_ptr_q <= '0;
    end else begin
      if (push_valid) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (commit) begin
        commit_ptr_q <= commit_ptr_q + 1'b1;
      end
      if (rewind) begin
        lookup_ptr_q <= commit_ptr_q;
      end else if (lookup_take) begin
        lookup_ptr_q <= lookup_ptr_q + 1'b1;
      end
    end
  end

  assign count = write_ptr_q - commit_ptr_q;
  assign full = count == (INDEX_W + 1)'(DEPTH);
  assign empty = count == '0;
  assign lookup_valid = (lookup_ptr_q != write_ptr_q) & ~head_held;
  assign lookup_data = data_q[lookup_ptr_q[INDEX_W-1:0]];
  assign slot_data = data_q;

  // Hold slots at the lookup head until their tag is released. All held slots share one tag, so a push with
  // another tag must wait while any slot is held. A release never meets a push of its own tag.
  if (HOLD) begin : g_hold
    logic [DEPTH-1:0] held_q;
    logic [5:0] tag_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        held_q <= '0;
      end else begin
        if (release_valid && tag_q == release_tag) begin
          held_q <= '0;
        end
        if (push_valid) begin
          held_q[write_ptr_q[INDEX_W-1:0]] <= push_hold;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push_valid && push_hold) begin
        tag_q <= push_hold_tag;
      end
    end

    assign head_held = held_q[lookup_ptr_q[INDEX_W-1:0]];
    assign hold_busy = |held_q;
    assign hold_tag = tag_q;
  end else begin : g_no_hold
    // verilator lint_off UNUSEDSIGNAL
    logic hold_unused;
    // verilator lint_on UNUSEDSIGNAL

    assign hold_unused = ^{push_hold, push_hold_tag, release_valid, release_tag};
    assign head_held = 1'b0;
    assign hold_busy = 1'b0;
    assign hold_tag = '0;
  end

  // mark uncommitted slots
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      offset[i] = INDEX_W'(i) - commit_ptr_q[INDEX_W-1:0];
      pending[i] = {1'b0, offset[i]} < count;
    end
  end

endmodule
