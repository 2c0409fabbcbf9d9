// Syndrome and erasure decode path

module ibecc_decode_path
  import ibecc_pkg::*;
  import ibecc_gf_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // aligned codeword, check word one cycle later
  input  logic in_valid,
  input  logic [255:0] in_data,
  input  logic [63:0] in_check,
  input  logic [39:0] in_era_mask,
  input  logic [4:0] in_line,
  input  logic in_beat,

  // decision
  output logic dec_valid,
  output logic dec_clean,
  output logic dec_fixed,
  output logic dec_to_unit,
  output logic [255:0] dec_data,
  output logic [63:0] dec_syn,
  output logic [4:0] dec_line,
  output logic dec_beat
);

  localparam int DEPTH = SYN_LAT + ERA_LAT;

  // check-symbol bits that feed syndrome bit 8i+r
  function automatic logic [63:0] check_mask(input int i, input logic [2:0] r);
    logic [63:0] mask;
    logic [7:0] column;
    for (int n = 0; n < 8; n++) begin
      column = gf_alpha_pow(i * n);
      for (int b = 0; b < 8; b++) begin
        mask[8*n+b] = column[r];
        column = gf_times_alpha(column);
      end
    end
    return mask;
  endfunction

  logic syn_valid;
  logic [63:0] data_syn;
  logic [63:0] check_syn;
  logic [63:0] check_syn_delay [SYN_LAT-1];
  logic [63:0] syn;
  logic [255:0] err;

  logic [255:0] data_delay [DEPTH];
  logic [39:0] era_delay [SYN_LAT-1];
  logic [63:0] syn_delay [ERA_LAT];
  logic [5:0] tag_delay [DEPTH];

  // Leave the check symbols out of the syndrome unit and add their share after it, so the check word may follow the
  // data by a cycle.
  ibecc_syndrome u_syndrome (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_check(64'h0),
    .out_valid(syn_valid),
    .out_syn(data_syn)
  );

  // syndrome share of the check symbols
  for (genvar s = 0; s < 64; s++) begin : check_bits
    localparam logic [63:0] MASK = check_mask(s / 8, 3'(s % 8));
    assign check_syn[s] = ^(in_check & MASK);
  end

  always_ff @(posedge clk) begin
    check_syn_delay[0] <= check_syn;
    for (int stage = 1; stage < SYN_LAT - 1; stage++) begin
      check_syn_delay[stage] <= check_syn_delay[stage-1];
    end
  end

  assign syn = data_syn ^ check_syn_delay[SYN_LAT-2];

  // The erasure path takes the mask a cycle ahead of the syndromes.
  ibecc_erasure_fix u_erasure_fix (
    .clk(clk),
    .rst(rst),
    .in_valid(syn_valid),
    .in_syn(syn),
    .in_era_mask(era_delay[SYN_LAT-2]),
    .out_valid(dec_valid),
    .out_clean(dec_clean),
    .out_fixed(dec_fixed),
    .out_err(err),
    .out_to_unit(dec_to_unit)
  );

  // delay data, erasures and tag to the decision
  always_ff @(posedge clk) begin
    data_delay[0] <= in_data;
    tag_delay[0] <= {in_line, in_beat};
    era_delay[0] <= in_era_mask;
    for (int stage = 1; stage < DEPTH; stage++) begin
      data_delay[stage] <= data_delay[stage-1];
      tag_delay[stage] <= tag_delay[stage-1];
    end
    for (int stage = 1; stage < SYN_LAT - 1; stage++) begin
      era_delay[stage] <= era_delay[stage-1];
    end
    syn_delay[0] <= syn;
    for (int stage = 1; stage < ERA_LAT; stage++) begin
      syn_delay[stage] <= syn_delay[stage-1];
    end
  end

  // Apply the erasure fix. err is zero unless the codeword was fixed.
  assign dec_data = data_delay[DEPTH-1] ^ err;
  assign dec_syn = syn_delay[ERA_LAT-1];
  assign dec_line = tag_delay[DEPTH-1][5:1];
  assign dec_beat = tag_delay[DEPTH-1][0];

endmodule
