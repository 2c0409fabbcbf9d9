// Read capture and crossing of one channel

module ibecc_rd_channel (
  input  logic rclk,
  input  logic rst_n,
  input  logic phy_rvalid,
  input  logic [127:0] phy_rdata,
  input  logic clk_core,
  input  logic core_rst,
  output logic lane_ready,
  output logic [1:0] lane_empty,
  input  logic [1:0] lane_pop,
  output logic [127:0] lane_data,
  input  logic test_mode
);

  logic capture_rst_n_sync;
  logic capture_rst_n;
  logic capture_valid_q;
  logic [127:0] capture_data_q;
  logic lane_ready_q;
  logic write_enable;

  ibecc_reset_sync u_reset_sync (
    .clk(rclk),
    .rst_n_async(rst_n),
    .rst_n_sync(capture_rst_n_sync)
  );

  // Take the reset from the pin in test mode, so the tester controls the asynchronous flops.
  assign capture_rst_n = test_mode ? rst_n : capture_rst_n_sync;

  // capture at the pins
  always_ff @(posedge rclk) begin
    capture_valid_q <= phy_rvalid;
    capture_data_q <= phy_rdata;
  end

  // Set the lane-ready flag one edge after the reset releases. The capture flops have no reset, and by then
  // they hold pin values.
  always_ff @(posedge rclk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      lane_ready_q <= 1'b0;
    end else begin
      lane_ready_q <= 1'b1;
    end
  end

  assign write_enable = capture_valid_q && lane_ready_q;

  ibecc_sync2 #(
    .W(1)
  ) u_sync_lane_ready (
    .clk(clk_core),
    .rst(core_rst),
    .d(lane_ready_q),
    .q(lane_ready)
  );

  // byte-lane FIFOs
  for (genvar lane = 0; lane < 2; lane++) begin : lane_fifo
    ibecc_async_fifo #(
      .WIDTH(64)
    ) u_fifo (
      .write_clk(rclk),
      .write_rst_n(capture_rst_n),
      .write_enable(write_enable),
      .write_data(capture_data_q[64*lane +: 64]),
      .read_clk(clk_core),
      .read_rst(core_rst),
      .read_allow(lane_ready),
      .read_empty(lane_empty[lane]),
      .read_pop(lane_pop[lane]),
      .read_data(lane_data[64*lane +: 64]),
      .test_en(test_mode)
    );
  end

endmodule
