// Check-line cache data RAM

module ibecc_ram_chk_data (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk(clk),
    .rd_out(read_data),
    .we_in(write),
    .ce_in(enable),
    .addr_in(address),
    .wd_in(write_data)
  );

endmodule
