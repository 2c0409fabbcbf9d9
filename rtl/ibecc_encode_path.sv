// Write and write-back data path

module ibecc_encode_path
  import ibecc_pkg::*;
#(
  parameter int OP_SLOTS = 4,
  parameter int TRACKER_DEPTH = 32
) (
  input  logic clk,
  input  logic rst,
  // issued WRITE or WB slot
  input  logic issue_write,
  input  logic issue_wb,
  input  logic [5:0] issue_entry,
  input  logic [5:0] issue_set,
  input  logic [1:0] issue_way,
  input  logic [1:0] issue_word,
  input  logic [27:0] issue_line,
  input  logic issue_poison,
  input  logic [3:0] issue_dirty,
  output logic op_room,
  // entry rows
  output logic row_read_enable,
  output logic [6:0] row_read_address,
  input  logic [255:0] row_read_data,
  // check-word writes into the cache
  output logic op_write_valid,
  output logic [1:0] op_write_word,
  output logic [7:0] op_write_row,
  output logic [127:0] op_write_data,
  input  logic op_write_grant,
  // write-back reads from the cache
  input  logic wb_fetch_request,
  input  logic [7:0] wb_fetch_line,
  input  logic [3:0] wb_fetch_dirty,
  output logic wb_fetch_take,
  output logic wb_fetch_done,
  output logic [3:0] wb_read_valid,
  output logic [7:0] wb_read_row,
  output logic op_ready,
  input  logic [3:0] wb_read_grant,
  input  logic [3:0][127:0] word_read_data,
  // write-data queues
  output logic wq_push_valid,
  output logic [255:0] wq_a_push_data,
  output logic [1:0] wq_a_push_mask,
  output logic [255:0] wq_b_push_data,
  output logic [1:0] wq_b_push_mask,
  // outstanding check-word writes
  input  logic [$clog2(TRACKER_DEPTH):0] reads_ahead,
  input  logic record_pop,
  output logic [OP_SLOTS-1:0] op_valid,
  output logic [OP_SLOTS-1:0][9:0] op_line,
  output logic writes_idle,
  output logic ev_poison,
  output logic [27:0] ev_poison_addr,
  input  logic test_en
);

  localparam int OP_W = $clog2(OP_SLOTS);

  logic [OP_SLOTS-1:0][$clog2(TRACKER_DEPTH):0] slot_pops_q;
  logic [OP_SLOTS-1:0][OP_SLOTS-1:0] slot_older_q;
  logic [OP_SLOTS-1:0][OP_W-1:0] fill_order_q;
  logic [OP_SLOTS-1:0] slot_ready;
  logic [OP_SLOTS-1:0] slot_grant;
  logic [OP_W-1:0] alloc_slot;
  logic [OP_W-1:0] fill_slot;
  logic [OP_W-1:0] grant_slot;

  // write pipeline
  logic stage1_valid_q;
  logic [5:0] stage1_entry_q;
  logic stage2_valid_q;
  logic [5:0] stage2_entry_q;
  logic stage3_valid_q;
  logic stage4_valid_q;

  // push register in pin format: a0/b0 cycle 0, a1/b1 cycle 1
  logic [3:0][127:0] push_q;
  logic [3:0] push_load;
  logic [3:0] push_clk;
  logic push_from_row;
  logic [127:0] push_a0;
  logic [127:0] push_b0;
  logic [127:0] push_a1;
  logic [127:0] push_b1;
  logic [1:0] mask_a_q;
  logic [1:0] mask_b_q;

  // encoder
  logic encode_valid;
  logic [255:0] encode_data;
  logic check_valid;
  logic [63:0] check_symbols;
  logic check_half_q;
  logic [63:0] check_low_q;
  logic check_clk;

  // check-word slots, allocated at issue and freed when written
  logic [OP_SLOTS-1:0] slot_valid_q;
  logic [OP_SLOTS-1:0] slot_filled_q;
  logic [OP_SLOTS-1:0] slot_poison_q;
  logic [OP_SLOTS-1:0][9:0] slot_line_q;
  logic [OP_SLOTS-1:0][127:0] slot_data_q;
  logic [OP_SLOTS-1:0] slot_clk;
  logic [OP_W-1:0] alloc_ptr_q;
  logic [OP_W-1:0] fill_ptr_q;
  logic [OP_W:0] slot_count_q;
  logic [63:0] poison_mask;

  // write-back fetch and its word buffer
  logic fetch_valid_q;
  logic [7:0] fetch_line_q;
  logic [3:0] fetch_done_q;
  logic [3:0] fetch_pending_q;
  logic [3:0] fetch_clk;
  logic [3:0][127:0] fetch_word_q;
  logic [3:0] wb_dirty_q;
  logic wb_stage1_q;
  logic wb_stage2_q;
  logic wb_stage3_q;

  // follow an issued WRITE through its row reads
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage4_valid_q <= 1'b0;
      wb_stage1_q <= 1'b0;
      wb_stage2_q <= 1'b0;
      wb_stage3_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue_write;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
      stage4_valid_q <= stage3_valid_q;
      wb_stage1_q <= issue_wb;
      wb_stage2_q <= wb_stage1_q;
      wb_stage3_q <= wb_stage2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      stage1_entry_q <= issue_entry;
    end
    if (stage1_valid_q) begin
      stage2_entry_q <= stage1_entry_q;
    end
  end

  // read beat 0, then beat 1
  assign row_read_enable = stage1_valid_q | stage2_valid_q;
  assign row_read_address = stage2_valid_q ? {stage2_entry_q, 1'b1} : {stage1_entry_q, 1'b0};

  // Capture rows into the push register, each quarter on its own gated clock. Channel A pin p carries byte p of a
  // beat and channel B pin p byte 16 + p, so each channel's half of a beat is already in pin format. A write-back
  // copies its fetched words two cycles after its issue, once a WRITE issued one slot earlier has pushed, and word
  // w fills quarter w.
  assign push_load[0] = stage2_valid_q | wb_stage2_q;
  assign push_load[1] = stage2_valid_q | wb_stage2_q;
  assign push_load[2] = stage3_valid_q | wb_stage2_q;
  assign push_load[3] = stage3_valid_q | wb_stage2_q;
  assign push_from_row = stage2_valid_q | stage3_valid_q;

  for (genvar q = 0; q < 4; q++) begin : g_push
    ibecc_clock_gate u_clock_gate (
      .clk(clk),
      .en(push_load[q]),
      .test_en(test_en),
      .gclk(push_clk[q])
    );

    logic [127:0] stored_q;

    always_ff @(posedge push_clk[q]) begin
      stored_q <= push_from_row ? row_read_data[128*(q % 2) +: 128] : fetch_word_q[q];
    end

    assign push_q[q] = stored_q;
  end

  assign push_a0 = push_q[0];
  assign push_b0 = push_q[1];
  assign push_a1 = push_q[2];
  assign push_b1 = push_q[3];

  // encode codeword 0, then codeword 1
  assign encode_valid = stage3_valid_q | stage4_valid_q;
  assign encode_data = stage4_valid_q ? {push_b1, push_a1} : {push_b0, push_a0};

  ibecc_encoder u_encoder (
    .clk(clk),
    .rst(rst),
    .in_valid(encode_valid),
    .in_data(encode_data),
    .out_valid(check_valid),
    .out_check(check_symbols)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      check_half_q <= 1'b0;
    end else if (check_valid) begin
      check_half_q <= ~check_half_q;
    end
  end

  ibecc_clock_gate u_check_gate (
    .clk(clk),
    .en(check_valid & ~check_half_q),
    .test_en(test_en),
    .gclk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_low_q <= check_symbols;
  end

  // hold check words until their macro is free
  // Check words leave their places in any order, so a WRITE takes the lowest free place, and the places are
  // filled in issue order, which a ring of place numbers keeps.
  always_comb begin
    alloc_slot = '0;
    for (int i = OP_SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid_q[i]) begin
        alloc_slot = OP_W'(i);
      end
    end
  end

  assign fill_slot = fill_order_q[fill_ptr_q];
  assign poison_mask = slot_poison_q[fill_slot] ? POISON_PATTERN : 64'h0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      slot_filled_q <= '0;
      alloc_ptr_q <= '0;
      fill_ptr_q <= '0;
      slot_count_q <= '0;
    end else begin
      if (issue_write) begin
        slot_valid_q[alloc_slot] <= 1'b1;
        slot_filled_q[alloc_slot] <= 1'b0;
        alloc_ptr_q <= alloc_ptr_q + 1'b1;
      end
      if (check_valid & check_half_q) begin
        slot_filled_q[fill_slot] <= 1'b1;
        fill_ptr_q <= fill_ptr_q + 1'b1;
      end
      if (op_write_grant) begin
        slot_valid_q[grant_slot] <= 1'b0;
      end
      slot_count_q <= slot_count_q + (OP_W + 1)'(issue_write) - (OP_W + 1)'(op_write_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      slot_line_q[alloc_slot] <= {issue_set, issue_way, issue_word};
      slot_poison_q[alloc_slot] <= issue_poison;
      fill_order_q[alloc_ptr_q] <= alloc_slot;
    end
  end

  // Record which places hold older check words. A new one is older than none, and younger than every other.
  always_ff @(posedge clk) begin
    if (issue_write) begin
      for (int i = 0; i < OP_SLOTS; i++) begin
        slot_older_q[alloc_slot][i] <= slot_valid_q[i] & ~(op_write_grant && grant_slot == OP_W'(i));
        if (alloc_slot != OP_W'(i)) begin
          slot_older_q[i][alloc_slot] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < OP_SLOTS; i++) begin : g_slot
    ibecc_clock_gate u_clock_gate (
      .clk(clk),
      .en(check_valid && check_half_q && fill_slot == OP_W'(i)),
      .test_en(test_en),
      .gclk(slot_clk[i])
    );

    logic [127:0] stored_q;

    always_ff @(posedge slot_clk[i]) begin
      stored_q <= {check_symbols ^ poison_mask, check_low_q ^ poison_mask};
    end

    assign slot_data_q[i] = stored_q;
  end

  // Count the tracker records up to the youngest older READ of each WRITE's line. Its check word enters the cache
  // once they have left.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pops_q <= '0;
    end else begin
      for (int i = 0; i < OP_SLOTS; i++) begin
        if (issue_write && alloc_slot == OP_W'(i)) begin
          slot_pops_q[i] <= reads_ahead - ($clog2(TRACKER_DEPTH) + 1)'(reads_ahead != '0 && record_pop);
        end else if (record_pop && slot_pops_q[i] != '0) begin
          slot_pops_q[i] <= slot_pops_q[i] - 1'b1;
        end
      end
    end
  end

  // Write the oldest check word that waits for no READ, so a held check word does not stop the others. A later
  // check word of the same word waits for at least the same READs, so the two never pass each other.
  always_comb begin
    for (int i = 0; i < OP_SLOTS; i++) begin
      slot_ready[i] = slot_valid_q[i] & slot_filled_q[i] & (slot_pops_q[i] == '0);
    end
    grant_slot = '0;
    for (int i = 0; i < OP_SLOTS; i++) begin
      slot_grant[i] = slot_ready[i] & ~(|(slot_ready & slot_older_q[i] & slot_valid_q));
      if (slot_grant[i]) begin
        grant_slot = OP_W'(i);
      end
    end
  end

  assign op_room = slot_count_q != (OP_W + 1)'(OP_SLOTS);
  assign op_valid = slot_valid_q;
  assign op_line = slot_line_q;
  assign op_write_valid = |slot_grant;

  assign op_ready = |slot_ready;
  assign op_write_row = slot_line_q[grant_slot][9:2];
  assign op_write_word = slot_line_q[grant_slot][1:0];
  assign op_write_data = slot_data_q[grant_slot];

  // report poisoned writes
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_poison <= 1'b0;
      ev_poison_addr <= '0;
    end else begin
      ev_poison <= issue_write & issue_poison;
      if (issue_write & issue_poison) begin
        ev_poison_addr <= issue_line;
      end
    end
  end

  // No check-word write is pending on a victim's rows, because a queued or unwritten WRITE pins its line, so the
  // words of the oldest queued write-back are fetched as soon as the buffer is free. The next write-back is taken
  // in the issue cycle, because words read one cycle later land at the edge where the issued one copies the buffer.
  assign wb_fetch_take = wb_fetch_request & (~fetch_valid_q | issue_wb);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q <= 1'b0;
      fetch_done_q <= '0;
      fetch_pending_q <= '0;
    end else begin
      fetch_pending_q <= wb_read_grant;
      if (wb_fetch_take) begin
        fetch_valid_q <= 1'b1;
        fetch_done_q <= ~wb_fetch_dirty;
      end else if (issue_wb) begin
        fetch_valid_q <= 1'b0;
        fetch_done_q <= '0;
      end else begin
        fetch_done_q <= fetch_done_q | wb_read_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_fetch_take) begin
      fetch_line_q <= wb_fetch_line;
    end
  end

  // Read only the dirty words; clean ones are masked on the pins.
  assign wb_read_valid = {4{fetch_valid_q}} & ~fetch_done_q;
  assign wb_read_row = fetch_line_q;
  assign wb_fetch_done = fetch_valid_q & (&fetch_done_q);

  // hold fetched words, each on its own gated clock
  for (genvar w = 0; w < 4; w++) begin : g_fetch
    ibecc_clock_gate u_clock_gate (
      .clk(clk),
      .en(fetch_pending_q[w]),
      .test_en(test_en),
      .gclk(fetch_clk[w])
    );

    logic [127:0] stored_q;

    always_ff @(posedge fetch_clk[w]) begin
      stored_q <= word_read_data[w];
    end

    assign fetch_word_q[w] = stored_q;
  end

  // Mask the cycles of clean words: word w of a check line lies in cycle w / 2 on channel w % 2. The mask is loaded
  // with the push register, so it stays with its own push.
  always_ff @(posedge clk) begin
    if (issue_wb) begin
      wb_dirty_q <= issue_dirty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_a_q <= '0;
      mask_b_q <= '0;
    end else if (wb_stage2_q) begin
      mask_a_q <= {~wb_dirty_q[2], ~wb_dirty_q[0]};
      mask_b_q <= {~wb_dirty_q[3], ~wb_dirty_q[1]};
    end else if (stage3_valid_q) begin
      mask_a_q <= '0;
      mask_b_q <= '0;
    end
  end

  // push both halves of a WRITE or write-back 4 or 3 cycles after its issue, so pushes keep slot order
  assign wq_push_valid = stage4_valid_q | wb_stage3_q;
  assign wq_a_push_data = {push_a1, push_a0};
  assign wq_b_push_data = {push_b1, push_b0};
  assign wq_a_push_mask = mask_a_q;
  assign wq_b_push_mask = mask_b_q;

  // report an empty write pipeline to the flush
  assign writes_idle = ~stage1_valid_q & ~stage2_valid_q & ~stage3_valid_q & ~stage4_valid_q & (slot_count_q == '0);

endmodule
