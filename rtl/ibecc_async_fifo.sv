// Byte-lane crossing FIFO

module ibecc_async_fifo
  import ibecc_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int DEPTH = FIFO_DEPTH
) (
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic read_clk,
  input  logic read_rst,
  input  logic read_allow,
  output logic read_empty,
  input  logic read_pop,
  output logic [WIDTH-1:0] read_data,
  input  logic test_en
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;

  logic [WIDTH-1:0] entry_data [DEPTH];
  logic write_clk_n;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_gated_clk;
  logic [DEPTH-1:0] entry_clk;
  logic [POINTER_W-1:0] write_count_q;
  logic [POINTER_W-1:0] write_count_next;
  logic [POINTER_W-1:0] write_gray_q;
  logic [POINTER_W-1:0] write_gray_sync;
  logic [POINTER_W-1:0] read_count_q;
  logic [POINTER_W-1:0] read_count_next;
  logic [POINTER_W-1:0] read_gray_q;
  logic [DEPTH-1:0] read_select_q;
  logic read_advance;

  assign write_count_next = write_count_q + 1'b1;

  // Write the entry on the falling edge. This gives the path from the capture flops half a cycle of hold margin
  // against the deeper clock branch of the storage.
  //
  // Gate the inverted write clock, so each gate samples its enable at the falling edge of write_clk. The enable
  // then has half a cycle from the capture flops, whereas a gate on write_clk would sample it before the capture
  // edge. The inverter after each gate keeps the storage on falling-edge flops, which the scan chain order relies on.
  INVx2_ASAP7_75t_R u_write_clk_invert (
    .Y(write_clk_n),
    .A(write_clk)
  );

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_store
    logic [WIDTH-1:0] storage_q;

    assign entry_load[entry] = write_enable && write_count_q[INDEX_W-1:0] == INDEX_W'(entry);

    ibecc_clock_gate u_clock_gate (
      .clk(write_clk_n),
      .en(entry_load[entry]),
      .test_en(test_en),
      .gclk(entry_gated_clk[entry])
    );

    INVx2_ASAP7_75t_R u_clock_invert (
      .Y(entry_clk[entry]),
      .A(entry_gated_clk[entry])
    );

    always_ff @(negedge entry_clk[entry]) begin
      storage_q <= write_data;
    end

    assign entry_data[entry] = storage_q;
  end

  // Keep the write pointer in asynchronous-reset flops, so the FIFO reads as empty while the write clock is stopped.
  always_ff @(negedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count_q <= '0;
      write_gray_q <= '0;
    end else if (write_enable) begin
      write_count_q <= write_count_next;
      write_gray_q <= write_count_next ^ (write_count_next >> 1);
    end
  end

  ibecc_sync2 #(
    .W(POINTER_W)
  ) u_sync_write_pointer (
    .clk(read_clk),
    .rst(read_rst),
    .d(write_gray_q),
    .q(write_gray_sync)
  );

  // compare pointers
  assign read_empty = !read_allow || (write_gray_sync == read_gray_q);
  assign read_advance = read_pop && !read_empty;
  assign read_count_next = read_count_q + 1'b1;

  // advance the read pointer
  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_count_q <= '0;
      read_gray_q <= '0;
      read_select_q <= DEPTH'(1);
    end else if (read_advance) begin
      read_count_q <= read_count_next;
      read_gray_q <= read_count_next ^ (read_count_next >> 1);
      read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
    end
  end

  // Select the head with a one-hot pointer, so the core side sees an AND-OR of two levels after the pointer flops.
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (entry_data[entry] & {WIDTH{read_select_q[entry]}});
    end
  end

endmodule
