// Cache flush walker

module ibecc_flush
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic flush_start,
  input  logic drain_idle,
  input  logic writes_idle,
  input  logic queue_empty,
  input  logic lookup_idle,
  input  logic slot_idle,
  input  logic [CACHE_SETS*CACHE_WAYS-1:0] line_dirty,
  output logic walk_valid,
  output logic [7:0] walk_line,
  input  logic walk_take,
  input  logic walk_commit,
  input  logic walk_rewind,
  output logic port_stall,
  output logic flush_busy,
  output logic ev_flush_done
);

  typedef enum logic [1:0] {
    FLUSH_IDLE = 2'd0,
    FLUSH_DRAIN = 2'd1,
    FLUSH_WALK = 2'd2,
    FLUSH_FINISH = 2'd3
  } flush_state_t;

  flush_state_t state_q;
  logic [7:0] line_q;
  logic inflight_q;
  logic dirty_here;
  logic last_line;

  assign dirty_here = line_dirty[line_q];
  assign last_line = line_q == 8'hFF;

  // Wait until every buffered write has issued and written its check word, then visit every line once. Write-back
  // words are fetched without waiting for check-word writes, so the walk must not start earlier. The flush ends
  // once both sequencers have accepted the last slot, so that their idle flags cover its data.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= FLUSH_IDLE;
      line_q <= '0;
      inflight_q <= 1'b0;
      ev_flush_done <= 1'b0;
    end else begin
      ev_flush_done <= 1'b0;
      case (state_q)
        FLUSH_IDLE: begin
          if (flush_start) begin
            state_q <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          line_q <= '0;
          inflight_q <= 1'b0;
          if (drain_idle & writes_idle) begin
            state_q <= FLUSH_WALK;
          end
        end
        FLUSH_WALK: begin
          if (inflight_q) begin
            if (walk_commit) begin
              inflight_q <= 1'b0;
              line_q <= line_q + 8'd1;
              if (last_line) begin
                state_q <= FLUSH_FINISH;
              end
            end else if (walk_rewind) begin
              inflight_q <= 1'b0;
            end
          end else if (walk_take) begin
            inflight_q <= 1'b1;
          end else if (~dirty_here) begin
            line_q <= line_q + 8'd1;
            if (last_line) begin
              state_q <= FLUSH_FINISH;
            end
          end
        end
        default: begin
          if (queue_empty & lookup_idle & slot_idle) begin
            state_q <= FLUSH_IDLE;
            ev_flush_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign walk_valid = (state_q == FLUSH_WALK) & ~inflight_q & dirty_here;
  assign walk_line = line_q;
  assign flush_busy = state_q != FLUSH_IDLE;
  assign port_stall = flush_busy | flush_start;

endmodule
