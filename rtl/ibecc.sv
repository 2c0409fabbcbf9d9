// In-band ECC engine

module ibecc (
  // core clock and reset
  input  logic clk_core,
  input  logic rst_n,

  // core request
  input  logic core_req_valid,
  output logic core_req_ready,
  input  logic [27:0] core_req_addr,
  input  logic [7:0] core_req_id,
  input  logic core_req_write,

  // core write data
  input  logic core_wr_valid,
  output logic core_wr_ready,
  input  logic [255:0] core_wr_data,
  input  logic [31:0] core_wr_strb,

  // core read data
  output logic core_rd_valid,
  input  logic core_rd_ready,
  output logic [255:0] core_rd_data,
  output logic [7:0] core_rd_id,
  output logic [1:0] core_rd_status,
  output logic core_rd_last,

  // core write acknowledge
  output logic core_wack_valid,
  input  logic core_wack_ready,
  output logic [7:0] core_wack_id,
  output logic [1:0] core_wack_status,

  // PHY lane, channel A
  input  logic rclk_a,
  input  logic phy_a_rvalid,
  input  logic [127:0] phy_a_rdata,
  input  logic [15:0] phy_a_rdmi,
  output logic wclk_a,
  output logic phy_a_wvalid,
  output logic [127:0] phy_a_wdata,
  output logic [15:0] phy_a_wdmi,

  // PHY lane, channel B
  input  logic rclk_b,
  input  logic phy_b_rvalid,
  input  logic [127:0] phy_b_rdata,
  input  logic [15:0] phy_b_rdmi,
  output logic wclk_b,
  output logic phy_b_wvalid,
  output logic [127:0] phy_b_wdata,
  output logic [15:0] phy_b_wdmi,

  // sequencer, channel A
  output logic seq_a_valid,
  input  logic seq_a_ready,
  output logic seq_a_write,
  output logic seq_a_mask,
  output logic [27:0] seq_a_addr,
  input  logic seq_a_idle,

  // sequencer, channel B
  output logic seq_b_valid,
  input  logic seq_b_ready,
  output logic seq_b_write,
  output logic seq_b_mask,
  output logic [27:0] seq_b_addr,
  input  logic seq_b_idle,

  // register port
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_err,
  output logic reg_irq,

  // scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic rst_n_sync;
  logic rst;

  // read lanes
  logic lane_ready_a;
  logic lane_ready_b;
  logic [1:0] lane_empty_a;
  logic [1:0] lane_empty_b;
  logic [1:0] lane_pop_a;
  logic [1:0] lane_pop_b;
  logic [127:0] lane_data_a;
  logic [127:0] lane_data_b;
  logic drained;

  // configuration and events
  logic cfg_enable;
  logic flush_start;
  logic flush_busy;
  logic ev_flush_done;
  logic [27:0] cfg_chk_base;
  logic [3:0] cfg_write_lat;
  logic [15:0] pin_fail_a;
  logic [15:0] pin_fail_b;
  logic [1:0] ev_corrected_count;
  logic [1:0] ev_uncorr_count;
  logic ev_uncorr;
  logic [27:0] ev_uncorr_addr;
  logic ev_poison;
  logic [27:0] ev_poison_addr;

  // register bank handshake
  logic bank_req;
  logic bank_write;
  logic [7:0] bank_addr;
  logic [31:0] bank_wdata;
  logic bank_stale;
  logic bank_done;
  logic [31:0] bank_rdata;
  logic bank_err;
  logic bank_irq;

  // write-data queues
  logic wq_push_valid;
  logic [255:0] wq_a_push_data;
  logic [1:0] wq_a_push_mask;
  logic [255:0] wq_b_push_data;
  logic [1:0] wq_b_push_mask;
  logic [3:0] wq_a_free;
  logic [3:0] wq_b_free;

  // tracker head
  logic trk_valid;
  logic trk_held;
  logic trk_fill;
  logic [27:0] trk_line_addr;
  logic [5:0] trk_set;
  logic [1:0] trk_way;
  logic [1:0] trk_word;
  logic trk_merge;
  logic [5:0] trk_entry;
  logic [7:0] trk_id;
  logic trk_pop;
  logic rb_credit_return;

  // check-word read and fill write
  logic cw_rd_req;
  logic [5:0] cw_rd_set;
  logic [1:0] cw_rd_way;
  logic [1:0] cw_rd_word;
  logic [127:0] cw_rd_data;
  logic fill_wr_valid;
  logic fill_wr_half;
  logic [5:0] fill_wr_set;
  logic [1:0] fill_wr_way;
  logic [255:0] fill_wr_data;

  // old-line delivery
  logic merge_valid;
  logic merge_ready;
  logic merge_beat;
  logic [5:0] merge_entry;
  logic [255:0] merge_data;
  logic merge_uncorrectable;

  // core reset
  ibecc_reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_n_async(rst_n),
    .rst_n_sync(rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // read capture and crossing
  ibecc_rd_channel u_rd_channel_a (
    .rclk(rclk_a),
    .rst_n(rst_n),
    .phy_rvalid(phy_a_rvalid),
    .phy_rdata(phy_a_rdata),
    .clk_core(clk_core),
    .core_rst(rst),
    .lane_ready(lane_ready_a),
    .lane_empty(lane_empty_a),
    .lane_pop(lane_pop_a),
    .lane_data(lane_data_a),
    .test_mode(test_mode)
  );

  ibecc_rd_channel u_rd_channel_b (
    .rclk(rclk_b),
    .rst_n(rst_n),
    .phy_rvalid(phy_b_rvalid),
    .phy_rdata(phy_b_rdata),
    .clk_core(clk_core),
    .core_rst(rst),
    .lane_ready(lane_ready_b),
    .lane_empty(lane_empty_b),
    .lane_pop(lane_pop_b),
    .lane_data(lane_data_b),
    .test_mode(test_mode)
  );

  // write-data queues
  ibecc_wr_queue u_wr_queue_a (
    .clk(clk_core),
    .rst(rst),
    .push_valid(wq_push_valid),
    .push_data(wq_a_push_data),
    .push_mask(wq_a_push_mask),
    .free_count(wq_a_free),
    .accepted(seq_a_valid & seq_a_ready & seq_a_write),
    .write_lat(cfg_write_lat),
    .phy_wvalid(phy_a_wvalid),
    .phy_wdata(phy_a_wdata),
    .phy_wdmi(phy_a_wdmi),
    .test_en(test_mode)
  );

  ibecc_wr_queue u_wr_queue_b (
    .clk(clk_core),
    .rst(rst),
    .push_valid(wq_push_valid),
    .push_data(wq_b_push_data),
    .push_mask(wq_b_push_mask),
    .free_count(wq_b_free),
    .accepted(seq_b_valid & seq_b_ready & seq_b_write),
    .write_lat(cfg_write_lat),
    .phy_wvalid(phy_b_wvalid),
    .phy_wdata(phy_b_wdata),
    .phy_wdmi(phy_b_wdmi),
    .test_en(test_mode)
  );

  // forwarded write clocks
  ibecc_wclk_fwd u_wclk_fwd_a (
    .clk_core(clk_core),
    .enable(cfg_enable),
    .test_en(test_mode),
    .wclk(wclk_a)
  );

  ibecc_wclk_fwd u_wclk_fwd_b (
    .clk_core(clk_core),
    .enable(cfg_enable),
    .test_en(test_mode),
    .wclk(wclk_b)
  );

  // register port and bank
  ibecc_cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .reg_irq(reg_irq),
    .clk_core(clk_core),
    .core_rst(rst),
    .bank_req(bank_req),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_stale(bank_stale),
    .bank_done(bank_done),
    .bank_rdata(bank_rdata),
    .bank_err(bank_err),
    .bank_irq(bank_irq),
    .test_mode(test_mode)
  );

  ibecc_regs u_regs (
    .clk(clk_core),
    .rst(rst),
    .bank_req(bank_req),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_stale(bank_stale),
    .bank_done(bank_done),
    .bank_rdata(bank_rdata),
    .bank_err(bank_err),
    .bank_irq(bank_irq),
    .cfg_enable(cfg_enable),
    .flush_start(flush_start),
    .cfg_chk_base(cfg_chk_base),
    .cfg_write_lat(cfg_write_lat),
    .pin_fail_a(pin_fail_a),
    .pin_fail_b(pin_fail_b),
    .flush_busy(flush_busy),
    .ev_flush_done(ev_flush_done),
    .drained(drained),
    .lane_ready_a(lane_ready_a),
    .lane_ready_b(lane_ready_b),
    .seq_a_idle(seq_a_idle),
    .seq_b_idle(seq_b_idle),
    .ev_corrected_count(ev_corrected_count),
    .ev_uncorr_count(ev_uncorr_count),
    .ev_uncorr(ev_uncorr),
    .ev_uncorr_addr(ev_uncorr_addr),
    .ev_poison(ev_poison),
    .ev_poison_addr(ev_poison_addr)
  );

  // write merge, cache and scheduler
  ibecc_issue u_issue (
    .clk(clk_core),
    .rst(rst),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_write(core_req_write),
    .core_wr_valid(core_wr_valid),
    .core_wr_ready(core_wr_ready),
    .core_wr_data(core_wr_data),
    .core_wr_strb(core_wr_strb),
    .core_wack_valid(core_wack_valid),
    .core_wack_ready(core_wack_ready),
    .core_wack_id(core_wack_id),
    .core_wack_status(core_wack_status),
    .seq_a_valid(seq_a_valid),
    .seq_a_ready(seq_a_ready),
    .seq_a_write(seq_a_write),
    .seq_a_mask(seq_a_mask),
    .seq_a_addr(seq_a_addr),
    .seq_b_valid(seq_b_valid),
    .seq_b_ready(seq_b_ready),
    .seq_b_write(seq_b_write),
    .seq_b_mask(seq_b_mask),
    .seq_b_addr(seq_b_addr),
    .cfg_enable(cfg_enable),
    .cfg_chk_base(cfg_chk_base),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .ev_flush_done(ev_flush_done),
    .ev_poison(ev_poison),
    .ev_poison_addr(ev_poison_addr),
    .drained(drained),
    .lane_ready_a(lane_ready_a),
    .lane_ready_b(lane_ready_b),
    .wq_push_valid(wq_push_valid),
    .wq_a_push_data(wq_a_push_data),
    .wq_a_push_mask(wq_a_push_mask),
    .wq_b_push_data(wq_b_push_data),
    .wq_b_push_mask(wq_b_push_mask),
    .wq_a_free(wq_a_free),
    .wq_b_free(wq_b_free),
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
    .rb_credit_return(rb_credit_return),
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
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_beat(merge_beat),
    .merge_entry(merge_entry),
    .merge_data(merge_data),
    .merge_uncorrectable(merge_uncorrectable),
    .test_mode(test_mode)
  );

  // read return side
  ibecc_return u_return (
    .clk(clk_core),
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
    .rb_credit_return(rb_credit_return),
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
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_beat(merge_beat),
    .merge_entry(merge_entry),
    .merge_data(merge_data),
    .merge_uncorrectable(merge_uncorrectable),
    .core_rd_valid(core_rd_valid),
    .core_rd_ready(core_rd_ready),
    .core_rd_data(core_rd_data),
    .core_rd_id(core_rd_id),
    .core_rd_status(core_rd_status),
    .core_rd_last(core_rd_last),
    .pin_fail_a(pin_fail_a),
    .pin_fail_b(pin_fail_b),
    .ev_corrected_count(ev_corrected_count),
    .ev_uncorr_count(ev_uncorr_count),
    .ev_uncorr(ev_uncorr),
    .ev_uncorr_addr(ev_uncorr_addr),
    .test_mode(test_mode)
  );

  // Tie the chain outputs low until the chains are stitched. scan_en and scan_in are taken by the stitched netlist.
  assign scan_out = '0;

endmodule
