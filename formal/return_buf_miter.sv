// Return buffer use of the decode path's data

module return_buf_miter
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic alloc_valid,
  input  logic [4:0] alloc_line,
  input  logic [7:0] alloc_id,
  input  logic alloc_merge,
  input  logic [5:0] alloc_entry,
  input  logic [27:0] alloc_addr,
  input  logic alloc_parity,
  input  logic dec_valid,
  input  logic dec_clean,
  input  logic dec_fixed,
  input  logic dec_to_unit,
  input  logic [255:0] data_a,
  input  logic [255:0] data_b,
  input  logic [63:0] syn_a,
  input  logic [63:0] syn_b,
  input  logic [4:0] dec_line,
  input  logic dec_beat,
  input  logic res_valid,
  input  logic [4:0] res_line,
  input  logic res_beat,
  input  logic res_uncorr,
  input  logic [255:0] err_data,
  input  logic [4:0] job_line,
  input  logic job_beat,
  input  logic core_rd_ready,
  input  logic merge_ready
);

  // outputs of one buffer
  typedef struct packed {
    logic err_release;
    logic [63:0] job_syn;
    logic job_parity;
    logic core_rd_valid;
    logic [255:0] core_rd_data;
    logic [7:0] core_rd_id;
    logic [1:0] core_rd_status;
    logic core_rd_last;
    logic merge_valid;
    logic merge_beat;
    logic [5:0] merge_entry;
    logic [255:0] merge_data;
    logic merge_uncorrectable;
    logic rb_credit_return;
    logic [1:0] ev_corrected_count;
    logic [1:0] ev_uncorr_count;
    logic ev_uncorr;
    logic [27:0] ev_uncorr_addr;
  } outputs_t;

  outputs_t buffer_a;
  outputs_t buffer_b;

  // Test mode stays off; its open clock gates store whatever the write port carries.
  ibecc_return_buf u_a (
    .clk, .rst, .test_mode(1'b0), .alloc_valid, .alloc_line, .alloc_id, .alloc_merge, .alloc_entry, .alloc_addr,
    .alloc_parity, .dec_valid, .dec_clean, .dec_fixed, .dec_to_unit, .dec_data(data_a), .dec_syn(syn_a), .dec_line,
    .dec_beat, .res_valid, .res_line, .res_beat, .res_uncorr, .err_data, .job_line, .job_beat, .core_rd_ready,
    .merge_ready,
    .err_release(buffer_a.err_release), .job_syn(buffer_a.job_syn), .job_parity(buffer_a.job_parity),
    .core_rd_valid(buffer_a.core_rd_valid), .core_rd_data(buffer_a.core_rd_data), .core_rd_id(buffer_a.core_rd_id),
    .core_rd_status(buffer_a.core_rd_status), .core_rd_last(buffer_a.core_rd_last),
    .merge_valid(buffer_a.merge_valid), .merge_beat(buffer_a.merge_beat), .merge_entry(buffer_a.merge_entry),
    .merge_data(buffer_a.merge_data), .merge_uncorrectable(buffer_a.merge_uncorrectable),
    .rb_credit_return(buffer_a.rb_credit_return), .ev_corrected_count(buffer_a.ev_corrected_count),
    .ev_uncorr_count(buffer_a.ev_uncorr_count), .ev_uncorr(buffer_a.ev_uncorr),
    .ev_uncorr_addr(buffer_a.ev_uncorr_addr)
  );

  ibecc_return_buf u_b (
    .clk, .rst, .test_mode(1'b0), .alloc_valid, .alloc_line, .alloc_id, .alloc_merge, .alloc_entry, .alloc_addr,
    .alloc_parity, .dec_valid, .dec_clean, .dec_fixed, .dec_to_unit, .dec_data(data_b), .dec_syn(syn_b), .dec_line,
    .dec_beat, .res_valid, .res_line, .res_beat, .res_uncorr, .err_data, .job_line, .job_beat, .core_rd_ready,
    .merge_ready,
    .err_release(buffer_b.err_release), .job_syn(buffer_b.job_syn), .job_parity(buffer_b.job_parity),
    .core_rd_valid(buffer_b.core_rd_valid), .core_rd_data(buffer_b.core_rd_data), .core_rd_id(buffer_b.core_rd_id),
    .core_rd_status(buffer_b.core_rd_status), .core_rd_last(buffer_b.core_rd_last),
    .merge_valid(buffer_b.merge_valid), .merge_beat(buffer_b.merge_beat), .merge_entry(buffer_b.merge_entry),
    .merge_data(buffer_b.merge_data), .merge_uncorrectable(buffer_b.merge_uncorrectable),
    .rb_credit_return(buffer_b.rb_credit_return), .ev_corrected_count(buffer_b.ev_corrected_count),
    .ev_uncorr_count(buffer_b.ev_uncorr_count), .ev_uncorr(buffer_b.ev_uncorr),
    .ev_uncorr_addr(buffer_b.ev_uncorr_addr)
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

  // Line numbers come from the lane alignment's allocation, which wraps at RB_LINES. The lane alignment proof
  // asserts that for alloc_line and cw_line, and the correction units only carry cw_line on.
  always_comb begin
    assume (alloc_line < 5'(RB_LINES));
    assume (dec_line < 5'(RB_LINES));
    assume (res_line < 5'(RB_LINES));
    assume (job_line < 5'(RB_LINES));
  end

  // The decode path's data and syndromes agree while dec_valid is 1.
  always_comb begin
    if (dec_valid) begin
      assume (data_a == data_b);
      assume (syn_a == syn_b);
    end
  end

  // Give both copies the same line contents, which the return line proof shows while their line inputs agree as
  // asserted here.
  for (genvar l = 0; l < RB_LINES; l++) begin : g_line
    always_comb begin
      assume (u_a.lines[l].u_line.id == u_b.lines[l].u_line.id);
      assume (u_a.lines[l].u_line.merge == u_b.lines[l].u_line.merge);
      assume (u_a.lines[l].u_line.entry == u_b.lines[l].u_line.entry);
      assume (u_a.lines[l].u_line.addr == u_b.lines[l].u_line.addr);
      assume (u_a.lines[l].u_line.parity == u_b.lines[l].u_line.parity);
      assume (u_a.lines[l].u_line.data == u_b.lines[l].u_line.data);
      assume (u_a.lines[l].u_line.syn == u_b.lines[l].u_line.syn);
      assert (u_a.lines[l].u_line.meta_write == u_b.lines[l].u_line.meta_write);
      assert (u_a.lines[l].u_line.meta_id == u_b.lines[l].u_line.meta_id);
      assert (u_a.lines[l].u_line.meta_merge == u_b.lines[l].u_line.meta_merge);
      assert (u_a.lines[l].u_line.meta_entry == u_b.lines[l].u_line.meta_entry);
      assert (u_a.lines[l].u_line.meta_addr == u_b.lines[l].u_line.meta_addr);
      assert (u_a.lines[l].u_line.meta_parity == u_b.lines[l].u_line.meta_parity);
      assert (u_a.lines[l].u_line.beat_write == u_b.lines[l].u_line.beat_write);
      if (u_a.lines[l].u_line.beat_write != '0) begin
        assert (u_a.lines[l].u_line.write_data == u_b.lines[l].u_line.write_data);
        assert (u_a.lines[l].u_line.write_syn == u_b.lines[l].u_line.write_syn);
      end
    end
  end

  // registers of both copies, which makes the comparison inductive
  `define SAME(name) assert (u_a.name == u_b.name);
  always_comb begin
    assert (u_a.rel_line < 5'(RB_LINES));
    `SAME(final_beat)
    `SAME(uncorr_beat)
    `SAME(corr_beat)
    `SAME(unit_beat)
    `SAME(uncorr_reported)
    `SAME(rel_line)
    `SAME(rel_beat)
    `SAME(rel_select_q)
    `SAME(r_valid)
    `SAME(r_data)
    `SAME(r_status)
    `SAME(r_id)
    `SAME(r_merge)
    `SAME(r_entry)
    `SAME(r_beat)
    `SAME(o_valid)
    `SAME(o_data)
    `SAME(o_status)
    `SAME(o_id)
    `SAME(o_merge)
    `SAME(o_entry)
    `SAME(o_beat)
    `SAME(rb_credit_return)
    `SAME(ev_corrected_count)
    `SAME(ev_uncorr_count)
    `SAME(ev_uncorr)
    `SAME(ev_uncorr_addr)
  end
  `undef SAME

  always_comb begin
    assert (buffer_a == buffer_b);
  end

endmodule
