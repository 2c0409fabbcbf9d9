// Return side testbench

`timescale 1ps / 1ps

module tb_return;

  import ibecc_pkg::*;

  localparam int PERIOD = 1000;
  localparam int LAT_A = 24000;
  localparam int TIMEOUT_CYCLES = 20000;

  typedef struct {
    bit fill;
    logic [27:0] addr;
    logic [5:0] set;
    logic [1:0] way;
    logic [1:0] word;
    bit merge;
    logic [5:0] entry;
    logic [7:0] id;
  } record_t;

  typedef struct {
    longint due;
    bit last;
    int slot;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    int slot;
    bit merge;
    logic [7:0] id;
    logic [5:0] entry;
    logic [27:0] addr;
    logic [255:0] data [2];
    logic [1:0] status [2];
  } expect_t;

  // clocks and resets
  logic clk = 1'b0;
  logic rclk_a = 1'b0;
  logic rclk_b = 1'b0;
  logic rst = 1'b1;
  logic rst_n = 1'b0;
  int phase_a = 0;
  int phase_b = 0;

  initial begin
    void'($value$plusargs("phase_a=%d", phase_a));
    void'($value$plusargs("phase_b=%d", phase_b));
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(phase_a + 37);
    forever #(PERIOD / 2) rclk_a = ~rclk_a;
  end

  initial begin
    #(phase_b + 71);
    forever #(PERIOD / 2) rclk_b = ~rclk_b;
  end

  // PHY pins and FIFO heads
  logic phy_a_rvalid = 1'b0;
  logic phy_b_rvalid = 1'b0;
  logic [127:0] phy_a_rdata = '0;
  logic [127:0] phy_b_rdata = '0;
  logic lane_ready_a;
  logic lane_ready_b;
  logic [1:0] lane_empty_a;
  logic [1:0] lane_empty_b;
  logic [1:0] lane_pop_a;
  logic [1:0] lane_pop_b;
  logic [127:0] lane_data_a;
  logic [127:0] lane_data_b;
  logic seq_a_idle = 1'b0;
  logic seq_b_idle = 1'b0;
  logic drained;

  // tracker, cache and ports
  logic trk_valid = 1'b0;
  record_t head;
  logic trk_pop;
  logic rb_credit_return;
  logic cw_rd_req;
  logic [5:0] cw_rd_set;
  logic [1:0] cw_rd_way;
  logic [1:0] cw_rd_word;
  logic [127:0] cw_rd_data;
  logic fill_wr_valid;
  logic fill_wr_half;
  logic [5:0] fill_wr_set;
  logic [1:0] fill_wr_way;
  logic [255:0] fill_wr_data;
  logic merge_valid;
  logic merge_ready = 1'b1;
  logic merge_beat;
  logic [5:0] merge_entry;
  logic [255:0] merge_data;
  logic merge_uncorrectable;
  logic core_rd_valid;
  logic core_rd_ready = 1'b1;
  logic [255:0] core_rd_data;
  logic [7:0] core_rd_id;
  logic [1:0] core_rd_status;
  logic core_rd_last;
  logic [15:0] pin_fail_a = '0;
  logic [15:0] pin_fail_b = '0;
  logic [1:0] ev_corrected_count;
  logic [1:0] ev_uncorr_count;
  logic ev_uncorr;
  logic [27:0] ev_uncorr_addr;

  ibecc_rd_channel u_channel_a (
    .rclk(rclk_a),
    .rst_n(rst_n),
    .phy_rvalid(phy_a_rvalid),
    .phy_rdata(phy_a_rdata),
    .clk_core(clk),
    .core_rst(rst),
    .lane_ready(lane_ready_a),
    .lane_empty(lane_empty_a),
    .lane_pop(lane_pop_a),
    .lane_data(lane_data_a),
    .test_mode(1'b0)
  );

  ibecc_rd_channel u_channel_b (
    .rclk(rclk_b),
    .rst_n(rst_n),
    .phy_rvalid(phy_b_rvalid),
    .phy_rdata(phy_b_rdata),
    .clk_core(clk),
    .core_rst(rst),
    .lane_ready(lane_ready_b),
    .lane_empty(lane_empty_b),
    .lane_pop(lane_pop_b),
    .lane_data(lane_data_b),
    .test_mode(1'b0)
  );

  ibecc_return u_return (
    .clk(clk),
    .rst(rst),
    .lane_ready_a(lane_ready_a),
    .lane_empty_a(lane_empty_a),
    .lane_pop_a(lane_pop_a),
    .lane_data_a(lane_data_a),
    .lane_ready_b(lane_ready_b),
    .lane_empty_b(lane_empty_b),
    .lane_pop_b(lane_pop_b),
    .lane_data_b(lane_data_b),
    .seq_a_idle(seq_a_idle),
    .seq_b_idle(seq_b_idle),
    .drained(drained),
    .trk_valid(trk_valid),
    .trk_held(1'b0),
    .trk_fill(head.fill),
    .trk_line_addr(head.addr),
    .trk_set(head.set),
    .trk_way(head.way),
    .trk_word(head.word),
    .trk_merge(head.merge),
    .trk_entry(head.entry),
    .trk_id(head.id),
    .trk_pop(trk_pop),
    .rb_credit_return(rb_credit_return),
    .cw_rd_req(cw_rd_req),
    .cw_rd_set(cw_rd_set),
    .cw_rd_way(cw_rd_way),
    .cw_rd_word(cw_rd_word),
    .cw_rd_data(cw_rd_data),
    .fill_wr_valid(fill_wr_valid),
    .fill_wr_half(fill_wr_half),
    .fill_wr_set(fill_wr_set),
    .fill_wr_way(fill_wr_way),
    .fill_wr_data(fill_wr_data),
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_beat(merge_beat),
    .merge_entry(merge_entry),
    .merge_data(merge_data),
    .merge_uncorrectable(merge_uncorrectable),
    .core_rd_valid(core_rd_valid),
    .core_rd_ready(core_rd_ready),
    .core_rd_data(core_rd_data),
    .core_rd_id(core_rd_id),
    .core_rd_status(core_rd_status),
    .core_rd_last(core_rd_last),
    .pin_fail_a(pin_fail_a),
    .pin_fail_b(pin_fail_b),
    .ev_corrected_count(ev_corrected_count),
    .ev_uncorr_count(ev_uncorr_count),
    .ev_uncorr(ev_uncorr),
    .ev_uncorr_addr(ev_uncorr_addr),
    .test_mode(1'b0)
  );

  // Reed-Solomon arithmetic
  // Keep these functions out of line. Inlined at every call site they make the build take minutes.
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    /* verilator no_inline_task */
    logic [7:0] product = '0;
    logic [7:0] shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow(int exponent);
    /* verilator no_inline_task */
    logic [7:0] value = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  function automatic logic [63:0] rs_encode(logic [255:0] data);
    /* verilator no_inline_task */
    logic [7:0] generator [9];
    logic [7:0] remainder [8];
    logic [7:0] feedback;
    logic [63:0] check;

    // generator polynomial with roots alpha^0 to alpha^7
    for (int coeff = 0; coeff < 9; coeff++) begin
      generator[coeff] = (coeff == 0) ? 8'h01 : 8'h00;
    end
    for (int root = 0; root < 8; root++) begin
      logic [7:0] alpha_root = gf_pow(root);
      for (int coeff = 8; coeff >= 0; coeff--) begin
        generator[coeff] = gf_mul(generator[coeff], alpha_root) ^ ((coeff > 0) ? generator[coeff - 1] : 8'h00);
      end
    end
    for (int i = 0; i < 8; i++) begin
      remainder[i] = '0;
    end
    for (int j = 31; j >= 0; j--) begin
      feedback = data[8*j +: 8] ^ remainder[7];
      for (int i = 7; i > 0; i--) begin
        remainder[i] = remainder[i - 1] ^ gf_mul(feedback, generator[i]);
      end
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    for (int i = 0; i < 8; i++) begin
      check[8*i +: 8] = remainder[i];
    end
    return check;
  endfunction

  function automatic logic [63:0] rs_syndrome(logic [255:0] data, logic [63:0] check);
    /* verilator no_inline_task */
    logic [63:0] syndrome = '0;
    for (int i = 0; i < 8; i++) begin
      logic [7:0] sum = '0;
      logic [7:0] root = gf_pow(i);
      logic [7:0] power = 8'h01;
      for (int n = 0; n < 40; n++) begin
        logic [7:0] symbol = (n < 8) ? check[8*n +: 8] : data[8*(n - 8) +: 8];
        sum = sum ^ gf_mul(symbol, power);
        power = gf_mul(power, root);
      end
      syndrome[8*i +: 8] = sum;
    end
    return syndrome;
  endfunction

  // test state
  record_t trk_queue [$];
  beat_t phy_a_queue [$];
  beat_t phy_b_queue [$];
  expect_t expect_queue [$];
  logic [127:0] cache_word [64][4][4];
  logic [127:0] fill_expect [int];
  longint capture_time [int];
  longint latency_ps [$];
  int slot_count = 0;
  int outstanding = 0;
  int errors = 0;
  int corrected_events = 0;
  int uncorr_events = 0;
  int uncorr_lines = 0;
  int lines_out = 0;
  int fills_written = 0;
  int out_beat = 0;
  int ready_percent = 100;
  int merge_ready_percent = 100;
  int unit_starts = 0;
  longint first_out_time = 0;
  longint last_out_time = 0;
  bit measure_latency = 1'b0;
  int driven_a = 0;
  int driven_b = 0;
  int popped_a = 0;
  int popped_b = 0;
  int fifo_peak = 0;
  bit [27:0] uncorr_addr_seen [$];
  bit [27:0] uncorr_addr_expect [$];

  // tracker model
  always @(posedge clk) begin
    if (trk_pop) begin
      if (trk_queue.size() == 0) begin
        $display("ERROR tracker popped while empty at %0t", $time);
        errors++;
      end else begin
        void'(trk_queue.pop_front());
      end
    end
    if (rb_credit_return) begin
      outstanding--;
    end
  end

  always @(negedge clk) begin
    trk_valid <= (trk_queue.size() != 0);
    if (trk_queue.size() != 0) begin
      head <= trk_queue[0];
    end
  end

  // check-word cache model
  always @(posedge clk) begin
    if (cw_rd_req) begin
      cw_rd_data <= cache_word[cw_rd_set][cw_rd_way][cw_rd_word];
      if (fill_wr_valid && (cw_rd_word[1] == fill_wr_half)) begin
        $display("ERROR check-word read and fill write on one macro at %0t", $time);
        errors++;
      end
    end else begin
      cw_rd_data <= {4{$urandom}};
    end
    if (fill_wr_valid) begin
      int key;
      key = {fill_wr_set, fill_wr_way, fill_wr_half};
      cache_word[fill_wr_set][fill_wr_way][2 * fill_wr_half] <= fill_wr_data[127:0];
      cache_word[fill_wr_set][fill_wr_way][2 * fill_wr_half + 1] <= fill_wr_data[255:128];
      if (!fill_expect.exists(key) || fill_expect[key] != fill_wr_data[127:0]) begin
        $display("ERROR fill write set %0d way %0d half %0d carries the wrong data", fill_wr_set, fill_wr_way,
                 fill_wr_half);
        errors++;
      end
      fill_expect.delete(key);
      fills_written++;
      if (fill_wr_half != trk_pop) begin
        $display("ERROR tracker pop does not follow the second fill half at %0t", $time);
        errors++;
      end
    end
  end

  // PHY drivers
  always @(negedge rclk_a) begin
    if (phy_a_queue.size() != 0 && phy_a_queue[0].due <= $time) begin
      beat_t beat;
      beat = phy_a_queue.pop_front();
      phy_a_rvalid <= 1'b1;
      phy_a_rdata <= beat.data;
      driven_a++;
      if (beat.last) begin
        capture_time[beat.slot] = $time + PERIOD / 2;
      end
    end else begin
      phy_a_rvalid <= 1'b0;
      phy_a_rdata <= {4{$urandom}};
    end
  end

  always @(negedge rclk_b) begin
    if (phy_b_queue.size() != 0 && phy_b_queue[0].due <= $time) begin
      beat_t beat;
      longint at;
      beat = phy_b_queue.pop_front();
      phy_b_rvalid <= 1'b1;
      phy_b_rdata <= beat.data;
      driven_b++;
      if (beat.last) begin
        at = $time + PERIOD / 2;
        if (!capture_time.exists(beat.slot) || capture_time[beat.slot] < at) begin
          capture_time[beat.slot] = at;
        end
      end
    end else begin
      phy_b_rvalid <= 1'b0;
      phy_b_rdata <= {4{$urandom}};
    end
  end

  // core and merge back-pressure
  always @(negedge clk) begin
    core_rd_ready <= ($urandom_range(99) < ready_percent);
    merge_ready <= ($urandom_range(99) < merge_ready_percent);
  end

  // output checker
  always @(posedge clk) begin
    logic take_core;
    logic take_merge;
    take_core = core_rd_valid && core_rd_ready;
    take_merge = merge_valid && merge_ready;
    if (core_rd_valid && merge_valid) begin
      $display("ERROR core and merge valid together at %0t", $time);
      errors++;
    end
    if (take_core || take_merge) begin
      expect_t line;
      logic [255:0] data;
      logic [1:0] status;
      logic beat_last;
      data = take_core ? core_rd_data : merge_data;
      beat_last = take_core ? core_rd_last : merge_beat;
      status = take_core ? core_rd_status : (merge_uncorrectable ? STATUS_UNCORRECTABLE : 2'd0);
      if (expect_queue.size() == 0) begin
        $display("ERROR unexpected read beat at %0t", $time);
        errors++;
      end else begin
        line = expect_queue[0];
        if (line.merge != take_merge) begin
          $display("ERROR slot %0d went to the wrong port", line.slot);
          errors++;
        end
        if (beat_last != 1'(out_beat)) begin
          $display("ERROR slot %0d beat order", line.slot);
          errors++;
        end
        if (data != line.data[out_beat]) begin
          $display("ERROR slot %0d beat %0d data mismatch", line.slot, out_beat);
          errors++;
        end
        if (take_core && (status != line.status[out_beat] || core_rd_id != line.id)) begin
          $display("ERROR slot %0d beat %0d status %0d id %0h, expected %0d %0h", line.slot, out_beat, status,
                   core_rd_id, line.status[out_beat], line.id);
          errors++;
        end
        if (take_merge && ((line.status[out_beat] == STATUS_UNCORRECTABLE) != merge_uncorrectable ||
                           merge_entry != line.entry)) begin
          $display("ERROR slot %0d beat %0d merge entry or flag", line.slot, out_beat);
          errors++;
        end
        if (out_beat == 1) begin
          if (measure_latency && take_core) begin
            latency_ps.push_back($time - PERIOD - capture_time[line.slot]);
          end
          if (lines_out == 0) begin
            first_out_time = $time;
          end
          last_out_time = $time;
          lines_out++;
          void'(expect_queue.pop_front());
          out_beat = 0;
        end else begin
          out_beat = 1;
        end
      end
    end
  end

  // event monitor
  always @(posedge clk) begin
    corrected_events += int'(ev_corrected_count);
    uncorr_events += int'(ev_uncorr_count);
    if (ev_uncorr) begin
      uncorr_lines++;
      uncorr_addr_seen.push_back(ev_uncorr_addr);
    end
    if (u_return.u_corr_pool.disp_start) begin
      unit_starts++;
    end
  end

  // Count beats between the pins and the pops. Two beats can sit in the capture flops and the crossing.
  always @(posedge clk) begin
    int level;
    if (!rst) begin
      popped_a += int'(lane_pop_a[0] && !lane_empty_a[0]);
      popped_b += int'(lane_pop_b[0] && !lane_empty_b[0]);
    end
    level = (driven_a - popped_a > driven_b - popped_b) ? driven_a - popped_a : driven_b - popped_b;
    if (level > fifo_peak) begin
      fifo_peak = level;
    end
    if (level > FIFO_DEPTH + 2) begin
      $display("ERROR FIFO overflow, %0d beats between pins and pops at %0t", level, $time);
      errors++;
    end
  end

  // slot builders
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic push_slot(record_t record, logic [127:0] a_beats [2], logic [127:0] b_beats [2], int skew_b);
    beat_t beat;
    longint due = $time + LAT_A;
    int slot = slot_count;
    slot_count++;
    trk_queue.push_back(record);
    for (int k = 0; k < 2; k++) begin
      beat.due = due;
      beat.last = (k == 1);
      beat.slot = slot;
      beat.data = a_beats[k];
      phy_a_queue.push_back(beat);
      beat.due = due + longint'(skew_b) * PERIOD;
      beat.data = b_beats[k];
      phy_b_queue.push_back(beat);
    end
  endtask

  typedef struct {
    record_t record;
    expect_t line;
    logic [127:0] word;
    logic [127:0] a_beats [2];
    logic [127:0] b_beats [2];
    bit any_uncorr;
  } read_t;

  // Build one READ slot. Each codeword gets error_count random errors away from failed pins.
  task automatic make_read(output read_t read, input bit merge, input int error_count [2]);
    logic [255:0] data [2];
    logic [255:0] received [2];
    logic [63:0] check [2];
    logic [15:0] check_fail;

    read.any_uncorr = 1'b0;
    read.record.fill = 1'b0;
    read.record.addr = 28'($urandom);
    read.record.set = 6'(slot_count);
    read.record.way = 2'(slot_count >> 6);
    read.record.word = read.record.addr[1:0];
    read.record.merge = merge;
    read.record.entry = 6'($urandom);
    read.record.id = 8'($urandom);
    check_fail = read.record.word[0] ? pin_fail_b : pin_fail_a;

    for (int k = 0; k < 2; k++) begin
      int erased = 0;
      bit changed = 1'b0;
      bit [39:0] used = '0;
      data[k] = {8{$urandom}};
      check[k] = rs_encode(data[k]);
      if (rs_syndrome(data[k], check[k]) != '0) begin
        $display("ERROR testbench encoder");
        errors++;
      end
      received[k] = data[k];

      // corrupt the symbols of failed pins
      for (int p = 0; p < 16; p++) begin
        logic [7:0] value = 8'($urandom);
        if (pin_fail_a[p]) begin
          received[k][8*p +: 8] ^= value;
          changed |= (value != 0);
          used[8 + p] = 1'b1;
          erased++;
        end
        value = 8'($urandom);
        if (pin_fail_b[p]) begin
          received[k][8*(16 + p) +: 8] ^= value;
          changed |= (value != 0);
          used[24 + p] = 1'b1;
          erased++;
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (check_fail[8*k + i]) begin
          logic [7:0] value = 8'($urandom);
          check[k][8*i +: 8] ^= value;
          changed |= (value != 0);
          used[i] = 1'b1;
          erased++;
        end
      end

      // random errors elsewhere
      for (int e = 0; e < error_count[k]; e++) begin
        int position;
        logic [7:0] value = 8'($urandom_range(255, 1));
        do begin
          position = $urandom_range(39);
        end while (used[position]);
        used[position] = 1'b1;
        if (position < 8) begin
          check[k][8*position +: 8] ^= value;
        end else begin
          received[k][8*(position - 8) +: 8] ^= value;
        end
        changed = 1'b1;
      end

      if (!changed) begin
        read.line.status[k] = STATUS_CLEAN;
        read.line.data[k] = data[k];
      end else if (2 * error_count[k] + erased <= 8) begin
        read.line.status[k] = STATUS_CORRECTED;
        read.line.data[k] = data[k];
      end else begin
        read.line.status[k] = STATUS_UNCORRECTABLE;
        read.line.data[k] = received[k];
        read.any_uncorr = 1'b1;
      end
      read.a_beats[k] = received[k][127:0];
      read.b_beats[k] = received[k][255:128];
    end

    read.word = {check[1], check[0]};
    read.line.merge = merge;
    read.line.id = read.record.id;
    read.line.entry = read.record.entry;
    read.line.addr = read.record.addr;
  endtask

  // Send a READ slot once a return-buffer credit is free.
  task automatic send_read(read_t read, bit word_in_cache, int skew_b);
    while (outstanding >= RB_LINES) begin
      @(posedge clk);
    end
    outstanding++;
    if (word_in_cache) begin
      cache_word[read.record.set][read.record.way][read.record.word] = read.word;
    end
    if (read.any_uncorr) begin
      uncorr_addr_expect.push_back(read.record.addr);
    end
    read.line.slot = slot_count;
    expect_queue.push_back(read.line);
    push_slot(read.record, read.a_beats, read.b_beats, skew_b);
  endtask

  task automatic read_line(bit merge, int error_count [2], int skew_b);
    read_t read;
    make_read(read, merge, error_count);
    send_read(read, 1'b1, skew_b);
  endtask

  // Issue a FILL of one check line and then a READ whose check word only the fill brings.
  task automatic fill_then_read(int index, int skew_b);
    record_t record;
    read_t read;
    logic [127:0] words [4];
    logic [127:0] a_beats [2];
    logic [127:0] b_beats [2];
    logic [5:0] set = 6'(index);
    logic [1:0] way = 2'($urandom);
    int no_errors [2] = '{0, 0};

    make_read(read, 1'b0, no_errors);
    read.record.set = set;
    read.record.way = way;
    for (int w = 0; w < 4; w++) begin
      words[w] = (2'(w) == read.record.word) ? read.word : {4{$urandom}};
      cache_word[set][way][w] = {4{$urandom}};
    end
    record.fill = 1'b1;
    record.addr = 28'($urandom);
    record.set = set;
    record.way = way;
    record.word = 2'd0;
    record.merge = 1'b0;
    record.entry = '0;
    record.id = '0;
    for (int k = 0; k < 2; k++) begin
      a_beats[k] = words[2 * k];
      b_beats[k] = words[2 * k + 1];
      fill_expect[{set, way, 1'(k)}] = words[2 * k];
    end
    push_slot(record, a_beats, b_beats, skew_b);
    wait_cycles(2);
    send_read(read, 1'b0, skew_b);
  endtask

  task automatic drain_all(string name);
    int cycles = 0;
    while ((expect_queue.size() != 0 || outstanding != 0) && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= TIMEOUT_CYCLES) begin
      $display("ERROR %s timed out with %0d lines missing", name, expect_queue.size());
      errors++;
      expect_queue.delete();
    end
    wait_cycles(40);
  endtask

  task automatic report(string name, int errors_before);
    $display("%s %s", (errors == errors_before) ? "pass" : "FAIL", name);
  endtask

  // scenarios
  initial begin
    int no_errors [2] = '{0, 0};
    int errors_before;
    int corrected_before;
    int uncorr_before;
    int lines_before;
    int starts_before;
    longint span;

    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 4; w++) begin
        for (int d = 0; d < 4; d++) begin
          cache_word[s][w][d] = '0;
        end
      end
    end
    $display("return side testbench, rclk phases %0d ps and %0d ps", phase_a, phase_b);

    // reset with stray data arriving before the sequencers are idle
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(3);
    rst = 1'b0;
    errors_before = errors;
    begin
      beat_t beat;
      for (int i = 0; i < 5; i++) begin
        beat.due = $time;
        beat.last = 1'b0;
        beat.slot = -1;
        beat.data = {4{$urandom}};
        phy_a_queue.push_back(beat);
      end
      for (int i = 0; i < 3; i++) begin
        phy_b_queue.push_back(beat);
      end
    end
    wait_cycles(30);
    if (drained) begin
      $display("ERROR drained before the sequencers were idle");
      errors++;
    end
    seq_a_idle = 1'b1;
    seq_b_idle = 1'b1;
    wait_cycles(40);
    if (!drained || lane_empty_a != 2'b11 || lane_empty_b != 2'b11) begin
      $display("ERROR start-up drain: drained %0b, lanes empty %b %b", drained, lane_empty_a, lane_empty_b);
      errors++;
    end
    report("start-up drain discards stray beats", errors_before);

    // isolated clean reads for latency
    errors_before = errors;
    measure_latency = 1'b1;
    for (int i = 0; i < 8; i++) begin
      read_line(1'b0, no_errors, i % 3);
      drain_all("clean latency");
    end
    measure_latency = 1'b0;
    begin
      longint worst = 0;
      longint best = 1 << 30;
      foreach (latency_ps[i]) begin
        worst = (latency_ps[i] > worst) ? latency_ps[i] : worst;
        best = (latency_ps[i] < best) ? latency_ps[i] : best;
      end
      $display("clean read latency from the later last capture to core_rd_last: %0d..%0d ps, %0d cycles at most",
               best, worst, (worst + PERIOD - 1) / PERIOD);
      if (worst > 10 * PERIOD) begin
        $display("ERROR clean read latency above 10 cycles");
        errors++;
      end
    end
    report("isolated clean reads", errors_before);

    // back-to-back clean reads at the slot rate
    errors_before = errors;
    lines_before = lines_out;
    for (int i = 0; i < 200; i++) begin
      read_line(i % 5 == 0, no_errors, $urandom_range(2));
      wait_cycles(1);
    end
    drain_all("streaming clean reads");
    span = last_out_time - first_out_time;
    report("200 clean reads at one slot every two cycles", errors_before);

    // one to four random errors per codeword
    for (int count = 1; count <= 4; count++) begin
      int with_errors [2];
      errors_before = errors;
      corrected_before = corrected_events;
      with_errors[0] = count;
      with_errors[1] = (count + 1) % 5;
      for (int i = 0; i < 20; i++) begin
        read_line(1'b0, with_errors, $urandom_range(2));
        wait_cycles(1);
      end
      drain_all("errors");
      if (corrected_events - corrected_before != 20 * ((count != 0) + (with_errors[1] != 0))) begin
        $display("ERROR corrected events %0d", corrected_events - corrected_before);
        errors++;
      end
      report($sformatf("%0d and %0d errors per codeword", count, with_errors[1]), errors_before);
    end

    // one failed pin through the erasure path at full rate
    for (int pass = 0; pass < 2; pass++) begin
      errors_before = errors;
      starts_before = unit_starts;
      lines_before = lines_out;
      pin_fail_a = (pass == 1) ? 16'h0000 : 16'h0020;
      pin_fail_b = (pass == 0) ? 16'h0000 : 16'h0400;
      fifo_peak = 0;
      wait_cycles(2);
      first_out_time = 0;
      lines_out = 0;
      for (int i = 0; i < 100; i++) begin
        read_line(1'b0, no_errors, 0);
        wait_cycles(1);
      end
      drain_all("failed pin");
      span = last_out_time - first_out_time;
      if (unit_starts != starts_before) begin
        $display("ERROR erasure path sent %0d codewords to the correction units", unit_starts - starts_before);
        errors++;
      end
      if (span > 100 * 2 * PERIOD) begin
        $display("ERROR erasure path stalled: 100 lines took %0d cycles", span / PERIOD);
        errors++;
      end
      $display("failed pins A %h B %h: 100 lines left in %0d cycles, FIFO peak %0d beats", pin_fail_a, pin_fail_b,
               span / PERIOD + 2, fifo_peak);
      lines_out += lines_before;
      report($sformatf("failed pin A %h B %h at full rate", pin_fail_a, pin_fail_b), errors_before);
    end

    // A failed pin in each channel erases three symbols of half the codewords, which go to the units.
    begin
      errors_before = errors;
      starts_before = unit_starts;
      lines_before = lines_out;
      pin_fail_a = 16'h0020;
      pin_fail_b = 16'h0400;
      fifo_peak = 0;
      first_out_time = 0;
      lines_out = 0;
      for (int i = 0; i < 100; i++) begin
        read_line(1'b0, no_errors, 0);
        wait_cycles(1);
      end
      drain_all("failed pins on both channels");
      span = last_out_time - first_out_time;
      $display("failed pins A %h B %h: 100 lines left in %0d cycles, %0d codewords to the units, FIFO peak %0d beats",
               pin_fail_a, pin_fail_b, span / PERIOD + 2, unit_starts - starts_before, fifo_peak);
      lines_out += lines_before;
      report("failed pins on both channels", errors_before);
    end

    // failed pin with random errors on top
    begin
      int with_errors [2] = '{2, 3};
      errors_before = errors;
      pin_fail_a = 16'h0101;
      pin_fail_b = 16'h0000;
      for (int i = 0; i < 30; i++) begin
        read_line(1'b0, with_errors, 1);
        wait_cycles(1);
      end
      drain_all("failed pins with errors");
      pin_fail_a = '0;
      report("two failed pins plus two and three errors", errors_before);
    end

    // uncorrectable codewords
    begin
      int heavy [2] = '{5, 0};
      int both [2] = '{6, 7};
      errors_before = errors;
      uncorr_before = uncorr_events;
      uncorr_lines = 0;
      uncorr_addr_seen.delete();
      uncorr_addr_expect.delete();
      for (int i = 0; i < 10; i++) begin
        read_line(i % 2 == 1, heavy, 0);
        read_line(1'b0, both, 2);
        wait_cycles(1);
      end
      drain_all("uncorrectable");
      if (uncorr_events - uncorr_before != 30 || uncorr_lines != 20) begin
        $display("ERROR uncorrectable events %0d codewords, %0d lines", uncorr_events - uncorr_before, uncorr_lines);
        errors++;
      end
      foreach (uncorr_addr_expect[i]) begin
        int found[$];
        found = uncorr_addr_seen.find_index(x) with (x == uncorr_addr_expect[i]);
        if (found.size() == 0) begin
          $display("ERROR no uncorrectable event for line %h", uncorr_addr_expect[i]);
          errors++;
        end
      end
      report("uncorrectable codewords and line events", errors_before);
    end

    // fills ahead of the reads that need them, back to back on the pins
    errors_before = errors;
    fifo_peak = 0;
    for (int i = 0; i < 48; i++) begin
      fill_then_read(i, $urandom_range(2));
      wait_cycles(1);
    end
    drain_all("fills");
    if (fill_expect.size() != 0 || fills_written != 96) begin
      $display("ERROR fills written %0d, missing %0d", fills_written, fill_expect.size());
      errors++;
    end
    $display("fill and read pairs: FIFO peak %0d beats", fifo_peak);
    report("fills and the reads behind them", errors_before);

    // old lines to the write-merge buffer under back-pressure
    begin
      int mixed [2] = '{1, 0};
      errors_before = errors;
      merge_ready_percent = 40;
      for (int i = 0; i < 60; i++) begin
        read_line(1'b1, (i % 3 == 0) ? mixed : no_errors, $urandom_range(2));
        wait_cycles(1);
      end
      drain_all("merge delivery");
      merge_ready_percent = 100;
      report("old-line delivery with merge back-pressure", errors_before);
    end

    // core back-pressure with a full buffer
    errors_before = errors;
    ready_percent = 0;
    for (int i = 0; i < 24; i++) begin
      read_line(1'b0, no_errors, 0);
      wait_cycles(1);
    end
    wait_cycles(100);
    if (expect_queue.size() != 24) begin
      $display("ERROR lines left while the core held ready low");
      errors++;
    end
    ready_percent = 30;
    for (int i = 0; i < 200; i++) begin
      int mixed [2];
      mixed[0] = (i % 7 == 0) ? 2 : 0;
      mixed[1] = (i % 11 == 0) ? 5 : 0;
      read_line(i % 4 == 0, mixed, $urandom_range(2));
      wait_cycles(1);
    end
    drain_all("back-pressure");
    ready_percent = 100;
    report("core back-pressure with all 24 lines in use", errors_before);

    // errored burst at the full slot rate
    begin
      int single [2] = '{1, 1};
      errors_before = errors;
      fifo_peak = 0;
      first_out_time = 0;
      lines_before = lines_out;
      lines_out = 0;
      for (int i = 0; i < 96; i++) begin
        read_line(1'b0, single, 0);
        wait_cycles(1);
      end
      drain_all("errored burst");
      span = last_out_time - first_out_time;
      $display("errored burst: 96 lines with an error in each codeword left in %0d cycles, FIFO peak %0d beats",
               span / PERIOD + 2, fifo_peak);
      lines_out += lines_before;
      report("burst of errored codewords without FIFO overflow", errors_before);
    end

    // poisoned line
    begin
      record_t record;
      expect_t line;
      logic [255:0] data;
      logic [63:0] check;
      logic [127:0] beats [2];
      logic [127:0] b_beats [2];
      errors_before = errors;
      data = {8{$urandom}};
      check = rs_encode(data) ^ POISON_PATTERN;
      record.fill = 1'b0;
      record.addr = 28'h0ABCDEF;
      record.set = 6'd5;
      record.way = 2'd1;
      record.word = 2'd3;
      record.merge = 1'b0;
      record.entry = '0;
      record.id = 8'h5A;
      cache_word[5][1][3] = {check, check};
      beats[0] = data[127:0];
      beats[1] = data[127:0];
      b_beats[0] = data[255:128];
      b_beats[1] = data[255:128];
      line.slot = slot_count;
      line.merge = 1'b0;
      line.id = 8'h5A;
      line.entry = '0;
      line.addr = record.addr;
      line.data[0] = data;
      line.data[1] = data;
      line.status[0] = STATUS_UNCORRECTABLE;
      line.status[1] = STATUS_UNCORRECTABLE;
      outstanding++;
      expect_queue.push_back(line);
      push_slot(record, beats, b_beats, 0);
      drain_all("poison");
      report("poisoned line reads as uncorrectable", errors_before);
    end

    $display("%0d corrected and %0d uncorrectable codewords counted, %0d fills", corrected_events, uncorr_events,
             fills_written);
    if (errors == 0) begin
      $display("PASS tb_return");
    end else begin
      $display("FAIL tb_return with %0d errors", errors);
    end
    $finish;
  end

endmodule
