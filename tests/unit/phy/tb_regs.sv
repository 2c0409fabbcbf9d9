// Register port and bank testbench

module tb_regs;

  import ibecc_pkg::*;

  localparam int CORE_PERIOD = 1000;
  localparam int CFG_HALF = 2500;
  localparam int TIMEOUT_CYCLES = 200;

  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic core_rst_n;
  logic core_rst;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic reg_irq;

  logic bank_req;
  logic bank_write;
  logic [7:0] bank_addr;
  logic [31:0] bank_wdata;
  logic bank_stale;
  logic bank_done;
  logic [31:0] bank_rdata;
  logic bank_err;
  logic bank_irq;

  logic cfg_enable;
  logic flush_start;
  logic [27:0] cfg_chk_base;
  logic [3:0] cfg_write_lat;
  logic [15:0] pin_fail_a;
  logic [15:0] pin_fail_b;

  logic flush_busy = 1'b0;
  logic ev_flush_done = 1'b0;
  logic drained = 1'b0;
  logic lane_ready_a = 1'b0;
  logic lane_ready_b = 1'b0;
  logic seq_a_idle = 1'b0;
  logic seq_b_idle = 1'b0;
  logic [1:0] ev_corrected_count = '0;
  logic [1:0] ev_uncorr_count = '0;
  logic ev_uncorr = 1'b0;
  logic [27:0] ev_uncorr_addr = '0;
  logic ev_poison = 1'b0;
  logic [27:0] ev_poison_addr = '0;

  int errors = 0;
  int cfg_slip = 0;
  int flush_pulses = 0;
  logic [31:0] read_data;
  logic read_err;
  longint request_time;
  longint release_time;
  bit access_done;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // cfg_clk at 200 MHz, shifted against clk_core by the test
  initial begin
    #1370;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF);
      cfg_clk = 1'b0;
      #(CFG_HALF + cfg_slip);
      cfg_slip = 0;
    end
  end

  ibecc_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_async(rst_n),
    .rst_n_sync(core_rst_n)
  );

  assign core_rst = !core_rst_n;

  ibecc_cfg_port u_port (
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
    .clk_core(clk_core),
    .core_rst(core_rst),
    .bank_req(bank_req),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_stale(bank_stale),
    .bank_done(bank_done),
    .bank_rdata(bank_rdata),
    .bank_err(bank_err),
    .bank_irq(bank_irq),
    .test_mode(1'b0)
  );

  ibecc_regs u_regs (
    .clk(clk_core),
    .rst(core_rst),
    .bank_req(bank_req),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_stale(bank_stale),
    .bank_done(bank_done),
    .bank_rdata(bank_rdata),
    .bank_err(bank_err),
    .bank_irq(bank_irq),
    .cfg_enable(cfg_enable),
    .flush_start(flush_start),
    .cfg_chk_base(cfg_chk_base),
    .cfg_write_lat(cfg_write_lat),
    .pin_fail_a(pin_fail_a),
    .pin_fail_b(pin_fail_b),
    .flush_busy(flush_busy),
    .ev_flush_done(ev_flush_done),
    .drained(drained),
    .lane_ready_a(lane_ready_a),
    .lane_ready_b(lane_ready_b),
    .seq_a_idle(seq_a_idle),
    .seq_b_idle(seq_b_idle),
    .ev_corrected_count(ev_corrected_count),
    .ev_uncorr_count(ev_uncorr_count),
    .ev_uncorr(ev_uncorr),
    .ev_uncorr_addr(ev_uncorr_addr),
    .ev_poison(ev_poison),
    .ev_poison_addr(ev_poison_addr)
  );

  always @(posedge clk_core) begin
    if (flush_start === 1'b1) begin
      flush_pulses++;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("  error at %0t: %s", $time, message);
    end
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Run one four-phase access. Inputs change 100 ps after a cfg_clk edge.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    access_done = 1'b0;
    @(posedge cfg_clk);
    #100;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_time = $time;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    read_data = reg_rdata;
    read_err = reg_err;
    #100;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < TIMEOUT_CYCLES);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("acknowledge stuck for address %h", address));
    end
    access_done = 1'b1;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic error);
    access(1'b0, address, '0);
    if (read_data !== value || read_err !== error) begin
      fail($sformatf("read %h: data %h err %b, expected %h err %b", address, read_data, read_err, value, error));
    end
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input logic error);
    access(1'b1, address, value);
    if (read_err !== error) begin
      fail($sformatf("write %h: err %b, expected %b", address, read_err, error));
    end
  endtask

  function automatic bit is_mapped(input logic [7:0] address);
    return address inside {REG_CTRL, REG_STATUS, REG_CHK_BASE, REG_WRITE_LAT, REG_PIN_FAIL_A, REG_PIN_FAIL_B,
                           REG_CNT_CORRECTED, REG_CNT_UNCORR, REG_ERR_ADDR, REG_ERR_INFO, REG_IRQ_STATUS,
                           REG_IRQ_ENABLE, REG_ID};
  endfunction

  task automatic check_reset_values(input string what);
    expect_read(REG_CTRL, 32'h0, 1'b0);
    expect_read(REG_STATUS, 32'h0, 1'b0);
    expect_read(REG_CHK_BASE, 32'h0, 1'b0);
    expect_read(REG_WRITE_LAT, 32'(WRITE_LAT_RESET), 1'b0);
    expect_read(REG_PIN_FAIL_A, 32'h0, 1'b0);
    expect_read(REG_PIN_FAIL_B, 32'h0, 1'b0);
    expect_read(REG_CNT_CORRECTED, 32'h0, 1'b0);
    expect_read(REG_CNT_UNCORR, 32'h0, 1'b0);
    expect_read(REG_ERR_ADDR, 32'h0, 1'b0);
    expect_read(REG_ERR_INFO, 32'h0, 1'b0);
    expect_read(REG_IRQ_STATUS, 32'h0, 1'b0);
    expect_read(REG_IRQ_ENABLE, 32'h0, 1'b0);
    expect_read(REG_ID, ID_VALUE, 1'b0);
    if (cfg_enable !== 1'b0 || cfg_chk_base !== '0 || cfg_write_lat !== 4'(WRITE_LAT_RESET) || pin_fail_a !== '0
        || pin_fail_b !== '0 || reg_irq !== 1'b0) begin
      fail("configuration outputs not at reset values");
    end
    $display("  %s: reset values read back", what);
  endtask

  // program a known configuration and read it back
  task automatic program_configuration(input logic [27:0] base, input logic [3:0] latency,
                                       input logic [15:0] fail_a, input logic [15:0] fail_b);
    expect_write(REG_CHK_BASE, {4'hF, base}, 1'b0);
    expect_write(REG_WRITE_LAT, {28'hABCDEF0, latency}, 1'b0);
    expect_write(REG_PIN_FAIL_A, {16'hFFFF, fail_a}, 1'b0);
    expect_write(REG_PIN_FAIL_B, {16'hFFFF, fail_b}, 1'b0);
    expect_read(REG_CHK_BASE, {4'h0, base}, 1'b0);
    expect_read(REG_WRITE_LAT, {28'h0, latency}, 1'b0);
    expect_read(REG_PIN_FAIL_A, {16'h0, fail_a}, 1'b0);
    expect_read(REG_PIN_FAIL_B, {16'h0, fail_b}, 1'b0);
    if (cfg_chk_base !== base || cfg_write_lat !== latency || pin_fail_a !== fail_a || pin_fail_b !== fail_b) begin
      fail("configuration outputs differ from the registers");
    end
  endtask

  task automatic pulse_event(input int which, input logic [27:0] address);
    @(posedge clk_core);
    #100;
    case (which)
      0: begin
        ev_uncorr = 1'b1;
        ev_uncorr_addr = address;
      end
      1: begin
        ev_poison = 1'b1;
        ev_poison_addr = address;
      end
      default: begin
        ev_uncorr = 1'b1;
        ev_uncorr_addr = address;
        ev_poison = 1'b1;
        ev_poison_addr = ~address;
      end
    endcase
    @(posedge clk_core);
    #100;
    ev_uncorr = 1'b0;
    ev_poison = 1'b0;
    ev_uncorr_addr = 'x;
    ev_poison_addr = 'x;
  endtask

  task automatic test_access();
    logic [27:0] base;
    $display("register access");
    for (int trial = 0; trial < 8; trial++) begin
      logic [3:0] latency;
      base = 28'($urandom());
      latency = 4'($urandom_range(WRITE_LAT_MIN, WRITE_LAT_MAX));
      program_configuration(base, latency, 16'($urandom()), 16'($urandom()));
      cfg_slip = 130 * trial;
    end
    for (int latency = 0; latency < 16; latency++) begin
      bit legal;
      logic [3:0] kept;
      legal = latency >= WRITE_LAT_MIN && latency <= WRITE_LAT_MAX;
      kept = cfg_write_lat;
      expect_write(REG_WRITE_LAT, 32'(latency), !legal);
      expect_read(REG_WRITE_LAT, legal ? 32'(latency) : 32'(kept), 1'b0);
    end
    expect_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE, 1'b0);
    expect_read(REG_IRQ_ENABLE, 32'h2, 1'b0);
    expect_write(REG_IRQ_ENABLE, 32'h0, 1'b0);
    $display("  CHK_BASE, WRITE_LAT, PIN_FAIL_A/B, IRQ_ENABLE written and read back; WRITE_LAT outside 6..12 refused");

    // enable and flush
    flush_pulses = 0;
    expect_write(REG_CTRL, 32'h3, 1'b0);
    expect_read(REG_CTRL, 32'h1, 1'b0);
    expect_read(REG_STATUS, 32'h1, 1'b0);
    if (cfg_enable !== 1'b1 || flush_pulses != 1) begin
      fail($sformatf("enable %b, %0d flush pulses", cfg_enable, flush_pulses));
    end

    // locked while enabled
    base = cfg_chk_base;
    expect_write(REG_CHK_BASE, 32'h0123_4567, 1'b1);
    expect_write(REG_WRITE_LAT, 32'h6, 1'b1);
    expect_read(REG_CHK_BASE, {4'h0, base}, 1'b0);
    expect_read(REG_WRITE_LAT, 32'd12, 1'b0);
    expect_write(REG_PIN_FAIL_A, 32'h0000_8001, 1'b0);
    expect_read(REG_PIN_FAIL_A, 32'h0000_8001, 1'b0);

    // CTRL.enable kept through a flush
    expect_write(REG_CTRL, 32'h2, 1'b1);
    flush_busy = 1'b1;
    expect_write(REG_CTRL, 32'h0, 1'b1);
    expect_write(REG_CTRL, 32'h2, 1'b1);
    expect_write(REG_CTRL, 32'h3, 1'b0);
    expect_read(REG_CTRL, 32'h1, 1'b0);
    if (flush_pulses != 2 || cfg_enable !== 1'b1) begin
      fail($sformatf("enable %b, %0d flush pulses after CTRL writes that would clear it in a flush", cfg_enable,
                     flush_pulses));
    end
    flush_busy = 1'b0;

    // CTRL.enable kept while either sequencer was busy a cycle earlier
    seq_a_idle = 1'b0;
    seq_b_idle = 1'b1;
    expect_write(REG_CTRL, 32'h0, 1'b1);
    seq_a_idle = 1'b1;
    seq_b_idle = 1'b0;
    expect_write(REG_CTRL, 32'h0, 1'b1);
    expect_read(REG_CTRL, 32'h1, 1'b0);
    if (cfg_enable !== 1'b1) begin
      fail("CTRL.enable cleared while a sequencer was busy");
    end
    seq_b_idle = 1'b1;

    // disable, then flush with CTRL.enable at 0
    expect_write(REG_CTRL, 32'h0, 1'b0);
    expect_write(REG_CTRL, 32'h2, 1'b0);
    expect_write(REG_CHK_BASE, 32'h0123_4567, 1'b0);
    expect_read(REG_CHK_BASE, 32'h0123_4567, 1'b0);
    if (flush_pulses != 3 || cfg_enable !== 1'b0) begin
      fail($sformatf("enable %b, %0d flush pulses", cfg_enable, flush_pulses));
    end
    $display("  CTRL enable and flush pulse; CHK_BASE and WRITE_LAT refused while enabled; CTRL.enable not cleared in a flush or while a sequencer was busy");

    // read-only registers
    expect_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    expect_write(REG_ERR_ADDR, 32'hFFFF_FFFF, 1'b1);
    expect_write(REG_ID, 32'h0, 1'b1);
    expect_read(REG_ID, ID_VALUE, 1'b0);
    expect_read(REG_ERR_ADDR, 32'h0, 1'b0);
    $display("  writes to STATUS, ERR_ADDR and ID refused");

    // status inputs one by one
    for (int bit_index = 1; bit_index < 7; bit_index++) begin
      logic [6:0] inputs;
      inputs = 7'(1 << bit_index);
      {seq_b_idle, seq_a_idle, lane_ready_b, lane_ready_a, drained, flush_busy} = inputs[6:1];
      expect_read(REG_STATUS, 32'(inputs), 1'b0);
    end
    {seq_b_idle, seq_a_idle, lane_ready_b, lane_ready_a, drained, flush_busy} = '0;
    $display("  STATUS bits follow their inputs");
  endtask

  task automatic test_unmapped();
    logic [31:0] chk_base_before;
    $display("unmapped addresses");
    expect_write(REG_PIN_FAIL_B, 32'h0000_5AA5, 1'b0);
    chk_base_before = {4'h0, cfg_chk_base};
    for (int address = 0; address < 256; address++) begin
      if (!is_mapped(8'(address))) begin
        expect_read(8'(address), 32'h0, 1'b1);
        expect_write(8'(address), 32'hFFFF_FFFF, 1'b1);
      end
    end
    expect_read(REG_CTRL, 32'h0, 1'b0);
    expect_read(REG_CHK_BASE, chk_base_before, 1'b0);
    expect_read(REG_PIN_FAIL_B, 32'h0000_5AA5, 1'b0);
    expect_read(REG_IRQ_ENABLE, 32'h0, 1'b0);
    expect_read(REG_CNT_CORRECTED, 32'h0, 1'b0);
    $display("  243 addresses read 0 with reg_err, writes refused, registers unchanged");
  endtask

  task automatic test_counters();
    longint corrected_total;
    longint uncorr_total;
    $display("counters");
    corrected_total = 0;
    uncorr_total = 0;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(posedge clk_core);
      #100;
      ev_corrected_count = 2'($urandom());
      ev_uncorr_count = ($urandom_range(0, 7) == 0) ? 2'($urandom()) : 2'd0;
      corrected_total += ev_corrected_count;
      uncorr_total += ev_uncorr_count;
    end
    @(posedge clk_core);
    #100;
    ev_corrected_count = '0;
    ev_uncorr_count = '0;
    expect_read(REG_CNT_CORRECTED, 32'(corrected_total), 1'b0);
    expect_read(REG_CNT_UNCORR, 32'(uncorr_total), 1'b0);
    expect_write(REG_CNT_CORRECTED, 32'h0, 1'b0);
    expect_read(REG_CNT_CORRECTED, 32'h0, 1'b0);
    expect_read(REG_CNT_UNCORR, 32'(uncorr_total), 1'b0);
    expect_write(REG_CNT_UNCORR, 32'h1234, 1'b0);
    expect_read(REG_CNT_UNCORR, 32'h0, 1'b0);
    $display("  %0d corrected and %0d uncorrectable counted, each cleared by a write", corrected_total, uncorr_total);

    // Bring the counter near its limit by its own events. Counting to 2^32 is too slow, so start from a value
    // written into the flops.
    u_regs.cnt_corrected_q = 32'hFFFF_FFF0;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(posedge clk_core);
      #100;
      ev_corrected_count = 2'd3;
    end
    @(posedge clk_core);
    #100;
    ev_corrected_count = '0;
    expect_read(REG_CNT_CORRECTED, 32'hFFFF_FFFF, 1'b0);
    expect_write(REG_CNT_CORRECTED, 32'h0, 1'b0);
    $display("  CNT_CORRECTED saturates at 0xFFFFFFFF");

    // count events that keep coming during the clearing write
    fork
      begin
        for (int cycle = 0; cycle < 200; cycle++) begin
          @(posedge clk_core);
          #100;
          ev_uncorr_count = 2'd1;
        end
        @(posedge clk_core);
        #100;
        ev_uncorr_count = 2'd0;
      end
      begin
        core_cycles(20);
        expect_write(REG_CNT_UNCORR, 32'h0, 1'b0);
      end
    join
    core_cycles(5);
    access(1'b0, REG_CNT_UNCORR, '0);
    if (read_data == 0 || read_data > 200 || read_err !== 1'b0) begin
      fail($sformatf("CNT_UNCORR %0d after a clear during events", read_data));
    end
    $display("  cleared during events: %0d counted after the clear", read_data);
    expect_write(REG_CNT_UNCORR, 32'h0, 1'b0);
  endtask

  task automatic test_error_log();
    $display("error log and interrupts");
    expect_write(REG_IRQ_ENABLE, 32'h3, 1'b0);
    pulse_event(0, 28'h1234567);
    pulse_event(1, 28'h7654321);
    expect_read(REG_ERR_INFO, 32'h8000_0001, 1'b0);
    expect_read(REG_ERR_ADDR, 32'h0123_4567, 1'b0);
    expect_read(REG_IRQ_STATUS, 32'h1, 1'b0);
    if (reg_irq !== 1'b1) begin
      fail("reg_irq low with an enabled cause");
    end
    expect_write(REG_ERR_INFO, 32'h7FFF_FFFF, 1'b0);
    expect_read(REG_ERR_INFO, 32'h8000_0001, 1'b0);
    expect_write(REG_ERR_INFO, 32'h8000_0000, 1'b0);
    expect_read(REG_ERR_INFO, 32'h0, 1'b0);
    expect_read(REG_ERR_ADDR, 32'h0, 1'b0);
    expect_write(REG_IRQ_STATUS, 32'h1, 1'b0);
    expect_read(REG_IRQ_STATUS, 32'h0, 1'b0);
    pulse_event(1, 28'h0ABCDEF);
    expect_read(REG_IRQ_STATUS, 32'h1, 1'b0);
    expect_read(REG_ERR_INFO, 32'h8000_0002, 1'b0);
    expect_read(REG_ERR_ADDR, 32'h00AB_CDEF, 1'b0);
    expect_write(REG_ERR_INFO, 32'h8000_0000, 1'b0);
    pulse_event(2, 28'h0000042);
    expect_read(REG_ERR_INFO, 32'h8000_0001, 1'b0);
    expect_read(REG_ERR_ADDR, 32'h0000_0042, 1'b0);
    expect_write(REG_ERR_INFO, 32'h8000_0000, 1'b0);
    $display("  first error kept, kind 1 and 2 logged, cleared by bit 31");

    // write 1 to clear, interrupt follows the enabled causes
    expect_write(REG_IRQ_STATUS, 32'h1, 1'b0);
    expect_read(REG_IRQ_STATUS, 32'h0, 1'b0);
    cfg_cycles(3);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high with no cause");
    end
    @(posedge clk_core);
    #100;
    ev_flush_done = 1'b1;
    @(posedge clk_core);
    #100;
    ev_flush_done = 1'b0;
    expect_read(REG_IRQ_STATUS, 32'h2, 1'b0);
    if (reg_irq !== 1'b1) begin
      fail("reg_irq low after flush done");
    end
    expect_write(REG_IRQ_ENABLE, 32'h1, 1'b0);
    cfg_cycles(3);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high with its cause disabled");
    end
    expect_write(REG_IRQ_STATUS, 32'h2, 1'b0);
    expect_read(REG_IRQ_STATUS, 32'h0, 1'b0);
    expect_write(REG_IRQ_ENABLE, 32'h0, 1'b0);
    $display("  IRQ_STATUS set by events, cleared by writing 1, reg_irq follows IRQ_ENABLE");
  endtask

  task automatic test_core_reset();
    int waited;
    int refused_writes;
    longint write_time;
    logic write_err;
    $display("rst_n alone");
    program_configuration(28'h0AB_CDEF, 4'd10, 16'h00F0, 16'h0F00);
    expect_write(REG_CTRL, 32'h1, 1'b0);
    expect_write(REG_IRQ_ENABLE, 32'h3, 1'b0);
    pulse_event(0, 28'h0000777);

    // A write requested in reset waits through it and is then refused.
    @(posedge clk_core);
    #300;
    rst_n = 1'b0;
    fork
      access(1'b1, REG_PIN_FAIL_A, 32'h0000_1111);
      begin
        waited = 0;
        repeat (150) begin
          @(posedge clk_core);
          if (reg_ack === 1'b1) begin
            waited++;
          end
        end
        if (waited != 0) begin
          fail("acknowledge during rst_n");
        end
        rst_n = 1'b1;
      end
    join
    if (read_err !== 1'b1) begin
      fail("write during rst_n answered without an error");
    end
    expect_read(REG_PIN_FAIL_A, 32'h0, 1'b0);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq kept through rst_n");
    end
    check_reset_values("after rst_n");
    $display("  write during rst_n waited 150 cycles, then refused with reg_err");

    // access in the first cycle after the reset ends
    @(posedge clk_core);
    #300;
    rst_n = 1'b0;
    core_cycles(20);
    @(posedge cfg_clk);
    #100;
    rst_n = 1'b1;
    expect_read(REG_ID, ID_VALUE, 1'b0);
    @(posedge clk_core);
    #300;
    rst_n = 1'b0;
    core_cycles(20);
    rst_n = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    @(posedge clk_core);
    expect_write(REG_CHK_BASE, 32'h0000_0042, 1'b0);
    expect_read(REG_CHK_BASE, 32'h0000_0042, 1'b0);
    $display("  access in the first cycle after rst_n");

    // reset at any point of a handshake
    refused_writes = 0;
    for (int trial = 0; trial < 24; trial++) begin
      logic [31:0] value;
      logic [31:0] read_value;
      value = $urandom() & 32'h0000_FFFF;
      expect_write(REG_PIN_FAIL_B, value, 1'b0);
      fork
        access(trial % 2 == 0, trial % 4 < 2 ? REG_PIN_FAIL_B : REG_ID, value ^ 32'h0000_FFFF);
        begin
          #(1000 * (5 + trial * 2) + 137);
          rst_n = 1'b0;
          #(1000 * (1 + trial % 5));
          rst_n = 1'b1;
          release_time = $time;
        end
      join
      if (trial % 4 != 0 && read_err !== (trial % 4 == 2)) begin
        fail($sformatf("access across rst_n answered with err %b", read_err));
      end
      if (trial % 4 == 0) begin
        refused_writes += int'(read_err === 1'b1);
      end
      read_value = read_data;
      if (trial % 4 == 1 && read_value !== value && read_value !== 32'h0) begin
        fail($sformatf("read across rst_n: %h, expected %h or 0", read_value, value));
      end
      if (trial % 4 >= 2 && trial % 2 == 1 && read_value !== ID_VALUE) begin
        fail($sformatf("ID read across rst_n: %h", read_value));
      end
      // A write requested after the release is served. One that met the reset never takes effect after it, unless
      // it was requested within two cfg_clk cycles of the release.
      write_time = request_time;
      write_err = read_err;
      access(1'b0, REG_PIN_FAIL_B, '0);
      if (trial % 4 == 0) begin
        if (read_data !== 32'h0 && read_data !== (value ^ 32'h0000_FFFF)) begin
          fail($sformatf("write across rst_n left %h", read_data));
        end else if (read_data !== 32'h0 && write_err !== 1'b0) begin
          fail("write across rst_n took effect but was answered with reg_err");
        end else if (write_time >= release_time && read_data === 32'h0) begin
          fail("write requested after the release of rst_n not served");
        end else if (write_time < release_time - 4 * CFG_HALF && read_data !== 32'h0) begin
          fail($sformatf("write requested %0d ps before the release of rst_n took effect after it",
                         release_time - write_time));
        end
      end
    end
    $display("  24 handshakes with rst_n at different points completed, %0d of 6 writes refused", refused_writes);
  endtask

  task automatic test_cfg_reset();
    $display("cfg_rst_n alone");
    program_configuration(28'h5A5_A5A5, 4'd7, 16'h1234, 16'h4321);
    expect_write(REG_CTRL, 32'h1, 1'b0);
    @(posedge cfg_clk);
    #100;
    cfg_rst_n = 1'b0;
    cfg_cycles(10);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack high during cfg_rst_n");
    end
    if (cfg_enable !== 1'b1 || cfg_chk_base !== 28'h5A5_A5A5) begin
      fail("core registers changed by cfg_rst_n");
    end

    // request raised as the reset ends
    #100;
    cfg_rst_n = 1'b1;
    expect_read(REG_CHK_BASE, 32'h05A5_A5A5, 1'b0);
    expect_read(REG_WRITE_LAT, 32'd7, 1'b0);
    expect_read(REG_PIN_FAIL_A, 32'h1234, 1'b0);
    expect_read(REG_PIN_FAIL_B, 32'h4321, 1'b0);
    expect_read(REG_CTRL, 32'h1, 1'b0);
    $display("  registers kept, access in the first cycle after cfg_rst_n");

    // Abandon a handshake at any point, then check that the next access gets its own answer.
    for (int trial = 0; trial < 24; trial++) begin
      fork
        begin
          access(1'b0, REG_CHK_BASE, '0);
        end
        begin
          #(1000 * (3 + trial * 2) + 211);
          cfg_rst_n = 1'b0;
        end
      join_any
      disable fork;
      reg_req = 1'b0;
      cfg_cycles(1 + trial % 3);
      cfg_rst_n = 1'b1;
      if (trial % 2 == 0) begin
        @(posedge cfg_clk);
      end
      expect_read(REG_ID, ID_VALUE, 1'b0);
      expect_read(REG_PIN_FAIL_A, 32'h1234, 1'b0);
    end
    seq_a_idle = 1'b1;
    seq_b_idle = 1'b1;
    expect_write(REG_CTRL, 32'h0, 1'b0);
    seq_a_idle = 1'b0;
    seq_b_idle = 1'b0;
    $display("  24 handshakes abandoned by cfg_rst_n, each next access answered correctly");
  endtask

  initial begin
    #100;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_cycles(3);
    core_cycles(3);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("reset values");
    check_reset_values("after both resets");
    test_access();
    test_unmapped();
    test_counters();
    test_error_log();
    test_core_reset();
    test_cfg_reset();
    if (errors == 0) begin
      $display("PASS tb_regs");
    end else begin
      $display("FAIL tb_regs: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
