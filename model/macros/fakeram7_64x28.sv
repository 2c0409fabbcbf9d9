// fakeram7_64x28 behavioural model

module fakeram7_64x28 (
  input  logic clk,
  output logic [27:0] rd_out,
  input  logic we_in,
  input  logic ce_in,
  input  logic [5:0] addr_in,
  input  logic [27:0] wd_in
);

  logic [27:0] memory [64];

  // read old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
