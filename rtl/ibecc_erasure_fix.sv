// Erasure fast path

module ibecc_erasure_fix (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [63:0]  in_syn,
  input  logic [39:0]  in_era_mask,
  output logic         out_valid,
  output logic         out_clean,
  output logic         out_fixed,
  output logic [255:0] out_err,
  output logic         out_to_unit
);

  import ibecc_gf_pkg::*;

  // Erasures at X1 and X2 explain the syndromes when s1 S(i+2) + s1^2 S(i+1) + s1 X1 X2 S(i) = 0
  // for i = 0..5, with s1 = X1 + X2. The coefficients come from power sums of the mask, which
  // are linear in it, and a single erasure is the case X2 = 0.
  localparam int POSITIONS = 40;
  localparam int COUNT_LEAVES = 64;

  // mask bits of the power sum of alpha^(kn), one row per result bit
  function automatic logic [8*POSITIONS-1:0] power_sum_table(input int power);
    logic [8*POSITIONS-1:0] table_bits;
    logic [7:0] locator;
    for (int n = 0; n < POSITIONS; n++) begin
      locator = gf_alpha_pow(power * n);
      for (int r = 0; r < 8; r++) begin
        table_bits[POSITIONS*r + n] = locator[r];
      end
    end
    return table_bits;
  endfunction

  localparam logic [8*POSITIONS-1:0] SUM1 = power_sum_table(1);
  localparam logic [8*POSITIONS-1:0] SUM2 = power_sum_table(2);
  localparam logic [8*POSITIONS-1:0] SUM3 = power_sum_table(3);

  // multiplier matrices of the data locators alpha^(8+j)
  function automatic logic [64*32-1:0] data_locator_table();
    logic [64*32-1:0] table_bits;
    for (int j = 0; j < 32; j++) begin
      table_bits[64*j +: 64] = gf_mul_matrix(gf_alpha_pow(8 + j));
    end
    return table_bits;
  endfunction

  localparam logic [64*32-1:0] DATA_LOCATOR = data_locator_table();

  logic [COUNT_LEAVES-1:0] padded_mask;
  logic [1:0] count_tree [7][COUNT_LEAVES];
  logic [1:0] erasure_count;
  logic [7:0] sum1;
  logic [7:0] sum2;
  logic [7:0] sum3;
  logic [7:0] syndrome_in [8];
  logic [7:0] partial [6];

  logic [31:0] mask_data_q;
  logic [1:0] mask_count_q;
  logic [7:0] sum1_q;
  logic [7:0] sum2_q;
  logic [7:0] sum3_q;

  logic valid_q;
  logic [63:0] syn_q;
  logic [31:0] data_mask_q;
  logic [1:0] count_q;
  logic [7:0] partial_q [6];
  logic [7:0] product_q;
  logic [7:0] inverse_q;

  logic [7:0] syndrome [8];
  logic [7:0] recurrence [6];
  logic pair_explained;
  logic single_explained;
  logic [7:0] scaled_first;
  logic [7:0] scaled_second;
  logic clean;
  logic fixed;
  logic [255:0] values;

  // count erasures, saturating at three
  assign padded_mask = COUNT_LEAVES'(in_era_mask);

  always_comb begin
    for (int n = 0; n < COUNT_LEAVES; n++) begin
      count_tree[0][n] = {1'b0, padded_mask[n]};
    end
    for (int level = 1; level < 7; level++) begin
      for (int n = 0; n < COUNT_LEAVES; n++) begin
        if (n < (COUNT_LEAVES >> level)) begin
          count_tree[level][n] = (3'(count_tree[level-1][2*n]) + 3'(count_tree[level-1][2*n+1]) > 3'd3)
                                 ? 2'd3 : count_tree[level-1][2*n] + count_tree[level-1][2*n+1];
        end
        else begin
          count_tree[level][n] = 2'd0;
        end
      end
    end
    erasure_count = count_tree[6][0];
  end

  // form the power sums of the erased locators
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      sum1[r] = ^(in_era_mask & SUM1[POSITIONS*r +: POSITIONS]);
      sum2[r] = ^(in_era_mask & SUM2[POSITIONS*r +: POSITIONS]);
      sum3[r] = ^(in_era_mask & SUM3[POSITIONS*r +: POSITIONS]);
    end
  end

  // The mask comes one cycle ahead of its syndromes, so its power sums are registered before they meet them.
  always_ff @(posedge clk) begin
    mask_data_q <= in_era_mask[39:8];
    mask_count_q <= erasure_count;
    sum1_q <= sum1;
    sum2_q <= sum2;
    sum3_q <= sum3;
  end

  // start the check with the terms linear in the mask
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      syndrome_in[i] = in_syn[8*i +: 8];
    end
    for (int i = 0; i < 6; i++) begin
      partial[i] = gf_mul(syndrome_in[i+2], sum1_q) ^ gf_mul(syndrome_in[i+1], sum2_q);
    end
  end

  // register the mask terms and the syndromes
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end
    else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    syn_q <= in_syn;
    data_mask_q <= mask_data_q;
    count_q <= mask_count_q;
    partial_q <= partial;
    product_q <= sum3_q ^ gf_mul(sum1_q, sum2_q);
    inverse_q <= gf_inverse_lookup(sum1_q);
  end

  // finish the check
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      syndrome[i] = syn_q[8*i +: 8];
    end
    for (int i = 0; i < 6; i++) begin
      recurrence[i] = partial_q[i] ^ gf_mul(syndrome[i], product_q);
    end
    pair_explained = 1'b1;
    for (int i = 0; i < 6; i++) begin
      pair_explained &= recurrence[i] == 8'h00;
    end
  end

  // solve the values, e(n) = (S1 + X(n) S0) / s1 + S0
  // For a single erasure the same formula at X = 0 must give zero.
  assign scaled_first = gf_mul(syndrome[0], inverse_q);
  assign scaled_second = gf_mul(syndrome[1], inverse_q);
  assign single_explained = scaled_second == syndrome[0];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      values[8*j +: 8] = (scaled_second ^ syndrome[0] ^ gf_apply(DATA_LOCATOR[64*j +: 64], scaled_first))
                         & {8{data_mask_q[j]}};
    end
  end

  // decide and register the outcome
  assign clean = syn_q == 64'h0;
  assign fixed = !clean && pair_explained && (count_q == 2'd2 || (count_q == 2'd1 && single_explained));

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_clean <= 1'b0;
      out_fixed <= 1'b0;
      out_to_unit <= 1'b0;
    end
    else begin
      out_valid <= valid_q;
      out_clean <= valid_q && clean;
      out_fixed <= valid_q && fixed;
      out_to_unit <= valid_q && !clean && !fixed;
    end
  end

  always_ff @(posedge clk) begin
    out_err <= values & {256{fixed}};
  end

endmodule
