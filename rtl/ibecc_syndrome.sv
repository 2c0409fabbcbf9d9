// Syndrome calculator

module ibecc_syndrome (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [63:0]  in_check,
  output logic         out_valid,
  output logic [63:0]  out_syn
);

  import ibecc_gf_pkg::*;

  // The first stage sums each group of eight symbols: the check word and the four byte lanes
  // of data. Each group's terms come from one source, so its partial sums can sit beside it.
  localparam int GROUPS = 5;
  localparam int GROUP_BITS = 64;

  // bits of the codeword that feed syndrome bit 8i+r
  function automatic logic [319:0] syndrome_mask(input int i, input logic [2:0] r);
    logic [319:0] mask;
    logic [7:0] weight;
    logic [7:0] column;
    weight = 8'h01;
    for (int n = 0; n < 40; n++) begin
      column = weight;
      for (int b = 0; b < 8; b++) begin
        mask[8*n+b] = column[r];
        column = gf_times_alpha(column);
      end
      for (int k = 0; k < i; k++) begin
        weight = gf_times_alpha(weight);
      end
    end
    return mask;
  endfunction

  logic [319:0] codeword;
  logic [63:0] partial [GROUPS];
  logic [63:0] partial_q [GROUPS];
  logic [63:0] total;
  logic valid_q;

  assign codeword = {in_data, in_check};

  // sum each group
  for (genvar s = 0; s < 64; s++) begin : g_bit
    localparam logic [319:0] MASK = syndrome_mask(s / 8, 3'(s % 8));
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign partial[g][s] = ^(codeword[GROUP_BITS*g +: GROUP_BITS] & MASK[GROUP_BITS*g +: GROUP_BITS]);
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
    out_syn <= total;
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
