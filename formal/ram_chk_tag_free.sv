// Tag RAM with free read data

// The miter assumes equal read data in both copies and asserts equal pins, which covers any RAM content that the two
// copies share.
module ibecc_ram_chk_tag (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [5:0] address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic [27:0] free_data;

  assign read_data = free_data;

endmodule
