// Reset state of the control outputs

`timescale 1ps/1ps

module ibecc_reset_tb;

  localparam int CORE_PERIOD = 1000;
  localparam int RCLK_A_PHASE = 310;
  localparam int RCLK_B_PHASE = 670;
  localparam int CFG_PERIOD = 5000;
  localparam int RESET_CYCLES = 100;
  localparam int QUIET_CYCLES = 500;

  // Sampling starts 40 core cycles (eight cfg_clk cycles) into the reset, well after the
  // first edge of each clock, at which the logic must have reached its reset state.
  localparam int SETTLE_CYCLES = 40;

  // Sample four times a core cycle, a quarter cycle off every clock edge, so that a gated
  // write clock is seen in both phases of clk_core.
  localparam int SAMPLE_PERIOD = CORE_PERIOD / 4;
  localparam int SAMPLE_OFFSET = CORE_PERIOD / 8;
  localparam int RELEASE_OFFSET = CORE_PERIOD / 16;

  logic clk_core = 1'b0;
  logic rclk_a = 1'b0;
  logic rclk_b = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Keep the inputs quiet, with every ready low, so that no transfer can clear an unknown valid
  logic core_req_valid = 1'b0;
  logic [27:0] core_req_addr = '0;
  logic [7:0] core_req_id = '0;
  logic core_req_write = 1'b0;
  logic core_wr_valid = 1'b0;
  logic [255:0] core_wr_data = '0;
  logic [31:0] core_wr_strb = '0;
  logic core_rd_ready = 1'b0;
  logic core_wack_ready = 1'b0;
  logic phy_a_rvalid = 1'b0;
  logic [127:0] phy_a_rdata = '0;
  logic [15:0] phy_a_rdmi = '0;
  logic phy_b_rvalid = 1'b0;
  logic [127:0] phy_b_rdata = '0;
  logic [15:0] phy_b_rdmi = '0;
  logic seq_a_ready = 1'b0;
  logic seq_a_idle = 1'b1;
  logic seq_b_ready = 1'b0;
  logic seq_b_idle = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs
  logic core_req_ready;
  logic core_wr_ready;
  logic core_rd_valid;
  logic [255:0] core_rd_data;
  logic [7:0] core_rd_id;
  logic [1:0] core_rd_status;
  logic core_rd_last;
  logic core_wack_valid;
  logic [7:0] core_wack_id;
  logic [1:0] core_wack_status;
  logic wclk_a;
  logic phy_a_wvalid;
  logic [127:0] phy_a_wdata;
  logic [15:0] phy_a_wdmi;
  logic wclk_b;
  logic phy_b_wvalid;
  logic [127:0] phy_b_wdata;
  logic [15:0] phy_b_wdmi;
  logic seq_a_valid;
  logic seq_a_write;
  logic seq_a_mask;
  logic [27:0] seq_a_addr;
  logic seq_b_valid;
  logic seq_b_write;
  logic seq_b_mask;
  logic [27:0] seq_b_addr;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic reg_irq;
  logic [15:0] scan_out;

  ibecc dut (.*);

  // clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #(RCLK_A_PHASE);
    forever #(CORE_PERIOD / 2) rclk_a = ~rclk_a;
  end
  initial begin
    #(RCLK_B_PHASE);
    forever #(CORE_PERIOD / 2) rclk_b = ~rclk_b;
  end
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // Control outputs. The read and acknowledge side bands (id, status, last) are payload
  // registers without reset, so they count only while their valid is not 0. core_rd_data
  // and reg_rdata are left out, since they are valid only with core_rd_valid and reg_ack,
  // and so is scan_out, which belongs to the scan mode.
  localparam int PORTS = 28;
  localparam int READ_SIDE_BAND = 23;
  localparam int ACK_SIDE_BAND = 26;
  logic [127:0] ports [PORTS];
  string names [PORTS] = '{
    "core_req_ready", "core_wr_ready", "core_rd_valid", "core_wack_valid",
    "seq_a_valid", "seq_a_write", "seq_a_mask", "seq_a_addr",
    "seq_b_valid", "seq_b_write", "seq_b_mask", "seq_b_addr",
    "wclk_a", "phy_a_wvalid", "phy_a_wdmi", "phy_a_wdata",
    "wclk_b", "phy_b_wvalid", "phy_b_wdmi", "phy_b_wdata",
    "reg_ack", "reg_err", "reg_irq",
    "core_rd_id", "core_rd_status", "core_rd_last", "core_wack_id", "core_wack_status"
  };
  logic ports_valid [PORTS];
  always_comb begin
    ports = '{
      core_req_ready, core_wr_ready, core_rd_valid, core_wack_valid,
      seq_a_valid, seq_a_write, seq_a_mask, seq_a_addr,
      seq_b_valid, seq_b_write, seq_b_mask, seq_b_addr,
      wclk_a, phy_a_wvalid, phy_a_wdmi, phy_a_wdata,
      wclk_b, phy_b_wvalid, phy_b_wdmi, phy_b_wdata,
      reg_ack, reg_err, reg_irq,
      core_rd_id, core_rd_status, core_rd_last, core_wack_id, core_wack_status
    };
    for (int port = 0; port < PORTS; port++) begin
      ports_valid[port] = 1'b1;
    end
    for (int port = READ_SIDE_BAND; port < ACK_SIDE_BAND; port++) begin
      ports_valid[port] = core_rd_valid !== 1'b0;
    end
    for (int port = ACK_SIDE_BAND; port < PORTS; port++) begin
      ports_valid[port] = core_wack_valid !== 1'b0;
    end
  end

  // counts
  int samples = 0;
  int unknown = 0;
  int unknown_ports [string];

  task automatic sample(string phase);
    samples++;
    for (int port = 0; port < PORTS; port++) begin
      if (ports_valid[port] && $isunknown(ports[port])) begin
        unknown++;
        if (!unknown_ports.exists(names[port])) begin
          unknown_ports[names[port]] = 1;
          $error("reset_x: %s is unknown %s at %0t ps", names[port], phase, $time);
        end
      end
    end
  endtask

  // Registers after the release. A register whose flops, or the flops that feed it, keep no reset would read
  // unknown here, such as a counter that adds an event count held from before the reset. STATUS shows the live state
  // and must be known; every other register must read its reset value from the interface document.
  localparam int REGISTERS = 13;
  localparam logic [7:0] REG_ADDRESS [REGISTERS] = '{
    8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h28, 8'h2C, 8'h30
  };
  localparam string REG_NAME [REGISTERS] = '{
    "CTRL", "STATUS", "CHK_BASE", "WRITE_LAT", "PIN_FAIL_A", "PIN_FAIL_B", "CNT_CORRECTED", "CNT_UNCORR",
    "ERR_ADDR", "ERR_INFO", "IRQ_STATUS", "IRQ_ENABLE", "ID"
  };
  localparam logic [31:0] REG_RESET [REGISTERS] = '{
    32'h0, 32'h0, 32'h0, 32'h8, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h1BEC_0100
  };
  localparam int STATUS_INDEX = 1;
  localparam int ACK_LIMIT = 100;
  int wrong_registers = 0;

  // one read with the four-phase handshake, inputs changed at the falling edge of cfg_clk
  task automatic read_register(input logic [7:0] address, output logic [31:0] value, output bit answered);
    int waited;
    @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
    answered = reg_ack === 1'b1;
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
    answered = answered && reg_ack === 1'b0;
  endtask

  task automatic read_registers();
    logic [31:0] value;
    bit answered;
    for (int index = 0; index < REGISTERS; index++) begin
      read_register(REG_ADDRESS[index], value, answered);
      if (!answered) begin
        wrong_registers++;
        $error("reset_x: register %s at 0x%h: no complete handshake within %0d cfg_clk cycles", REG_NAME[index],
               REG_ADDRESS[index], ACK_LIMIT);
      end else if ($isunknown(value)) begin
        wrong_registers++;
        $error("reset_x: register %s is unknown after the release, reads %b", REG_NAME[index], value);
      end else if (index != STATUS_INDEX && value !== REG_RESET[index]) begin
        wrong_registers++;
        $error("reset_x: register %s reads 0x%h after the release, reset value 0x%h", REG_NAME[index], value,
               REG_RESET[index]);
      end
    end
    $display("reset_x: %0d registers read after the release, %0d unknown or off their reset value", REGISTERS,
             wrong_registers);
  endtask

  // Assert both resets from the start, with every register unknown
  initial begin
    $display("reset_x: resets asserted for %0d core and %0d cfg_clk cycles", RESET_CYCLES,
             RESET_CYCLES * CORE_PERIOD / CFG_PERIOD);
    #(SETTLE_CYCLES * CORE_PERIOD + SAMPLE_OFFSET - SAMPLE_PERIOD);
    repeat ((RESET_CYCLES - SETTLE_CYCLES) * 4) begin
      #(SAMPLE_PERIOD);
      sample("during reset");
    end
    $display("reset_x: %0d samples in the last %0d cycles of reset, %0d unknown", samples,
             RESET_CYCLES - SETTLE_CYCLES, unknown);

    // release both resets between clock edges and sample at once
    #(SAMPLE_PERIOD - SAMPLE_OFFSET + RELEASE_OFFSET);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("reset_x: resets released at %0t ps", $time);
    #1;
    sample("at the release");

    // hold the inputs quiet
    #(SAMPLE_OFFSET - RELEASE_OFFSET - 1);
    repeat (QUIET_CYCLES * 4) begin
      sample("after the release");
      #(SAMPLE_PERIOD);
    end
    $display("reset_x: %0d samples of %0d control outputs in all, up to %0d cycles after the release, %0d unknown",
             samples, PORTS, QUIET_CYCLES, unknown);

    // read every register through the register port
    read_registers();
    if (unknown == 0 && wrong_registers == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL, control outputs unknown: %0d, registers unknown or off their reset value: %0d",
               unknown_ports.num(), wrong_registers);
    end
    $finish;
  end

endmodule
