// Return line use of its write data

// EITHER_BEAT 1 makes the write data agree in every cycle that writes a beat; 0 only when beat 0 is written, which
// must fail.
module return_line_miter #(
  parameter bit EITHER_BEAT = 1'b1
) (
  input  logic clk,
  input  logic meta_write,
  input  logic [7:0] meta_id,
  input  logic meta_merge,
  input  logic [5:0] meta_entry,
  input  logic [27:0] meta_addr,
  input  logic meta_parity,
  input  logic [1:0] beat_write,
  input  logic [255:0] data_a,
  input  logic [255:0] data_b,
  input  logic [63:0] syn_a,
  input  logic [63:0] syn_b
);

  // outputs of one line
  typedef struct packed {
    logic [7:0] id;
    logic merge;
    logic [5:0] entry;
    logic [27:0] addr;
    logic parity;
    logic [1:0][255:0] data;
    logic [1:0][63:0] syn;
  } line_t;

  line_t line_a;
  line_t line_b;

  // Test mode opens every gate and stores whatever the write port carries, so it is held off here.
  ibecc_return_line u_a (
    .clk, .test_mode(1'b0), .meta_write, .meta_id, .meta_merge, .meta_entry, .meta_addr, .meta_parity, .beat_write,
    .write_data(data_a), .write_syn(syn_a), .id(line_a.id), .merge(line_a.merge), .entry(line_a.entry),
    .addr(line_a.addr), .parity(line_a.parity), .data(line_a.data), .syn(line_a.syn)
  );

  ibecc_return_line u_b (
    .clk, .test_mode(1'b0), .meta_write, .meta_id, .meta_merge, .meta_entry, .meta_addr, .meta_parity, .beat_write,
    .write_data(data_b), .write_syn(syn_b), .id(line_b.id), .merge(line_b.merge), .entry(line_b.entry),
    .addr(line_b.addr), .parity(line_b.parity), .data(line_b.data), .syn(line_b.syn)
  );

  // The write data agree in the cycles that write a beat.
  always_comb begin
    if (EITHER_BEAT ? (beat_write != '0) : beat_write[0]) begin
      assume (data_a == data_b);
      assume (syn_a == syn_b);
    end
  end

  always_comb begin
    assert (line_a == line_b);
  end

endmodule
