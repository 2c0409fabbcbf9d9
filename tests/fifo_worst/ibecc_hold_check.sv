// Held read release check

module ibecc_hold_check (
  input logic clk,
  input logic rst,
  input logic drained,
  input logic held,
  input logic queue_empty,
  input logic lanes_full,
  input logic [1:0] queue_count,
  input logic fetch,
  input logic take,
  input logic take_last
);

  int holds = 0;
  int stalls = 0;
  int least_margin = 1000;
  int ahead = 0;
  longint cycle = 0;
  longint released = 0;
  bit holding = 1'b0;
  bit waiting_take = 1'b0;

  // With the record queue empty, a held READ's own data is the next in every lane, so a held head must never see
  // all four lanes full.
  always @(posedge clk) begin
    cycle++;
    if (rst !== 1'b0 || drained !== 1'b1) begin
      holding = 1'b0;
      waiting_take = 1'b0;
    end else begin
      if (held === 1'b1 && queue_empty === 1'b1 && lanes_full === 1'b1) begin
        stalls++;
        ibecc_tb_pkg::fail("hold_release", $sformatf("hold check %m: a held READ stops the pop of its data (stall %0d)",
                                                     stalls));
      end

      // count the holds
      if (held === 1'b1 && !holding) begin
        holding = 1'b1;
        holds++;
      end

      // measure from the release to the first take of the released READ, behind the records queued ahead of it
      if (holding && held !== 1'b1 && fetch === 1'b1) begin
        holding = 1'b0;
        released = cycle;
        waiting_take = 1'b1;
        ahead = int'(queue_count);
      end
      if (waiting_take && take === 1'b1) begin
        if (ahead == 0) begin
          waiting_take = 1'b0;
          if (int'(cycle - released) < least_margin) begin
            least_margin = int'(cycle - released);
            $display("hold check %m: held READ taken %0d cycles after its release, the least so far (hold %0d)",
                     least_margin, holds);
          end
        end else if (take_last === 1'b1) begin
          ahead--;
        end
      end
    end
  end

endmodule

// check the return side's alignment stage
bind ibecc_rd_align ibecc_hold_check u_hold_check (
  .clk(clk),
  .rst(rst),
  .drained(drained),
  .held(trk_held),
  .queue_empty(queue_empty),
  .lanes_full(lanes_full),
  .queue_count(queue_count),
  .fetch(fetch),
  .take(take),
  .take_last(take_last)
);
