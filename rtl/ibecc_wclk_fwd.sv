// Forwarded write clock

module ibecc_wclk_fwd #(
  parameter int DELAY_STAGES = 4
) (
  input  logic clk_core,
  input  logic enable,
  input  logic test_en,
  output logic wclk
);

  logic [DELAY_STAGES:0] delay_chain;

  ibecc_clock_gate u_clock_gate (
    .clk(clk_core),
    .en(enable),
    .test_en(test_en),
    .gclk(delay_chain[0])
  );

  // Delay the gated clock to match the clock-to-output of the data flops. The stage count is set at layout.
  BUFx2_ASAP7_75t_R u_delay [DELAY_STAGES-1:0] (
    .Y(delay_chain[DELAY_STAGES:1]),
    .A(delay_chain[DELAY_STAGES-1:0])
  );

  assign wclk = delay_chain[DELAY_STAGES];

endmodule
