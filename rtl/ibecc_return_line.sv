// Return buffer line storage

module ibecc_return_line (
  input  logic clk,
  input  logic test_mode,

  // line record, written at allocation
  input  logic meta_write,
  input  logic [7:0] meta_id,
  input  logic meta_merge,
  input  logic [5:0] meta_entry,
  input  logic [27:0] meta_addr,
  input  logic meta_parity,

  // codeword write per beat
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

  logic meta_clk;
  logic [1:0] beat_clk;

  // Hold the line through its clock gates alone, so the flops need no recirculating multiplexer. The open gates of
  // test mode overwrite the line, which scan does not mind.
  ibecc_clock_gate u_meta_gate (
    .clk(clk),
    .en(meta_write),
    .test_en(test_mode),
    .gclk(meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    id <= meta_id;
    merge <= meta_merge;
    entry <= meta_entry;
    addr <= meta_addr;
    parity <= meta_parity;
  end

  // codeword storage per beat
  for (genvar beat = 0; beat < 2; beat++) begin : beats
    logic [255:0] beat_data;
    logic [63:0] beat_syn;

    ibecc_clock_gate u_beat_gate (
      .clk(clk),
      .en(beat_write[beat]),
      .test_en(test_mode),
      .gclk(beat_clk[beat])
    );

    always_ff @(posedge beat_clk[beat]) begin
      beat_data <= write_data;
      beat_syn <= write_syn;
    end

    assign data[beat] = beat_data;
    assign syn[beat] = beat_syn;
  end

endmodule
