// Top-level smoke testbench

`timescale 1ps / 1ps

module tb_top;

  import ibecc_pkg::*;

  localparam int PERIOD = 1000;
  localparam int CFG_PERIOD = 5000;
  localparam int READ_LAT = 20;
  localparam logic [27:0] CHECK_BASE = 28'h0800000;

  // clocks
  logic clk_core = 1'b0;
  logic rclk_a = 1'b0;
  logic rclk_b = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial forever #(PERIOD / 2) clk_core = ~clk_core;
  initial forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  initial begin
    #313;
    forever #(PERIOD / 2) rclk_a = ~rclk_a;
  end

  initial begin
    #771;
    forever #(PERIOD / 2) rclk_b = ~rclk_b;
  end

  // ports
  logic core_req_valid = 1'b0;
  logic core_req_ready;
  logic [27:0] core_req_addr = '0;
  logic [7:0] core_req_id = '0;
  logic core_req_write = 1'b0;
  logic core_wr_valid = 1'b0;
  logic core_wr_ready;
  logic [255:0] core_wr_data = '0;
  logic [31:0] core_wr_strb = '0;
  logic core_rd_valid;
  logic core_rd_ready = 1'b1;
  logic [255:0] core_rd_data;
  logic [7:0] core_rd_id;
  logic [1:0] core_rd_status;
  logic core_rd_last;
  logic core_wack_valid;
  logic core_wack_ready = 1'b1;
  logic [7:0] core_wack_id;
  logic [1:0] core_wack_status;
  logic phy_a_rvalid = 1'b0;
  logic [127:0] phy_a_rdata = '0;
  logic wclk_a;
  logic phy_a_wvalid;
  logic [127:0] phy_a_wdata;
  logic [15:0] phy_a_wdmi;
  logic phy_b_rvalid = 1'b0;
  logic [127:0] phy_b_rdata = '0;
  logic wclk_b;
  logic phy_b_wvalid;
  logic [127:0] phy_b_wdata;
  logic [15:0] phy_b_wdmi;
  logic seq_a_valid;
  logic seq_a_ready = 1'b1;
  logic seq_a_write;
  logic seq_a_mask;
  logic [27:0] seq_a_addr;
  logic seq_a_idle;
  logic seq_b_valid;
  logic seq_b_ready = 1'b1;
  logic seq_b_write;
  logic seq_b_mask;
  logic [27:0] seq_b_addr;
  logic seq_b_idle;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic reg_irq;
  logic [15:0] scan_out;

  ibecc u_ibecc (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_write(core_req_write),
    .core_wr_valid(core_wr_valid),
    .core_wr_ready(core_wr_ready),
    .core_wr_data(core_wr_data),
    .core_wr_strb(core_wr_strb),
    .core_rd_valid(core_rd_valid),
    .core_rd_ready(core_rd_ready),
    .core_rd_data(core_rd_data),
    .core_rd_id(core_rd_id),
    .core_rd_status(core_rd_status),
    .core_rd_last(core_rd_last),
    .core_wack_valid(core_wack_valid),
    .core_wack_ready(core_wack_ready),
    .core_wack_id(core_wack_id),
    .core_wack_status(core_wack_status),
    .rclk_a(rclk_a),
    .phy_a_rvalid(phy_a_rvalid),
    .phy_a_rdata(phy_a_rdata),
    .phy_a_rdmi(16'h0),
    .wclk_a(wclk_a),
    .phy_a_wvalid(phy_a_wvalid),
    .phy_a_wdata(phy_a_wdata),
    .phy_a_wdmi(phy_a_wdmi),
    .rclk_b(rclk_b),
    .phy_b_rvalid(phy_b_rvalid),
    .phy_b_rdata(phy_b_rdata),
    .phy_b_rdmi(16'h0),
    .wclk_b(wclk_b),
    .phy_b_wvalid(phy_b_wvalid),
    .phy_b_wdata(phy_b_wdata),
    .phy_b_wdmi(phy_b_wdmi),
    .seq_a_valid(seq_a_valid),
    .seq_a_ready(seq_a_ready),
    .seq_a_write(seq_a_write),
    .seq_a_mask(seq_a_mask),
    .seq_a_addr(seq_a_addr),
    .seq_a_idle(seq_a_idle),
    .seq_b_valid(seq_b_valid),
    .seq_b_ready(seq_b_ready),
    .seq_b_write(seq_b_write),
    .seq_b_mask(seq_b_mask),
    .seq_b_addr(seq_b_addr),
    .seq_b_idle(seq_b_idle),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .reg_irq(reg_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int write_lat = WRITE_LAT_RESET;

  // One channel of DRAM behind its sequencer. Each line half is two cycles of 128 bits.
  typedef struct {
    bit write;
    longint accepted_cycle;
    logic [27:0] addr;
  } command_t;

  longint cycle = 0;
  always @(posedge clk_core) begin
    cycle++;
  end

  logic [255:0] dram_a [logic [27:0]];
  logic [255:0] dram_b [logic [27:0]];
  command_t writes_a [$];
  command_t writes_b [$];
  command_t reads_a [$];
  command_t reads_b [$];
  int write_phase_a = 0;
  int write_phase_b = 0;

  assign seq_a_idle = (writes_a.size() == 0) && (reads_a.size() == 0);
  assign seq_b_idle = (writes_b.size() == 0) && (reads_b.size() == 0);

  function automatic logic [255:0] merge_cycle(logic [255:0] line, int phase, logic [127:0] data, logic [15:0] dmi);
    logic [127:0] old;
    old = line[128*phase +: 128];
    for (int p = 0; p < 16; p++) begin
      for (int b = 0; b < 8; b++) begin
        if (!dmi[8 * (p / 8) + b]) begin
          old[8*p + b] = data[8*p + b];
        end
      end
    end
    line[128*phase +: 128] = old;
    return line;
  endfunction

  // accept commands and collect write data
  always @(posedge clk_core) begin
    command_t command;
    command.accepted_cycle = cycle;
    if (seq_a_valid && seq_a_ready) begin
      command.write = seq_a_write;
      command.addr = seq_a_addr;
      if (seq_a_write) writes_a.push_back(command);
      else reads_a.push_back(command);
    end
    if (seq_b_valid && seq_b_ready) begin
      command.write = seq_b_write;
      command.addr = seq_b_addr;
      if (seq_b_write) writes_b.push_back(command);
      else reads_b.push_back(command);
    end
    if (phy_a_wvalid) begin
      if (writes_a.size() == 0 || cycle - writes_a[0].accepted_cycle != longint'(write_lat + write_phase_a)) begin
        $display("ERROR channel A write data outside its slot at cycle %0d", cycle);
        errors++;
      end else begin
        logic [255:0] line;
        line = dram_a.exists(writes_a[0].addr) ? dram_a[writes_a[0].addr] : '0;
        dram_a[writes_a[0].addr] = merge_cycle(line, write_phase_a, phy_a_wdata, phy_a_wdmi);
        write_phase_a++;
        if (write_phase_a == 2) begin
          void'(writes_a.pop_front());
          write_phase_a = 0;
        end
      end
    end
    if (phy_b_wvalid) begin
      if (writes_b.size() == 0 || cycle - writes_b[0].accepted_cycle != longint'(write_lat + write_phase_b)) begin
        $display("ERROR channel B write data outside its slot at cycle %0d", cycle);
        errors++;
      end else begin
        logic [255:0] line;
        line = dram_b.exists(writes_b[0].addr) ? dram_b[writes_b[0].addr] : '0;
        dram_b[writes_b[0].addr] = merge_cycle(line, write_phase_b, phy_b_wdata, phy_b_wdmi);
        write_phase_b++;
        if (write_phase_b == 2) begin
          void'(writes_b.pop_front());
          write_phase_b = 0;
        end
      end
    end
  end

  // return read data a fixed latency after acceptance
  int read_phase_a = 0;
  int read_phase_b = 0;

  always @(negedge rclk_a) begin
    if (reads_a.size() != 0 && cycle >= reads_a[0].accepted_cycle + READ_LAT) begin
      logic [255:0] line;
      line = dram_a.exists(reads_a[0].addr) ? dram_a[reads_a[0].addr] : '0;
      phy_a_rvalid <= 1'b1;
      phy_a_rdata <= line[128*read_phase_a +: 128];
      read_phase_a++;
      if (read_phase_a == 2) begin
        void'(reads_a.pop_front());
        read_phase_a = 0;
      end
    end else begin
      phy_a_rvalid <= 1'b0;
    end
  end

  always @(negedge rclk_b) begin
    if (reads_b.size() != 0 && cycle >= reads_b[0].accepted_cycle + READ_LAT) begin
      logic [255:0] line;
      line = dram_b.exists(reads_b[0].addr) ? dram_b[reads_b[0].addr] : '0;
      phy_b_rvalid <= 1'b1;
      phy_b_rdata <= line[128*read_phase_b +: 128];
      read_phase_b++;
      if (read_phase_b == 2) begin
        void'(reads_b.pop_front());
        read_phase_b = 0;
      end
    end else begin
      phy_b_rvalid <= 1'b0;
    end
  end

  // Drive on the falling edge and look at the handshake just after it, where it holds until the next rising edge.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] result);
    int waited = 0;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    #1;
    while (!reg_ack && waited < 200) begin
      @(negedge cfg_clk);
      #1;
      waited++;
    end
    result = reg_rdata;
    if (reg_err || waited >= 200) begin
      $display("ERROR register %s of %h: err %0b, waited %0d", write ? "write" : "read", addr, reg_err, waited);
      errors++;
    end
    @(negedge cfg_clk);
    reg_req = 1'b0;
    #1;
    while (reg_ack) begin
      @(negedge cfg_clk);
      #1;
    end
  endtask

  // core port
  task automatic wait_ready(ref logic ready, input int limit, inout int waited);
    #1;
    while (!ready && waited < limit) begin
      @(negedge clk_core);
      #1;
      waited++;
    end
    @(negedge clk_core);
  endtask

  task automatic core_write(logic [27:0] addr, logic [7:0] id, logic [255:0] data [2], logic [31:0] strobes [2]);
    int waited = 0;
    @(negedge clk_core);
    core_req_valid = 1'b1;
    core_req_addr = addr;
    core_req_id = id;
    core_req_write = 1'b1;
    wait_ready(core_req_ready, 500, waited);
    core_req_valid = 1'b0;
    for (int beat = 0; beat < 2; beat++) begin
      core_wr_valid = 1'b1;
      core_wr_data = data[beat];
      core_wr_strb = strobes[beat];
      wait_ready(core_wr_ready, 500, waited);
    end
    core_wr_valid = 1'b0;
    #1;
    while (!core_wack_valid && waited < 500) begin
      @(negedge clk_core);
      #1;
      waited++;
    end
    if (waited >= 500 || core_wack_id != id || core_wack_status != WACK_OK) begin
      $display("ERROR write of line %h: ack id %h status %0d after %0d cycles", addr, core_wack_id, core_wack_status,
               waited);
      errors++;
    end
    @(negedge clk_core);
  endtask

  task automatic core_read(logic [27:0] addr, logic [7:0] id, output logic [255:0] data [2],
                           output logic [1:0] status [2]);
    int waited = 0;
    @(negedge clk_core);
    core_req_valid = 1'b1;
    core_req_addr = addr;
    core_req_id = id;
    core_req_write = 1'b0;
    wait_ready(core_req_ready, 500, waited);
    core_req_valid = 1'b0;
    for (int beat = 0; beat < 2; beat++) begin
      #1;
      while (!core_rd_valid && waited < 500) begin
        @(negedge clk_core);
        #1;
        waited++;
      end
      data[beat] = core_rd_data;
      status[beat] = core_rd_status;
      if (core_rd_id != id || core_rd_last != 1'(beat)) begin
        $display("ERROR read of line %h: beat %0d id %h last %0b", addr, beat, core_rd_id, core_rd_last);
        errors++;
      end
      @(negedge clk_core);
    end
    if (waited >= 500) begin
      $display("ERROR read of line %h timed out", addr);
      errors++;
    end
  endtask

  task automatic check_read(string name, logic [27:0] addr, logic [255:0] expected [2]);
    logic [255:0] data [2];
    logic [1:0] status [2];
    int errors_before = errors;
    core_read(addr, 8'h40, data, status);
    for (int beat = 0; beat < 2; beat++) begin
      if (data[beat] !== expected[beat] || status[beat] != STATUS_CLEAN) begin
        $display("ERROR %s: beat %0d status %0d data %h", name, beat, status[beat], data[beat]);
        errors++;
      end
    end
    $display("%s %s", (errors == errors_before) ? "pass" : "FAIL", name);
  endtask

  initial begin
    logic [31:0] value;
    logic [255:0] line [2];
    logic [255:0] merged [2];
    logic [255:0] zero [2];
    logic [31:0] all [2];
    logic [31:0] part [2];
    logic [255:0] patch [2];

    $display("top-level smoke test");
    zero[0] = '0;
    zero[1] = '0;
    all[0] = '1;
    all[1] = '1;

    // release both resets
    repeat (5) @(posedge clk_core);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge clk_core);
    if (core_req_ready) begin
      $display("ERROR core_req_ready high before the enable");
      errors++;
    end

    // enable through the register port
    reg_access(1'b0, REG_ID, '0, value);
    if (value != ID_VALUE) begin
      $display("ERROR ID register reads %h", value);
      errors++;
    end
    reg_access(1'b1, REG_CHK_BASE, 32'(CHECK_BASE), value);
    reg_access(1'b1, REG_WRITE_LAT, 32'(write_lat), value);
    reg_access(1'b1, REG_CTRL, 32'h1, value);
    reg_access(1'b0, REG_STATUS, '0, value);
    $display("STATUS after enable: %h", value);
    if (value[0] != 1'b1 || value[2] != 1'b1) begin
      $display("ERROR block not enabled or not drained");
      errors++;
    end
    $display("%s enable through the register port", (errors == 0) ? "pass" : "FAIL");

    // read an unwritten line, then write and read back
    check_read("read of an unwritten line", 28'h0001234, zero);
    line[0] = {8{$urandom}};
    line[1] = {8{$urandom}};
    core_write(28'h0001235, 8'h11, line, all);
    check_read("read after a full write", 28'h0001235, line);

    // merge a partial write into the old line
    patch[0] = {8{$urandom}};
    patch[1] = {8{$urandom}};
    part[0] = 32'h0000_FF0F;
    part[1] = 32'hF000_0001;
    for (int beat = 0; beat < 2; beat++) begin
      for (int b = 0; b < 32; b++) begin
        merged[beat][8*b +: 8] = part[beat][b] ? patch[beat][8*b +: 8] : line[beat][8*b +: 8];
      end
    end
    core_write(28'h0001235, 8'h12, patch, part);
    check_read("read after a partial write", 28'h0001235, merged);

    repeat (50) @(posedge clk_core);
    reg_access(1'b0, REG_CNT_UNCORR, '0, value);
    if (value != 0) begin
      $display("ERROR %0d uncorrectable codewords counted", value);
      errors++;
    end
    if (scan_out != '0) begin
      $display("ERROR scan_out not tied low");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_top");
    end else begin
      $display("FAIL tb_top with %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #(200000 * PERIOD);
    $display("FAIL tb_top timed out");
    $finish;
  end

endmodule
