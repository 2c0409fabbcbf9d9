// Reed-Solomon encoder

module ibecc_encoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [63:0]  out_check
);

  import ibecc_gf_pkg::*;

  // The first stage sums each 64-bit slice of the data, the width of one write-merge macro.
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 64;

  // generator g(x) = (x + 1)(x + alpha)...(x + alpha^7), coefficient k in bits [8k+7:8k]
  function automatic logic [71:0] generator_poly();
    logic [71:0] poly;
    poly = 72'h01;
    for (int root = 0; root < 8; root++) begin
      for (int k = 8; k > 0; k--) begin
        poly[8*k +: 8] = poly[8*(k-1) +: 8] ^ gf_mul(poly[8*k +: 8], gf_alpha_pow(root));
      end
      poly[7:0] = gf_mul(poly[7:0], gf_alpha_pow(root));
    end
    return poly;
  endfunction

  // remainder of x^(8+j) divided by g(x) for every data byte j
  function automatic logic [32*64-1:0] remainder_table();
    logic [32*64-1:0] table_bits;
    logic [71:0] generator;
    logic [63:0] remainder;
    logic [7:0] top;
    generator = generator_poly();
    remainder = generator[63:0];
    for (int j = 0; j < 32; j++) begin
      table_bits[64*j +: 64] = remainder;
      top = remainder[63:56];
      remainder = {remainder[55:0], 8'h00};
      for (int k = 0; k < 8; k++) begin
        remainder[8*k +: 8] ^= gf_mul(top, generator[8*k +: 8]);
      end
    end
    return table_bits;
  endfunction

  localparam logic [32*64-1:0] REMAINDER = remainder_table();

  // bits of the data that feed check bit 8i+r
  function automatic logic [255:0] check_mask(input int i, input logic [2:0] r);
    logic [255:0] mask;
    logic [7:0] column;
    for (int j = 0; j < 32; j++) begin
      column = REMAINDER[64*j + 8*i +: 8];
      for (int b = 0; b < 8; b++) begin
        mask[8*j+b] = column[r];
        column = gf_times_alpha(column);
      end
    end
    return mask;
  endfunction

  logic [63:0] partial [GROUPS];
  logic [63:0] partial_q [GROUPS];
  logic [63:0] total;
  logic valid_q;

  // sum each group
  for (genvar s = 0; s < 64; s++) begin : g_bit
    localparam logic [255:0] MASK = check_mask(s / 8, 3'(s % 8));
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign partial[g][s] = ^(in_data[GROUP_BITS*g +: GROUP_BITS] & MASK[GROUP_BITS*g +: GROUP_BITS]);
    end
  end

  // add the group sums
  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total ^= partial_q[g];
    end
  end

  // register both stages
  always_ff @(posedge clk) begin
    partial_q <= partial;
    out_check <= total;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      valid_q <= in_valid;
      out_valid <= valid_q;
    end
  end

endmodule
