// Chien search and Forney error values

module ibecc_corr_chien #(
  parameter int TAGW = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            search_start,
  input  logic [71:0]     locator_poly,
  input  logic [63:0]     evaluator,
  input  logic [3:0]      errata_count,
  input  logic            decode_fail,
  input  logic [TAGW-1:0] tag_in,
  output logic            done,
  output logic [TAGW-1:0] tag_out,
  output logic            uncorrectable,
  output logic [255:0]    err
);

  import ibecc_gf_pkg::*;

  // Four positions a cycle. Batches 0 and 1 hold the check symbols and batches 2..9 the data
  // bytes. The stages of two words overlap, so the errata count travels with batch 0.
  localparam int LANES = 4;
  localparam int FIRST_DATA_BATCH = 2;
  localparam int LAST_BATCH = 9;

  // evaluation and step matrices
  // Lane p of a batch evaluates alpha^-(4b+p). The evaluator terms carry an extra alpha^-8n
  // so that the lane result is X^-8 * Omega(X^-1), ready for division.
  function automatic logic [64*9*LANES-1:0] locator_lane_table();
    logic [64*9*LANES-1:0] table_bits;
    for (int p = 0; p < LANES; p++) begin
      for (int i = 0; i < 9; i++) begin
        table_bits[64*(9*p+i) +: 64] = gf_mul_matrix(gf_alpha_pow(-i * p));
      end
    end
    return table_bits;
  endfunction

  function automatic logic [64*8*LANES-1:0] evaluator_lane_table();
    logic [64*8*LANES-1:0] table_bits;
    for (int p = 0; p < LANES; p++) begin
      for (int i = 0; i < 8; i++) begin
        table_bits[64*(8*p+i) +: 64] = gf_mul_matrix(gf_alpha_pow(-(i + 8) * p));
      end
    end
    return table_bits;
  endfunction

  function automatic logic [64*17-1:0] step_table();
    logic [64*17-1:0] table_bits;
    for (int i = 0; i < 9; i++) begin
      table_bits[64*i +: 64] = gf_mul_matrix(gf_alpha_pow(-i * LANES));
    end
    for (int i = 0; i < 8; i++) begin
      table_bits[64*(9+i) +: 64] = gf_mul_matrix(gf_alpha_pow(-(i + 8) * LANES));
    end
    return table_bits;
  endfunction

  localparam logic [64*9*LANES-1:0] LOCATOR_LANE = locator_lane_table();
  localparam logic [64*8*LANES-1:0] EVALUATOR_LANE = evaluator_lane_table();
  localparam logic [64*17-1:0] STEP = step_table();

  logic searching;
  logic [3:0] batch;
  logic [71:0] locator_step;
  logic [63:0] evaluator_step;
  logic [71:0] locator_source;
  logic [63:0] evaluator_source;
  logic [3:0] search_count;
  logic search_fail;
  logic [TAGW-1:0] search_tag;
  logic [3:0] roots_needed;
  logic fail_seen;

  logic [7:0] even_sum [LANES];
  logic [7:0] odd_sum [LANES];
  logic [7:0] omega_sum [LANES];

  logic eval_valid;
  logic [3:0] eval_batch;
  logic [7:0] eval_even [LANES];
  logic [7:0] eval_odd [LANES];
  logic [7:0] eval_omega [LANES];

  logic divide_valid;
  logic [3:0] divide_batch;
  logic [LANES-1:0] divide_root;
  logic [7:0] divide_inverse [LANES];
  logic [7:0] divide_omega [LANES];

  logic [8*LANES-1:0] values;
  logic [2:0] batch_roots;
  logic [255:0] err_bits;

  // sequence the batches
  always_ff @(posedge clk) begin
    if (rst) begin
      searching <= 1'b0;
      batch <= 4'd0;
    end
    else if (search_start) begin
      searching <= 1'b1;
      batch <= 4'd1;
    end
    else if (searching) begin
      searching <= batch != 4'(LAST_BATCH);
      batch <= batch + 4'd1;
    end
  end

  // take batch 0 straight from the solver
  assign locator_source = search_start ? locator_poly : locator_step;
  assign evaluator_source = search_start ? evaluator : evaluator_step;

  // advance the search registers by one batch
  always_ff @(posedge clk) begin
    if (search_start || searching) begin
      for (int i = 0; i < 9; i++) begin
        locator_step[8*i +: 8] <= gf_apply(STEP[64*i +: 64], locator_source[8*i +: 8]);
      end
      for (int i = 0; i < 8; i++) begin
        evaluator_step[8*i +: 8] <= gf_apply(STEP[64*(9+i) +: 64], evaluator_source[8*i +: 8]);
      end
    end
  end

  // evaluate both polynomials in every lane
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      even_sum[p] = 8'h00;
      odd_sum[p] = 8'h00;
      omega_sum[p] = 8'h00;
      for (int i = 0; i < 9; i++) begin
        if (i % 2 == 0) begin
          even_sum[p] ^= gf_apply(LOCATOR_LANE[64*(9*p+i) +: 64], locator_source[8*i +: 8]);
        end
        else begin
          odd_sum[p] ^= gf_apply(LOCATOR_LANE[64*(9*p+i) +: 64], locator_source[8*i +: 8]);
        end
      end
      for (int i = 0; i < 8; i++) begin
        omega_sum[p] ^= gf_apply(EVALUATOR_LANE[64*(8*p+i) +: 64], evaluator_source[8*i +: 8]);
      end
    end
  end

  // register the evaluations
  always_ff @(posedge clk) begin
    if (rst) begin
      eval_valid <= 1'b0;
    end
    else begin
      eval_valid <= search_start || searching;
    end
    eval_batch <= search_start ? 4'd0 : batch;
    eval_even <= even_sum;
    eval_odd <= odd_sum;
    eval_omega <= omega_sum;
  end

  // Find roots and invert the derivative term. The inverse is the table form, because the smaller tower form
  // missed the clock after the lane sums.
  always_ff @(posedge clk) begin
    if (rst) begin
      divide_valid <= 1'b0;
    end
    else begin
      divide_valid <= eval_valid;
    end
    divide_batch <= eval_batch;
    for (int p = 0; p < LANES; p++) begin
      divide_root[p] <= eval_even[p] == eval_odd[p];
      divide_inverse[p] <= gf_inverse_lookup(eval_odd[p]);
      divide_omega[p] <= eval_omega[p];
    end
  end

  // form the error values of the batch
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      values[8*p +: 8] = gf_mul(divide_omega[p], divide_inverse[p]) & {8{divide_root[p]}};
    end
  end

  // count roots of the batch
  always_comb begin
    batch_roots = 3'd0;
    for (int p = 0; p < LANES; p++) begin
      batch_roots = batch_roots + 3'(divide_root[p]);
    end
  end

  // keep the solver result for the count
  always_ff @(posedge clk) begin
    if (search_start) begin
      search_count <= errata_count;
      search_fail <= decode_fail;
      search_tag <= tag_in;
    end
  end

  // collect values, compare root count with the errata count
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      uncorrectable <= 1'b0;
    end
    else begin
      done <= divide_valid && divide_batch == 4'(LAST_BATCH);
      if (divide_valid && divide_batch == 4'(LAST_BATCH)) begin
        uncorrectable <= fail_seen || 4'(batch_roots) != roots_needed;
      end
    end
    if (divide_valid && divide_batch == 4'd0) begin
      roots_needed <= search_count - 4'(batch_roots);
      fail_seen <= search_fail;
      tag_out <= search_tag;
    end
    else if (divide_valid) begin
      roots_needed <= roots_needed - 4'(batch_roots);
    end
    for (int b = FIRST_DATA_BATCH; b <= LAST_BATCH; b++) begin
      if (divide_valid && divide_batch == 4'(b)) begin
        err_bits[8*LANES*(b-FIRST_DATA_BATCH) +: 8*LANES] <= values;
      end
    end
  end

  // hide the values of an uncorrectable word
  assign err = err_bits & {256{!uncorrectable}};

endmodule
