// Two-flop synchronizer

module ibecc_sync2 #(
  parameter int W = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] sync_stage1_q;
  logic [W-1:0] sync_stage2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_stage1_q <= '0;
      sync_stage2_q <= '0;
    end else begin
      sync_stage1_q <= d;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  assign q = sync_stage2_q;

endmodule
