// Read return side

module ibecc_return (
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
  output logic rb_credit_return,

  // check word read and fill write
  output logic cw_rd_req,
  output logic [5:0] cw_rd_set,
  output logic [1:0] cw_rd_way,
  output logic [1:0] cw_rd_word,
  input  logic [127:0] cw_rd_data,
  output logic fill_wr_valid,
  output logic fill_wr_half,
  output logic [5:0] fill_wr_set,
  output logic [1:0] fill_wr_way,
  output logic [255:0] fill_wr_data,

  // old-line delivery
  output logic merge_valid,
  input  logic merge_ready,
  output logic merge_beat,
  output logic [5:0] merge_entry,
  output logic [255:0] merge_data,
  output logic merge_uncorrectable,

  // core read port
  output logic core_rd_valid,
  input  logic core_rd_ready,
  output logic [255:0] core_rd_data,
  output logic [7:0] core_rd_id,
  output logic [1:0] core_rd_status,
  output logic core_rd_last,

  // configuration and events
  input  logic [15:0] pin_fail_a,
  input  logic [15:0] pin_fail_b,
  output logic [1:0] ev_corrected_count,
  output logic [1:0] ev_uncorr_count,
  output logic ev_uncorr,
  output logic [27:0] ev_uncorr_addr,
  input  logic test_mode
);

  logic alloc_valid;
  logic [4:0] alloc_line;
  logic [7:0] alloc_id;
  logic alloc_merge;
  logic [5:0] alloc_entry;
  logic [27:0] alloc_addr;
  logic alloc_parity;

  logic cw_valid;
  logic [255:0] cw_data;
  logic [63:0] cw_check;
  logic [39:0] cw_era_mask;
  logic [4:0] cw_line;
  logic cw_beat;

  logic dec_valid;
  logic dec_clean;
  logic dec_fixed;
  logic dec_to_unit;
  logic [255:0] dec_data;
  logic [63:0] dec_syn;
  logic [4:0] dec_line;
  logic dec_beat;

  logic [4:0] job_line;
  logic job_beat;
  logic [63:0] job_syn;
  logic job_parity;

  logic res_valid;
  logic [4:0] res_line;
  logic res_beat;
  logic res_uncorr;
  logic [255:0] err_data;
  logic err_release;

  // lane alignment and check word
  ibecc_rd_align u_rd_align (
    .clk(clk),
    .rst(rst),
    .lane_ready_a(lane_ready_a),
    .lane_empty_a(lane_empty_a),
    .lane_pop_a(lane_pop_a),
    .lane_data_a(lane_data_a),
    .lane_ready_b(lane_ready_b),
    .lane_empty_b(lane_empty_b),
    .lane_pop_b(lane_pop_b),
    .lane_data_b(lane_data_b),
    .seq_a_idle(seq_a_idle),
    .seq_b_idle(seq_b_idle),
    .drained(drained),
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
    .pin_fail_a(pin_fail_a),
    .pin_fail_b(pin_fail_b),
    .alloc_valid(alloc_valid),
    .alloc_line(alloc_line),
    .alloc_id(alloc_id),
    .alloc_merge(alloc_merge),
    .alloc_entry(alloc_entry),
    .alloc_addr(alloc_addr),
    .alloc_parity(alloc_parity),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_check(cw_check),
    .cw_era_mask(cw_era_mask),
    .cw_line(cw_line),
    .cw_beat(cw_beat)
  );

  // syndrome and erasure path
  ibecc_decode_path u_decode_path (
    .clk(clk),
    .rst(rst),
    .in_valid(cw_valid),
    .in_data(cw_data),
    .in_check(cw_check),
    .in_era_mask(cw_era_mask),
    .in_line(cw_line),
    .in_beat(cw_beat),
    .dec_valid(dec_valid),
    .dec_clean(dec_clean),
    .dec_fixed(dec_fixed),
    .dec_to_unit(dec_to_unit),
    .dec_data(dec_data),
    .dec_syn(dec_syn),
    .dec_line(dec_line),
    .dec_beat(dec_beat)
  );

  // correction units
  ibecc_corr_pool u_corr_pool (
    .clk(clk),
    .rst(rst),
    .dec_valid(dec_valid),
    .dec_to_unit(dec_to_unit),
    .dec_line(dec_line),
    .dec_beat(dec_beat),
    .job_line(job_line),
    .job_beat(job_beat),
    .job_syn(job_syn),
    .job_parity(job_parity),
    .pin_fail_a(pin_fail_a),
    .pin_fail_b(pin_fail_b),
    .res_valid(res_valid),
    .res_line(res_line),
    .res_beat(res_beat),
    .res_uncorr(res_uncorr),
    .err_data(err_data),
    .err_release(err_release)
  );

  // return buffer and ports
  ibecc_return_buf u_return_buf (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .alloc_valid(alloc_valid),
    .alloc_line(alloc_line),
    .alloc_id(alloc_id),
    .alloc_merge(alloc_merge),
    .alloc_entry(alloc_entry),
    .alloc_addr(alloc_addr),
    .alloc_parity(alloc_parity),
    .dec_valid(dec_valid),
    .dec_clean(dec_clean),
    .dec_fixed(dec_fixed),
    .dec_to_unit(dec_to_unit),
    .dec_data(dec_data),
    .dec_syn(dec_syn),
    .dec_line(dec_line),
    .dec_beat(dec_beat),
    .res_valid(res_valid),
    .res_line(res_line),
    .res_beat(res_beat),
    .res_uncorr(res_uncorr),
    .err_data(err_data),
    .err_release(err_release),
    .job_line(job_line),
    .job_beat(job_beat),
    .job_syn(job_syn),
    .job_parity(job_parity),
    .core_rd_valid(core_rd_valid),
    .core_rd_ready(core_rd_ready),
    .core_rd_data(core_rd_data),
    .core_rd_id(core_rd_id),
    .core_rd_status(core_rd_status),
    .core_rd_last(core_rd_last),
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_beat(merge_beat),
    .merge_entry(merge_entry),
    .merge_data(merge_data),
    .merge_uncorrectable(merge_uncorrectable),
    .rb_credit_return(rb_credit_return),
    .ev_corrected_count(ev_corrected_count),
    .ev_uncorr_count(ev_uncorr_count),
    .ev_uncorr(ev_uncorr),
    .ev_uncorr_addr(ev_uncorr_addr)
  );

endmodule
