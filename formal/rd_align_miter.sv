// Lane alignment against its mutant

module rd_align_miter
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic lane_ready_a,
  input  logic [1:0] lane_empty_a,
  input  logic [127:0] lane_data_a,
  input  logic lane_ready_b,
  input  logic [1:0] lane_empty_b,
  input  logic [127:0] lane_data_b,
  input  logic seq_a_idle,
  input  logic seq_b_idle,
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
  input  logic [127:0] cw_rd_data,
  input  logic [15:0] pin_fail_a,
  input  logic [15:0] pin_fail_b
);

  // outputs of one unit, gold first
  typedef struct packed {
    logic [1:0] lane_pop_a;
    logic [1:0] lane_pop_b;
    logic drained;
    logic trk_pop;
    logic cw_rd_req;
    logic [5:0] cw_rd_set;
    logic [1:0] cw_rd_way;
    logic [1:0] cw_rd_word;
    logic fill_wr_valid;
    logic fill_wr_half;
    logic [5:0] fill_wr_set;
    logic [1:0] fill_wr_way;
    logic [255:0] fill_wr_data;
    logic alloc_valid;
    logic [4:0] alloc_line;
    logic [7:0] alloc_id;
    logic alloc_merge;
    logic [5:0] alloc_entry;
    logic [27:0] alloc_addr;
    logic alloc_parity;
    logic cw_valid;
    logic [255:0] cw_data;
    logic [39:0] cw_era_mask;
    logic [4:0] cw_line;
    logic cw_beat;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;
  logic [63:0] gold_check;
  logic [63:0] mutant_check;

  ibecc_rd_align u_gold (
    .clk, .rst, .lane_ready_a, .lane_empty_a, .lane_data_a, .lane_ready_b, .lane_empty_b, .lane_data_b,
    .seq_a_idle, .seq_b_idle, .trk_valid, .trk_held, .trk_fill, .trk_line_addr, .trk_set, .trk_way, .trk_word,
    .trk_merge, .trk_entry, .trk_id, .cw_rd_data, .pin_fail_a, .pin_fail_b,
    .lane_pop_a(gold.lane_pop_a), .lane_pop_b(gold.lane_pop_b), .drained(gold.drained), .trk_pop(gold.trk_pop),
    .cw_rd_req(gold.cw_rd_req), .cw_rd_set(gold.cw_rd_set), .cw_rd_way(gold.cw_rd_way),
    .cw_rd_word(gold.cw_rd_word), .fill_wr_valid(gold.fill_wr_valid), .fill_wr_half(gold.fill_wr_half),
    .fill_wr_set(gold.fill_wr_set), .fill_wr_way(gold.fill_wr_way), .fill_wr_data(gold.fill_wr_data),
    .alloc_valid(gold.alloc_valid), .alloc_line(gold.alloc_line), .alloc_id(gold.alloc_id),
    .alloc_merge(gold.alloc_merge), .alloc_entry(gold.alloc_entry), .alloc_addr(gold.alloc_addr),
    .alloc_parity(gold.alloc_parity), .cw_valid(gold.cw_valid), .cw_data(gold.cw_data), .cw_check(gold_check),
    .cw_era_mask(gold.cw_era_mask), .cw_line(gold.cw_line), .cw_beat(gold.cw_beat)
  );

  ibecc_rd_align_mutant u_mutant (
    .clk, .rst, .lane_ready_a, .lane_empty_a, .lane_data_a, .lane_ready_b, .lane_empty_b, .lane_data_b,
    .seq_a_idle, .seq_b_idle, .trk_valid, .trk_held, .trk_fill, .trk_line_addr, .trk_set, .trk_way, .trk_word,
    .trk_merge, .trk_entry, .trk_id, .cw_rd_data, .pin_fail_a, .pin_fail_b,
    .lane_pop_a(mutant.lane_pop_a), .lane_pop_b(mutant.lane_pop_b), .drained(mutant.drained),
    .trk_pop(mutant.trk_pop), .cw_rd_req(mutant.cw_rd_req), .cw_rd_set(mutant.cw_rd_set),
    .cw_rd_way(mutant.cw_rd_way), .cw_rd_word(mutant.cw_rd_word), .fill_wr_valid(mutant.fill_wr_valid),
    .fill_wr_half(mutant.fill_wr_half), .fill_wr_set(mutant.fill_wr_set), .fill_wr_way(mutant.fill_wr_way),
    .fill_wr_data(mutant.fill_wr_data), .alloc_valid(mutant.alloc_valid), .alloc_line(mutant.alloc_line),
    .alloc_id(mutant.alloc_id), .alloc_merge(mutant.alloc_merge), .alloc_entry(mutant.alloc_entry),
    .alloc_addr(mutant.alloc_addr), .alloc_parity(mutant.alloc_parity), .cw_valid(mutant.cw_valid),
    .cw_data(mutant.cw_data), .cw_check(mutant_check), .cw_era_mask(mutant.cw_era_mask),
    .cw_line(mutant.cw_line), .cw_beat(mutant.cw_beat)
  );

  // start in reset
  logic started_q = 1'b0;
  logic valid_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    valid_q <= gold.cw_valid;
  end

  always_comb begin
    if (!started_q) begin
      assume (rst);
    end
  end

  // Compare every output in every cycle, the check word in the cycle after cw_valid, where the decode path takes it.
  always_comb begin
    assert (gold.alloc_line < 5'(RB_LINES));
    assert (gold.cw_line < 5'(RB_LINES));
    assert (gold == mutant);
    if (valid_q) begin
      assert (gold_check == mutant_check);
    end
  end

endmodule
