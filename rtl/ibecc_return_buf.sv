// Read return buffer

module ibecc_return_buf
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  // line allocation
  input  logic alloc_valid,
  input  logic [4:0] alloc_line,
  input  logic [7:0] alloc_id,
  input  logic alloc_merge,
  input  logic [5:0] alloc_entry,
  input  logic [27:0] alloc_addr,
  input  logic alloc_parity,

  // decision
  input  logic dec_valid,
  input  logic dec_clean,
  input  logic dec_fixed,
  input  logic dec_to_unit,
  input  logic [255:0] dec_data,
  input  logic [63:0] dec_syn,
  input  logic [4:0] dec_line,
  input  logic dec_beat,

  // correction results and their error patterns in release order
  input  logic res_valid,
  input  logic [4:0] res_line,
  input  logic res_beat,
  input  logic res_uncorr,
  input  logic [255:0] err_data,
  output logic err_release,

  // syndrome read for dispatch
  input  logic [4:0] job_line,
  input  logic job_beat,
  output logic [63:0] job_syn,
  output logic job_parity,

  // core read port
  output logic core_rd_valid,
  input  logic core_rd_ready,
  output logic [255:0] core_rd_data,
  output logic [7:0] core_rd_id,
  output logic [1:0] core_rd_status,
  output logic core_rd_last,

  // old-line delivery
  output logic merge_valid,
  input  logic merge_ready,
  output logic merge_beat,
  output logic [5:0] merge_entry,
  output logic [255:0] merge_data,
  output logic merge_uncorrectable,
  output logic rb_credit_return,

  // events
  output logic [1:0] ev_corrected_count,
  output logic [1:0] ev_uncorr_count,
  output logic ev_uncorr,
  output logic [27:0] ev_uncorr_addr
);

  // line storage
  logic [7:0] line_id [RB_LINES];
  logic line_merge [RB_LINES];
  logic [5:0] line_entry [RB_LINES];
  logic [27:0] line_addr [RB_LINES];
  logic line_parity [RB_LINES];
  logic [1:0][255:0] line_data [RB_LINES];
  logic [1:0][63:0] line_syn [RB_LINES];

  // per-beat state in ungated flops
  logic [RB_LINES-1:0][1:0] final_beat;
  logic [RB_LINES-1:0][1:0] uncorr_beat;
  logic [RB_LINES-1:0][1:0] corr_beat;
  logic [RB_LINES-1:0][1:0] unit_beat;
  logic [RB_LINES-1:0] uncorr_reported;

  logic [4:0] rel_line;
  logic rel_beat;
  logic [2*RB_LINES-1:0] rel_select_q;
  logic [255:0] head_data;

  // read stage
  logic r_valid;
  logic [255:0] r_data;
  logic [1:0] r_status;
  logic [7:0] r_id;
  logic r_merge;
  logic [5:0] r_entry;
  logic r_beat;

  // output stage
  logic o_valid;
  logic [255:0] o_data;
  logic [1:0] o_status;
  logic [7:0] o_id;
  logic o_merge;
  logic [5:0] o_entry;
  logic o_beat;

  logic o_ready;
  logic o_free;
  logic r_to_o;
  logic r_free;
  logic head_final;
  logic r_load;
  logic dec_done;
  logic bypass;
  logic advance;
  logic dec_store;
  logic [1:0] head_status;
  logic head_unit;
  logic [255:0] head_err;
  logic [1:0] dec_status;
  logic first_uncorr;

  // Store every decided codeword, bypassed or not, to keep core_rd_ready away from the clock-gate enables.
  for (genvar line = 0; line < RB_LINES; line++) begin : lines
    logic [1:0] beat_write;

    for (genvar beat = 0; beat < 2; beat++) begin : beats
      assign beat_write[beat] = dec_valid & (dec_line == 5'(line)) & (dec_beat == 1'(beat));
    end

    ibecc_return_line u_line (
      .clk(clk),
      .test_mode(test_mode),
      .meta_write(alloc_valid && alloc_line == 5'(line)),
      .meta_id(alloc_id),
      .meta_merge(alloc_merge),
      .meta_entry(alloc_entry),
      .meta_addr(alloc_addr),
      .meta_parity(alloc_parity),
      .beat_write(beat_write),
      .write_data(dec_data),
      .write_syn(dec_syn),
      .id(line_id[line]),
      .merge(line_merge[line]),
      .entry(line_entry[line]),
      .addr(line_addr[line]),
      .parity(line_parity[line]),
      .data(line_data[line]),
      .syn(line_syn[line])
    );
  end

  // syndrome read for dispatch
  assign job_syn = line_syn[job_line][job_beat];
  assign job_parity = line_parity[job_line];

  // release handshake
  assign o_ready = o_merge ? merge_ready : core_rd_ready;
  assign o_free = ~o_valid | o_ready;
  assign r_to_o = r_valid & o_free;
  assign r_free = ~r_valid | o_free;
  assign head_final = |(final_beat & rel_select_q);
  assign r_load = head_final & r_free;

  // Bypass a finished codeword straight to the output register when it is next in order and nothing is ahead of it.
  assign dec_done = dec_valid & (dec_clean | dec_fixed);
  assign bypass = dec_done & (dec_line == rel_line) & (dec_beat == rel_beat) & ~r_valid & o_free;
  assign advance = r_load | bypass;
  assign dec_store = dec_valid & ~bypass;
  assign dec_status = dec_fixed ? STATUS_CORRECTED : STATUS_CLEAN;

  always_comb begin
    if (|(uncorr_beat & rel_select_q)) begin
      head_status = STATUS_UNCORRECTABLE;
    end else if (|(corr_beat & rel_select_q)) begin
      head_status = STATUS_CORRECTED;
    end else begin
      head_status = STATUS_CLEAN;
    end
  end

  // Keep the release pointer also as a one-hot select of line and beat, bit 2 line + beat, which reads the head
  // codeword without a decoder in the way.
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_line <= '0;
      rel_beat <= 1'b0;
      rel_select_q <= (2 * RB_LINES)'(1);
    end else if (advance) begin
      rel_select_q <= {rel_select_q[2*RB_LINES-2:0], rel_select_q[2*RB_LINES-1]};
      rel_beat <= ~rel_beat;
      if (rel_beat) begin
        if (rel_line == 5'(RB_LINES - 1)) begin
          rel_line <= '0;
        end else begin
          rel_line <= rel_line + 5'd1;
        end
      end
    end
  end

  // beat state
  always_ff @(posedge clk) begin
    if (rst) begin
      final_beat <= '0;
    end else begin
      if (advance) begin
        final_beat[rel_line][rel_beat] <= 1'b0;
      end
      if (dec_store && !dec_to_unit) begin
        final_beat[dec_line][dec_beat] <= 1'b1;
      end
      if (res_valid) begin
        final_beat[res_line][res_beat] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      uncorr_beat[dec_line][dec_beat] <= 1'b0;
      corr_beat[dec_line][dec_beat] <= dec_fixed;
      unit_beat[dec_line][dec_beat] <= dec_to_unit;
    end
    if (res_valid) begin
      uncorr_beat[res_line][res_beat] <= res_uncorr;
      corr_beat[res_line][res_beat] <= ~res_uncorr;
    end
  end

  // Correct a codeword from the units as it leaves. Their error patterns come in the same order as the codewords.
  assign head_unit = |(unit_beat & rel_select_q);
  assign head_err = (head_unit && !(|(uncorr_beat & rel_select_q))) ? err_data : '0;
  assign err_release = r_load & head_unit;

  // read the head codeword
  always_comb begin
    head_data = '0;
    for (int line = 0; line < RB_LINES; line++) begin
      for (int beat = 0; beat < 2; beat++) begin
        head_data = head_data | ({256{rel_select_q[2*line+beat]}} & line_data[line][beat]);
      end
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else if (r_load) begin
      r_valid <= 1'b1;
    end else if (r_to_o) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_load) begin
      r_data <= head_data ^ head_err;
      r_status <= head_status;
      r_id <= line_id[rel_line];
      r_merge <= line_merge[rel_line];
      r_entry <= line_entry[rel_line];
      r_beat <= rel_beat;
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
    end else if (bypass || r_to_o) begin
      o_valid <= 1'b1;
    end else if (o_ready) begin
      o_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      o_data <= dec_data;
      o_status <= dec_status;
      o_id <= line_id[rel_line];
      o_merge <= line_merge[rel_line];
      o_entry <= line_entry[rel_line];
      o_beat <= rel_beat;
    end else if (r_to_o) begin
      o_data <= r_data;
      o_status <= r_status;
      o_id <= r_id;
      o_merge <= r_merge;
      o_entry <= r_entry;
      o_beat <= r_beat;
    end
  end

  assign core_rd_valid = o_valid & ~o_merge & ~rst;
  assign core_rd_data = o_data;
  assign core_rd_id = o_id;
  assign core_rd_status = o_status;
  assign core_rd_last = o_beat;

  assign merge_valid = o_valid & o_merge;
  assign merge_beat = o_beat;
  assign merge_entry = o_entry;
  assign merge_data = o_data;
  assign merge_uncorrectable = (o_status == STATUS_UNCORRECTABLE);

  // credit back after the last beat is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_credit_return <= 1'b0;
    end else begin
      rb_credit_return <= o_valid & o_ready & o_beat;
    end
  end

  // report the first uncorrectable codeword of a line once
  assign first_uncorr = res_valid & res_uncorr & ~uncorr_reported[res_line];

  always_ff @(posedge clk) begin
    if (rst) begin
      uncorr_reported <= '0;
    end else begin
      if (alloc_valid) begin
        uncorr_reported[alloc_line] <= 1'b0;
      end
      if (first_uncorr) begin
        uncorr_reported[res_line] <= 1'b1;
      end
    end
  end

  // event counts
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_corrected_count <= '0;
      ev_uncorr_count <= '0;
      ev_uncorr <= 1'b0;
    end else begin
      ev_corrected_count <= 2'(dec_valid & dec_fixed) + 2'(res_valid && !res_uncorr);
      ev_uncorr_count <= 2'(res_valid & res_uncorr);
      ev_uncorr <= first_uncorr;
    end
  end

  always_ff @(posedge clk) begin
    if (first_uncorr) begin
      ev_uncorr_addr <= line_addr[res_line];
    end
  end

endmodule
