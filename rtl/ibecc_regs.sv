// Register bank

module ibecc_regs
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic bank_req,
  input  logic bank_write,
  input  logic [7:0] bank_addr,
  input  logic [31:0] bank_wdata,
  input  logic bank_stale,
  output logic bank_done,
  output logic [31:0] bank_rdata,
  output logic bank_err,
  output logic bank_irq,
  output logic cfg_enable,
  output logic flush_start,
  output logic [27:0] cfg_chk_base,
  output logic [3:0] cfg_write_lat,
  output logic [15:0] pin_fail_a,
  output logic [15:0] pin_fail_b,
  input  logic flush_busy,
  input  logic ev_flush_done,
  input  logic drained,
  input  logic lane_ready_a,
  input  logic lane_ready_b,
  input  logic seq_a_idle,
  input  logic seq_b_idle,
  input  logic [1:0] ev_corrected_count,
  input  logic [1:0] ev_uncorr_count,
  input  logic ev_uncorr,
  input  logic [27:0] ev_uncorr_addr,
  input  logic ev_poison,
  input  logic [27:0] ev_poison_addr
);

  localparam logic [1:0] ERR_KIND_READ = 2'd1;
  localparam logic [1:0] ERR_KIND_POISON = 2'd2;

  logic hit_ctrl;
  logic hit_status;
  logic hit_chk_base;
  logic hit_write_lat;
  logic hit_pin_fail_a;
  logic hit_pin_fail_b;
  logic hit_cnt_corrected;
  logic hit_cnt_uncorr;
  logic hit_err_addr;
  logic hit_err_info;
  logic hit_irq_status;
  logic hit_irq_enable;
  logic hit_id;
  logic mapped;
  logic write_access;
  logic write_lat_legal;
  logic write_refused;
  logic access_error;
  logic [6:0] status_bits;
  logic [31:0] read_value;

  logic [1:0] corrected_events_q;
  logic [1:0] uncorr_events_q;
  logic [31:0] cnt_corrected_q;
  logic [31:0] cnt_uncorr_q;
  logic [32:0] corrected_sum;
  logic [32:0] uncorr_sum;
  logic err_valid_q;
  logic [1:0] err_kind_q;
  logic [27:0] err_addr_q;
  logic err_clear;
  logic err_open;
  logic [1:0] irq_status_q;
  logic [1:0] irq_clear;
  logic [1:0] irq_enable_q;
  logic seq_busy_q;

  // decode the address
  assign hit_ctrl = bank_addr == REG_CTRL;
  assign hit_status = bank_addr == REG_STATUS;
  assign hit_chk_base = bank_addr == REG_CHK_BASE;
  assign hit_write_lat = bank_addr == REG_WRITE_LAT;
  assign hit_pin_fail_a = bank_addr == REG_PIN_FAIL_A;
  assign hit_pin_fail_b = bank_addr == REG_PIN_FAIL_B;
  assign hit_cnt_corrected = bank_addr == REG_CNT_CORRECTED;
  assign hit_cnt_uncorr = bank_addr == REG_CNT_UNCORR;
  assign hit_err_addr = bank_addr == REG_ERR_ADDR;
  assign hit_err_info = bank_addr == REG_ERR_INFO;
  assign hit_irq_status = bank_addr == REG_IRQ_STATUS;
  assign hit_irq_enable = bank_addr == REG_IRQ_ENABLE;
  assign hit_id = bank_addr == REG_ID;
  assign mapped = hit_ctrl || hit_status || hit_chk_base || hit_write_lat || hit_pin_fail_a || hit_pin_fail_b
               || hit_cnt_corrected || hit_cnt_uncorr || hit_err_addr || hit_err_info || hit_irq_status
               || hit_irq_enable || hit_id;

  // Sample the sequencers' idle inputs a cycle ahead of the refusal. They arrive late in the cycle, and the refusal
  // reaches every register's load enable. A sequencer reports busy from the edge that accepts a command, and
  // flush_busy falls one edge after the last acceptance, so the sample still covers the end of a flush.
  always_ff @(posedge clk) begin
    seq_busy_q <= !seq_a_idle || !seq_b_idle;
  end

  // Refuse writes that would be ignored. A CTRL write may not clear CTRL.enable during a flush, in the write that
  // starts one, or while a sequencer still has write data to take, because the write clocks stop with it and that
  // data would be lost.
  assign write_lat_legal = bank_wdata[3:0] >= 4'(WRITE_LAT_MIN) && bank_wdata[3:0] <= 4'(WRITE_LAT_MAX);
  assign write_refused = (cfg_enable && (hit_chk_base || hit_write_lat))
                      || (hit_write_lat && !write_lat_legal)
                      || (cfg_enable && hit_ctrl && !bank_wdata[0] && (flush_busy || bank_wdata[1] || seq_busy_q))
                      || hit_status || hit_err_addr || hit_id || bank_stale;
  assign access_error = !mapped || (bank_write && write_refused);
  assign write_access = bank_req && bank_write && mapped && !write_refused;

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      flush_start <= 1'b0;
      cfg_chk_base <= '0;
      cfg_write_lat <= 4'(WRITE_LAT_RESET);
      pin_fail_a <= '0;
      pin_fail_b <= '0;
      irq_enable_q <= '0;
    end else begin
      flush_start <= write_access && hit_ctrl && bank_wdata[1];
      if (write_access && hit_ctrl) begin
        cfg_enable <= bank_wdata[0];
      end
      if (write_access && hit_chk_base) begin
        cfg_chk_base <= bank_wdata[27:0];
      end
      if (write_access && hit_write_lat) begin
        cfg_write_lat <= bank_wdata[3:0];
      end
      if (write_access && hit_pin_fail_a) begin
        pin_fail_a <= bank_wdata[15:0];
      end
      if (write_access && hit_pin_fail_b) begin
        pin_fail_b <= bank_wdata[15:0];
      end
      if (write_access && hit_irq_enable) begin
        irq_enable_q <= bank_wdata[1:0];
      end
    end
  end

  // Register the event counts before the 32-bit adders, to keep the adders off the paths from the return side.
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_events_q <= '0;
      uncorr_events_q <= '0;
    end else begin
      corrected_events_q <= ev_corrected_count;
      uncorr_events_q <= ev_uncorr_count;
    end
  end

  assign corrected_sum = {1'b0, cnt_corrected_q} + 33'(corrected_events_q);
  assign uncorr_sum = {1'b0, cnt_uncorr_q} + 33'(uncorr_events_q);

  // Count codewords and saturate. A clearing write keeps the events of its own cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_corrected_q <= '0;
      cnt_uncorr_q <= '0;
    end else begin
      if (write_access && hit_cnt_corrected) begin
        cnt_corrected_q <= 32'(corrected_events_q);
      end else if (corrected_sum[32]) begin
        cnt_corrected_q <= '1;
      end else begin
        cnt_corrected_q <= corrected_sum[31:0];
      end
      if (write_access && hit_cnt_uncorr) begin
        cnt_uncorr_q <= 32'(uncorr_events_q);
      end else if (uncorr_sum[32]) begin
        cnt_uncorr_q <= '1;
      end else begin
        cnt_uncorr_q <= uncorr_sum[31:0];
      end
    end
  end

  // Log the first error. A clearing write lets an error of the same cycle in.
  assign err_clear = write_access && hit_err_info && bank_wdata[31];
  assign err_open = !err_valid_q || err_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid_q <= 1'b0;
      err_kind_q <= '0;
      err_addr_q <= '0;
    end else if (err_open && ev_uncorr) begin
      err_valid_q <= 1'b1;
      err_kind_q <= ERR_KIND_READ;
      err_addr_q <= ev_uncorr_addr;
    end else if (err_open && ev_poison) begin
      err_valid_q <= 1'b1;
      err_kind_q <= ERR_KIND_POISON;
      err_addr_q <= ev_poison_addr;
    end else if (err_clear) begin
      err_valid_q <= 1'b0;
      err_kind_q <= '0;
      err_addr_q <= '0;
    end
  end

  // set and clear interrupt causes
  assign irq_clear = (write_access && hit_irq_status) ? bank_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status_q <= '0;
      bank_irq <= 1'b0;
    end else begin
      irq_status_q[0] <= (irq_status_q[0] && !irq_clear[0]) || ev_uncorr || ev_poison;
      irq_status_q[1] <= (irq_status_q[1] && !irq_clear[1]) || ev_flush_done;
      bank_irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // select the read value
  assign status_bits = {seq_b_idle, seq_a_idle, lane_ready_b, lane_ready_a, drained, flush_busy, cfg_enable};

  always_comb begin
    case (bank_addr)
      REG_CTRL: read_value = {31'b0, cfg_enable};
      REG_STATUS: read_value = {25'b0, status_bits};
      REG_CHK_BASE: read_value = {4'b0, cfg_chk_base};
      REG_WRITE_LAT: read_value = {28'b0, cfg_write_lat};
      REG_PIN_FAIL_A: read_value = {16'b0, pin_fail_a};
      REG_PIN_FAIL_B: read_value = {16'b0, pin_fail_b};
      REG_CNT_CORRECTED: read_value = cnt_corrected_q;
      REG_CNT_UNCORR: read_value = cnt_uncorr_q;
      REG_ERR_ADDR: read_value = {4'b0, err_addr_q};
      REG_ERR_INFO: read_value = {err_valid_q, 29'b0, err_kind_q};
      REG_IRQ_STATUS: read_value = {30'b0, irq_status_q};
      REG_IRQ_ENABLE: read_value = {30'b0, irq_enable_q};
      REG_ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  // answer the access
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_done <= 1'b0;
      bank_rdata <= '0;
      bank_err <= 1'b0;
    end else begin
      bank_done <= bank_req;
      if (bank_req) begin
        bank_rdata <= bank_write ? '0 : read_value;
        bank_err <= access_error;
      end
    end
  end

endmodule
