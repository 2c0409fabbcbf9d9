// Return line with free outputs

// The miter assumes equal outputs of a line in both copies and asserts the inputs that the return line proof
// needs for them.
module ibecc_return_line (
  input  logic clk,
  input  logic test_mode,
  input  logic meta_write,
  input  logic [7:0] meta_id,
  input  logic meta_merge,
  input  logic [5:0] meta_entry,
  input  logic [27:0] meta_addr,
  input  logic meta_parity,
  input  logic [1:0] beat_write,
  input  logic [255:0] write_data,
  input  logic [63:0] write_syn,
  output logic [7:0] id,
  output logic merge,
  output logic [5:0] entry,
  output logic [27:0] addr,
  output logic parity,
  output logic [1:0][255:0] data,
  output logic [1:0][63:0] syn
);

endmodule
