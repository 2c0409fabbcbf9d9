// Decode path with an unknown check word off its cycle

// CHECK_DELAY 1 leaves the check word unknown except in the cycle after in_valid, where lane alignment guarantees
// it; 0 keeps it only in the cycle of in_valid, which must fail.
module decode_check_x #(
  parameter bit CHECK_DELAY = 1'b1
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [255:0] in_data,
  input  logic [63:0] check,
  input  logic [39:0] in_era_mask,
  input  logic [4:0] in_line,
  input  logic in_beat,
  output logic dec_valid,
  output logic dec_clean,
  output logic dec_fixed,
  output logic dec_to_unit,
  output logic [255:0] dec_data,
  output logic [63:0] dec_syn,
  output logic [4:0] dec_line,
  output logic dec_beat
);

  logic valid_q;
  logic check_known;

  always_ff @(posedge clk) begin
    valid_q <= in_valid;
  end

  assign check_known = CHECK_DELAY ? valid_q : in_valid;

  ibecc_decode_path u_decode (
    .clk, .rst, .in_valid, .in_data, .in_check(check_known ? check : 64'bx), .in_era_mask, .in_line, .in_beat,
    .dec_valid, .dec_clean, .dec_fixed, .dec_to_unit, .dec_data, .dec_syn, .dec_line, .dec_beat
  );

endmodule
