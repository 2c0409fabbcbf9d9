// Register port front end

module ibecc_cfg_port (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_err,
  output logic reg_irq,
  input  logic clk_core,
  input  logic core_rst,
  output logic bank_req,
  output logic bank_write,
  output logic [7:0] bank_addr,
  output logic [31:0] bank_wdata,
  output logic bank_stale,
  input  logic bank_done,
  input  logic [31:0] bank_rdata,
  input  logic bank_err,
  input  logic bank_irq,
  input  logic test_mode
);

  logic cfg_rst_n_sync;
  logic cfg_rst;
  logic cross_req_q;
  logic request_write_q;
  logic [7:0] request_addr_q;
  logic [31:0] request_wdata_q;
  logic cross_ack_sync;

  logic cross_req_sync;
  logic core_busy_q;
  logic cross_ack_q;
  logic [31:0] response_rdata_q;
  logic response_err_q;
  logic request_start;

  ibecc_reset_sync u_reset_sync (
    .clk(cfg_clk),
    .rst_n_async(cfg_rst_n),
    .rst_n_sync(cfg_rst_n_sync)
  );

  // Take the reset from the pin in test mode, so the tester controls it.
  assign cfg_rst = test_mode ? !cfg_rst_n : !cfg_rst_n_sync;

  ibecc_sync2 #(
    .W(1)
  ) u_sync_ack (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .d(cross_ack_q),
    .q(cross_ack_sync)
  );

  // Run the four-phase handshake on cfg_clk. The state is the pair of cross_req_q and reg_ack.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cross_req_q <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_err <= 1'b0;
    end else begin
      if (!cross_req_q && !reg_ack && reg_req && !cross_ack_sync) begin
        cross_req_q <= 1'b1;
      end else if (cross_req_q && reg_ack && !reg_req) begin
        cross_req_q <= 1'b0;
      end
      if (cross_req_q && !reg_ack && cross_ack_sync) begin
        reg_ack <= 1'b1;
        reg_rdata <= response_rdata_q;
        reg_err <= response_err_q;
      end else if (!cross_req_q && reg_ack && !cross_ack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // hold the request for the core side
  always_ff @(posedge cfg_clk) begin
    if (!cross_req_q && !reg_ack && reg_req) begin
      request_write_q <= reg_write;
      request_addr_q <= reg_addr;
      request_wdata_q <= reg_wdata;
    end
  end

  // Leave this synchronizer out of the core reset. An acknowledge given before rst_n then stays up until the
  // request drops, so a reset never tears a finished handshake.
  ibecc_sync2 #(
    .W(1)
  ) u_sync_req (
    .clk(clk_core),
    .rst(1'b0),
    .d(cross_req_q),
    .q(cross_req_sync)
  );

  assign request_start = cross_req_sync && !cross_ack_q && !core_busy_q;

  // Serve one access per request. In reset no access starts, and one in flight is dropped and served again later.
  // A request seen in reset is marked stale until it ends, and the bank then refuses it if it is a write, so a
  // write from before the reset never takes effect after it.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      bank_req <= 1'b0;
      core_busy_q <= 1'b0;
      cross_ack_q <= cross_ack_q && cross_req_sync;
      bank_stale <= cross_req_sync;
    end else begin
      bank_req <= request_start;
      if (request_start) begin
        core_busy_q <= 1'b1;
      end else if (bank_done) begin
        core_busy_q <= 1'b0;
      end
      if (core_busy_q && bank_done) begin
        cross_ack_q <= 1'b1;
      end else if (!cross_req_sync) begin
        cross_ack_q <= 1'b0;
      end
      if (!cross_req_sync) begin
        bank_stale <= 1'b0;
      end
    end
  end

  // take the request and the answer
  always_ff @(posedge clk_core) begin
    if (request_start) begin
      bank_write <= request_write_q;
      bank_addr <= request_addr_q;
      bank_wdata <= request_wdata_q;
    end
    if (core_busy_q && bank_done) begin
      response_rdata_q <= bank_rdata;
      response_err_q <= bank_err;
    end
  end

  ibecc_sync2 #(
    .W(1)
  ) u_sync_irq (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .d(bank_irq),
    .q(reg_irq)
  );

endmodule
