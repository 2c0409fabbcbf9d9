// Write-data queue of one channel

module ibecc_wr_queue
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic push_valid,
  input  logic [255:0] push_data,
  input  logic [1:0] push_mask,
  output logic [3:0] free_count,
  input  logic accepted,
  input  logic [3:0] write_lat,
  output logic phy_wvalid,
  output logic [127:0] phy_wdata,
  output logic [15:0] phy_wdmi,
  input  logic test_en
);

  localparam int INDEX_W = $clog2(WQ_DEPTH);
  localparam int DELAY_STAGES = WRITE_LAT_MAX - 1;

  logic [255:0] entry_data [WQ_DEPTH];
  logic [1:0] entry_mask [WQ_DEPTH];
  logic [WQ_DEPTH-1:0] entry_load;
  logic [WQ_DEPTH-1:0] entry_clk;
  logic [INDEX_W-1:0] push_index_q;
  logic [WQ_DEPTH-1:0] head_select_q;
  logic [3:0] free_q;
  logic [DELAY_STAGES-1:0] accepted_delay_q;
  logic [DELAY_STAGES-1:0] launch_select_q;
  logic launch_first;
  logic launch_second_q;
  logic [255:0] head_data;
  logic [1:0] head_mask;

  // Load each entry on its own gated clock, so its 258 flops need no recirculating multiplexer.
  for (genvar entry = 0; entry < WQ_DEPTH; entry++) begin : entry_store
    logic [255:0] data_q;
    logic [1:0] mask_q;

    assign entry_load[entry] = push_valid && push_index_q == INDEX_W'(entry);

    ibecc_clock_gate u_clock_gate (
      .clk(clk),
      .en(entry_load[entry]),
      .test_en(test_en),
      .gclk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data_q <= push_data;
      mask_q <= push_mask;
    end

    assign entry_data[entry] = data_q;
    assign entry_mask[entry] = mask_q;
  end

  // Delay each acceptance by the write latency. Stage k is high k + 1 cycles after the acceptance, and the first
  // cycle is loaded into the output flops one cycle before it is driven.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_delay_q <= '0;
      launch_select_q <= '0;
    end else begin
      accepted_delay_q <= {accepted_delay_q[DELAY_STAGES-2:0], accepted};
      for (int stage = 0; stage < DELAY_STAGES; stage++) begin
        launch_select_q[stage] <= write_lat == 4'(stage + 2);
      end
    end
  end

  assign launch_first = |(accepted_delay_q & launch_select_q);

  // select the head with a one-hot pointer
  always_comb begin
    head_data = '0;
    head_mask = '0;
    for (int entry = 0; entry < WQ_DEPTH; entry++) begin
      head_data = head_data | (entry_data[entry] & {256{head_select_q[entry]}});
      head_mask = head_mask | (entry_mask[entry] & {2{head_select_q[entry]}});
    end
  end

  // drive the two cycles of the head
  always_ff @(posedge clk) begin
    if (rst) begin
      launch_second_q <= 1'b0;
      phy_wvalid <= 1'b0;
      phy_wdata <= '0;
      phy_wdmi <= '0;
    end else begin
      launch_second_q <= launch_first;
      if (launch_first) begin
        phy_wvalid <= 1'b1;
        phy_wdata <= head_data[127:0];
        phy_wdmi <= {16{head_mask[0]}};
      end else if (launch_second_q) begin
        phy_wvalid <= 1'b1;
        phy_wdata <= head_data[255:128];
        phy_wdmi <= {16{head_mask[1]}};
      end else begin
        phy_wvalid <= 1'b0;
        phy_wdata <= '0;
        phy_wdmi <= '0;
      end
    end
  end

  // advance pointers and count free entries
  always_ff @(posedge clk) begin
    if (rst) begin
      push_index_q <= '0;
      head_select_q <= WQ_DEPTH'(1);
      free_q <= 4'(WQ_DEPTH);
    end else begin
      if (push_valid) begin
        push_index_q <= push_index_q + 1'b1;
      end
      if (launch_second_q) begin
        head_select_q <= {head_select_q[WQ_DEPTH-2:0], head_select_q[WQ_DEPTH-1]};
      end
      free_q <= free_q - 4'(push_valid) + 4'(launch_second_q);
    end
  end

  assign free_count = free_q;

endmodule
