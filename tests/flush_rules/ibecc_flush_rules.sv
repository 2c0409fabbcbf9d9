// Flush walker rules on the whole design

module ibecc_flush_rules (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] flush_state,
  input  logic read_valid,
  input  logic old_valid,
  input  logic ready_valid,
  input  logic drain_idle,
  input  logic writes_idle,
  input  logic [3:0] lookup_stages
);

  localparam logic [1:0] FLUSH_DRAIN = 2'd1;
  localparam logic [1:0] FLUSH_FINISH = 2'd3;

  longint flushes = 0;
  longint walk_cycles = 0;
  longint finish_cycles = 0;
  logic [1:0] state_q = '0;

  always @(posedge clk) begin
    state_q <= flush_state;
    if (!rst) begin
      // nothing is offered or in flight when the walk starts
      if (flush_state == FLUSH_DRAIN && drain_idle && writes_idle) begin
        if (read_valid || old_valid || ready_valid || lookup_stages != '0) begin
          $error("flush_rules: walk starts with a lookup source offered or stages %b busy", lookup_stages);
        end
      end

      // no lookup source is offered while the walk or its finish runs
      if (flush_state[1]) begin
        walk_cycles <= walk_cycles + 1;
        if (read_valid || old_valid || ready_valid) begin
          $error("flush_rules: lookup source offered in flush state %0d (read %0b, old-line %0b, write %0b)",
                 flush_state, read_valid, old_valid, ready_valid);
        end
      end

      // the lookup pipeline is empty while the flush finishes
      if (flush_state == FLUSH_FINISH) begin
        finish_cycles <= finish_cycles + 1;
        if (lookup_stages != '0) begin
          $error("flush_rules: lookup stages %b busy while the flush finishes", lookup_stages);
        end
      end
      if (state_q == FLUSH_FINISH && flush_state != FLUSH_FINISH) begin
        flushes <= flushes + 1;
      end
    end
  end

  final begin
    $display("flush_rules: %0d flushes, %0d walk and finish cycles, %0d finish cycles checked", flushes, walk_cycles,
             finish_cycles);
  end

endmodule

bind ibecc_issue ibecc_flush_rules u_flush_rules (
  .clk(clk),
  .rst(rst),
  .flush_state(u_flush.state_q),
  .read_valid(read_valid),
  .old_valid(old_valid),
  .ready_valid(ready_valid),
  .drain_idle(drain_idle),
  .writes_idle(writes_idle),
  .lookup_stages({u_lookup.select_valid_q, u_lookup.tagread_valid_q, u_lookup.compare_valid_q,
                  u_lookup.decide_valid_q})
);
