// Read FIFO overrun check

module ibecc_fifo_overrun_check #(
  parameter int DEPTH = 8
) (
  input logic write_clk,
  input logic write_rst_n,
  input logic write_enable,
  input logic [$clog2(DEPTH):0] write_count,
  input logic [$clog2(DEPTH):0] read_count
);

  localparam int POINTER_W = $clog2(DEPTH) + 1;

  logic [POINTER_W-1:0] held;
  int limit = DEPTH;
  int shallower = 0;
  int highest = 0;
  int overruns = 0;

  // Treat the FIFO as +fifo_shallower=N entries shallower, to see the check fail at the depth that the traffic
  // just overruns. The storage itself cannot shrink, since its Gray pointers need a power of two.
  initial begin
    if ($value$plusargs("fifo_shallower=%d", shallower))
      limit = DEPTH - shallower;
  end

  // Count the entries on the edge that writes the next one. The write side keeps no copy of the read pointer,
  // so the core side's pointer is taken as it stands, which counts the storage actually in use.
  always @(negedge write_clk) begin
    if (write_rst_n === 1'b1 && write_enable === 1'b1) begin
      held = write_count - read_count;
      if (int'(held) + 1 > highest) begin
        highest = int'(held) + 1;
        $display("fifo check %m: highest occupancy %0d of %0d at %0t", highest, limit, $realtime);
      end
      if (int'(held) >= limit) begin
        overruns++;
        $error("fifo check %m: write while all %0d entries are held (overrun %0d)", limit, overruns);
      end
    end
  end

endmodule

// check every read FIFO
bind ibecc_async_fifo ibecc_fifo_overrun_check #(
  .DEPTH(DEPTH)
) u_overrun_check (
  .write_clk(write_clk),
  .write_rst_n(write_rst_n),
  .write_enable(write_enable),
  .write_count(write_count_q),
  .read_count(read_count_q)
);
