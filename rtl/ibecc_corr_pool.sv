// Correction unit pool

module ibecc_corr_pool
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // codewords from the decision
  input  logic dec_valid,
  input  logic dec_to_unit,
  input  logic [4:0] dec_line,
  input  logic dec_beat,

  // syndrome read from the return buffer
  output logic [4:0] job_line,
  output logic job_beat,
  input  logic [63:0] job_syn,
  input  logic job_parity,

  input  logic [15:0] pin_fail_a,
  input  logic [15:0] pin_fail_b,

  // results to the return buffer, error patterns in release order
  output logic res_valid,
  output logic [4:0] res_line,
  output logic res_beat,
  output logic res_uncorr,
  output logic [255:0] err_data,
  input  logic err_release
);

  localparam int JOBS = 2 * RB_LINES;
  // Three error slots a unit cover the 25 or so cycles from dispatch to release at one start every 10 cycles.
  localparam int ERR_SLOTS = 3 * CORR_UNITS;
  localparam int SLOT_W = $clog2(ERR_SLOTS);
  localparam int TAGW = 6 + SLOT_W;
  localparam int UNIT_W = (CORR_UNITS > 1) ? $clog2(CORR_UNITS) : 1;

  // job queue
  logic [5:0] job_tag [JOBS];
  logic [5:0] job_wr_ptr;
  logic [5:0] job_rd_ptr;
  logic [5:0] job_count;
  logic job_push;
  logic job_pop;

  // head register
  logic head_valid;
  logic [5:0] head_tag;
  logic head_take;

  // dispatch register
  logic disp_valid;
  logic [63:0] disp_syn;
  logic [39:0] disp_era_mask;
  logic [5:0] disp_tag;
  logic disp_start;
  logic [15:0] check_pins;
  logic [7:0] check_era;

  // error store, one slot per codeword from dispatch to release
  logic [255:0] err_store [ERR_SLOTS];
  logic [SLOT_W-1:0] err_alloc;
  logic [SLOT_W-1:0] err_head;
  logic [SLOT_W:0] err_count;
  logic err_room;

  // units
  logic [CORR_UNITS-1:0] unit_ready;
  logic [CORR_UNITS-1:0] unit_free;
  logic [CORR_UNITS-1:0] unit_start;
  logic [CORR_UNITS-1:0] unit_done;
  logic [CORR_UNITS-1:0] unit_uncorr;
  logic [TAGW-1:0] unit_tag [CORR_UNITS];
  logic [255:0] unit_err [CORR_UNITS];

  // result hold per unit
  logic [CORR_UNITS-1:0] hold_valid;
  logic [CORR_UNITS-1:0] hold_uncorr;
  logic [5:0] hold_tag [CORR_UNITS];
  logic [CORR_UNITS-1:0] hold_grant;
  logic [UNIT_W-1:0] grant_index;

  // Queue every codeword that the erasure path could not settle. The return-buffer credits bound the queue to two
  // codewords a line.
  assign job_push = dec_valid & dec_to_unit;
  assign head_take = head_valid & (~disp_valid | disp_start);
  assign job_pop = (job_count != '0) & (~head_valid | head_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_wr_ptr <= '0;
      job_rd_ptr <= '0;
      job_count <= '0;
    end else begin
      if (job_push) begin
        job_wr_ptr <= (job_wr_ptr == 6'(JOBS - 1)) ? '0 : job_wr_ptr + 6'd1;
      end
      if (job_pop) begin
        job_rd_ptr <= (job_rd_ptr == 6'(JOBS - 1)) ? '0 : job_rd_ptr + 6'd1;
      end
      job_count <= job_count + 6'(job_push) - 6'(job_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_tag[job_wr_ptr] <= {dec_line, dec_beat};
    end
  end

  // queue head
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (job_pop) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      head_tag <= job_tag[job_rd_ptr];
    end
  end

  assign job_line = head_tag[5:1];
  assign job_beat = head_tag[0];

  // Rebuild the erasure mask from the current pin masks, since a mask change in flight may take either value.
  assign check_pins = job_parity ? pin_fail_b : pin_fail_a;
  assign check_era = job_beat ? check_pins[15:8] : check_pins[7:0];

  // dispatch register
  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
    end else if (head_take) begin
      disp_valid <= 1'b1;
    end else if (disp_start) begin
      disp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      disp_syn <= job_syn;
      disp_era_mask <= {pin_fail_b, pin_fail_a, check_era};
      disp_tag <= head_tag;
    end
  end

  // Start the lowest free unit once an error slot is free. Slots go out in dispatch order, which is the release order.
  assign unit_free = unit_ready & ~hold_valid;
  assign err_room = (err_count != (SLOT_W + 1)'(ERR_SLOTS));

  always_comb begin
    unit_start = '0;
    for (int unit = CORR_UNITS - 1; unit >= 0; unit--) begin
      if (unit_free[unit]) begin
        unit_start = '0;
        unit_start[unit] = disp_valid & err_room;
      end
    end
  end

  assign disp_start = disp_valid & err_room & (|unit_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      err_alloc <= '0;
      err_head <= '0;
      err_count <= '0;
    end else begin
      if (disp_start) begin
        err_alloc <= (err_alloc == SLOT_W'(ERR_SLOTS - 1)) ? '0 : err_alloc + 1'b1;
      end
      if (err_release) begin
        err_head <= (err_head == SLOT_W'(ERR_SLOTS - 1)) ? '0 : err_head + 1'b1;
      end
      err_count <= err_count + (SLOT_W + 1)'(disp_start) - (SLOT_W + 1)'(err_release);
    end
  end

  assign err_data = err_store[err_head];

  for (genvar unit = 0; unit < CORR_UNITS; unit++) begin : units
    ibecc_corr_unit #(
      .TAGW(TAGW)
    ) u_corr_unit (
      .clk(clk),
      .rst(rst),
      .start(unit_start[unit]),
      .ready(unit_ready[unit]),
      .syn(disp_syn),
      .era_mask(disp_era_mask),
      .tag_in({disp_tag, err_alloc}),
      .done(unit_done[unit]),
      .tag_out(unit_tag[unit]),
      .uncorrectable(unit_uncorr[unit]),
      .err(unit_err[unit])
    );

    // hold the outcome until the return buffer takes it
    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid[unit] <= 1'b0;
      end else if (unit_done[unit]) begin
        hold_valid[unit] <= 1'b1;
      end else if (hold_grant[unit]) begin
        hold_valid[unit] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (unit_done[unit]) begin
        hold_uncorr[unit] <= unit_uncorr[unit];
        hold_tag[unit] <= unit_tag[unit][TAGW-1:SLOT_W];
      end
    end
  end

  // store error patterns as the units finish
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < CORR_UNITS; unit++) begin
      if (unit_done[unit]) begin
        err_store[unit_tag[unit][SLOT_W-1:0]] <= unit_err[unit];
      end
    end
  end

  // one outcome a cycle, lowest unit first
  always_comb begin
    hold_grant = '0;
    grant_index = '0;
    for (int unit = CORR_UNITS - 1; unit >= 0; unit--) begin
      if (hold_valid[unit]) begin
        hold_grant = '0;
        hold_grant[unit] = 1'b1;
        grant_index = UNIT_W'(unit);
      end
    end
  end

  assign res_valid = |hold_valid;
  assign res_line = hold_tag[grant_index][5:1];
  assign res_beat = hold_tag[grant_index][0];
  assign res_uncorr = hold_uncorr[grant_index];

endmodule
