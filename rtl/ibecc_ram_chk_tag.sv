// Check-line cache tag RAM

module ibecc_ram_chk_tag (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [5:0] address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  fakeram7_64x28 u_macro (
    .clk(clk),
    .rd_out(read_data),
    .we_in(write),
    .ce_in(enable),
    .addr_in(address),
    .wd_in(write_data)
  );

endmodule
