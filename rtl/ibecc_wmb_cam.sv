// Write-merge address CAM

module ibecc_wmb_cam
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic write_enable,
  input  logic [5:0] write_entry,
  input  logic [27:0] write_line,
  input  logic [27:0] compare_line,
  output logic [WMB_ENTRIES-1:0] match,
  input  logic [5:0] read_entry,
  output logic [27:0] read_line,
  input  logic test_en
);

  logic [WMB_ENTRIES-1:0][27:0] line_q;
  logic [WMB_ENTRIES-1:0] entry_clk;

  // Store line addresses, each entry on its own gated clock. Stale addresses of free entries are masked by the
  // entry state, so no reset is needed.
  for (genvar i = 0; i < WMB_ENTRIES; i++) begin : g_entry
    ibecc_clock_gate u_clock_gate (
      .clk(clk),
      .en(write_enable && write_entry == 6'(i)),
      .test_en(test_en),
      .gclk(entry_clk[i])
    );

    logic [27:0] stored_q;

    always_ff @(posedge entry_clk[i]) begin
      stored_q <= write_line;
    end

    assign line_q[i] = stored_q;
  end

  // compare every entry
  always_comb begin
    for (int i = 0; i < WMB_ENTRIES; i++) begin
      match[i] = line_q[i] == compare_line;
    end
  end

  assign read_line = line_q[read_entry];

endmodule
