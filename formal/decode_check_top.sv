// Known decode outputs

// The unit below has gone through x propagation, so each output comes as its value (_d) and its mask of unknown
// bits (_x).
module decode_check_top (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [255:0] in_data,
  input  logic [63:0] check,
  input  logic [39:0] in_era_mask,
  input  logic [4:0] in_line,
  input  logic in_beat
);

  logic dec_valid_d;
  logic dec_valid_x;
  logic dec_clean_d;
  logic dec_clean_x;
  logic dec_fixed_d;
  logic dec_fixed_x;
  logic dec_to_unit_d;
  logic dec_to_unit_x;
  logic [255:0] dec_data_d;
  logic [255:0] dec_data_x;
  logic [63:0] dec_syn_d;
  logic [63:0] dec_syn_x;
  logic [4:0] dec_line_d;
  logic [4:0] dec_line_x;
  logic dec_beat_d;
  logic dec_beat_x;

  decode_check_x u_check (
    .clk, .rst, .in_valid, .in_data, .check, .in_era_mask, .in_line, .in_beat,
    .dec_valid_d, .dec_valid_x, .dec_clean_d, .dec_clean_x, .dec_fixed_d, .dec_fixed_x, .dec_to_unit_d,
    .dec_to_unit_x, .dec_data_d, .dec_data_x, .dec_syn_d, .dec_syn_x, .dec_line_d, .dec_line_x, .dec_beat_d,
    .dec_beat_x
  );

  // Skip the cycles in which the pipeline still holds its unknown start.
  logic [2:0] age_q = '0;

  always_ff @(posedge clk) begin
    if (age_q != 3'd7) begin
      age_q <= age_q + 3'd1;
    end
  end

  // The decisions are always known, and data and syndromes while dec_valid is 1, where the return buffer takes them.
  always_comb begin
    if (age_q > 3'd5) begin
      assert ({dec_valid_x, dec_clean_x, dec_fixed_x, dec_to_unit_x, dec_line_x, dec_beat_x} == '0);
      if (dec_valid_d) begin
        assert (dec_data_x == '0);
        assert (dec_syn_x == '0);
      end
    end
  end

endmodule
