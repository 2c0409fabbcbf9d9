// Write and write-back data path

module ibecc_encode_path
  import ibecc_pkg::*;
#(
  parameter int OP_SLOTS = 4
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
  output logic wb_fetch_done,
  output logic [3:0] wb_read_valid,
  output logic [7:0] wb_read_row,
  input  logic [3:0] wb_read_grant,
  input  logic [3:0][127:0] word_read_data,
  // write-data queues
  output logic wq_push_valid,
  output logic [255:0] wq_a_push_data,
  output logic [1:0] wq_a_push_mask,
  output logic [255:0] wq_b_push_data,
  output logic [1:0] wq_b_push_mask,
  // outstanding check-word writes
  output logic [OP_SLOTS-1:0] op_valid,
  output logic [OP_SLOTS-1:0][9:0] op_line,
  output logic ev_poison,
  output logic [27:0] ev_poison_addr,
  input  logic test_en
);

  localparam int OP_W = $clog2(OP_SLOTS);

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
  logic [OP_W-1:0] head_ptr_q;
  logic [OP_W:0] slot_count_q;
  logic [63:0] poison_mask;

  // write-back fetch
  logic fetch_active_q;
  logic [3:0] fetch_captured_q;
  logic [3:0] fetch_pending_q;
  logic [7:0] fetch_line_q;
  logic fetch_ready_q;
  logic wb_push_q;
  logic pipeline_idle;

  // follow an issued WRITE through its row reads
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage4_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue_write;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
      stage4_valid_q <= stage3_valid_q;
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
  // fills quarter w with check-line word w.
  assign push_load[0] = stage2_valid_q | fetch_pending_q[0];
  assign push_load[1] = stage2_valid_q | fetch_pending_q[1];
  assign push_load[2] = stage3_valid_q | fetch_pending_q[2];
  assign push_load[3] = stage3_valid_q | fetch_pending_q[3];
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
      stored_q <= push_from_row ? row_read_data[128*(q % 2) +: 128] : word_read_data[q];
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
  assign poison_mask = slot_poison_q[fill_ptr_q] ? POISON_PATTERN : 64'h0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      slot_filled_q <= '0;
      alloc_ptr_q <= '0;
      fill_ptr_q <= '0;
      head_ptr_q <= '0;
      slot_count_q <= '0;
    end else begin
      if (issue_write) begin
        slot_valid_q[alloc_ptr_q] <= 1'b1;
        slot_filled_q[alloc_ptr_q] <= 1'b0;
        alloc_ptr_q <= alloc_ptr_q + 1'b1;
      end
      if (check_valid & check_half_q) begin
        slot_filled_q[fill_ptr_q] <= 1'b1;
        fill_ptr_q <= fill_ptr_q + 1'b1;
      end
      if (op_write_grant) begin
        slot_valid_q[head_ptr_q] <= 1'b0;
        head_ptr_q <= head_ptr_q + 1'b1;
      end
      slot_count_q <= slot_count_q + (OP_W + 1)'(issue_write) - (OP_W + 1)'(op_write_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      slot_line_q[alloc_ptr_q] <= {issue_set, issue_way, issue_word};
      slot_poison_q[alloc_ptr_q] <= issue_poison;
    end
  end

  for (genvar i = 0; i < OP_SLOTS; i++) begin : g_slot
    ibecc_clock_gate u_clock_gate (
      .clk(clk),
      .en(check_valid && check_half_q && fill_ptr_q == OP_W'(i)),
      .test_en(test_en),
      .gclk(slot_clk[i])
    );

    logic [127:0] stored_q;

    always_ff @(posedge slot_clk[i]) begin
      stored_q <= {check_symbols ^ poison_mask, check_low_q ^ poison_mask};
    end

    assign slot_data_q[i] = stored_q;
  end

  assign op_room = slot_count_q != (OP_W + 1)'(OP_SLOTS);
  assign op_valid = slot_valid_q;
  assign op_line = slot_line_q;
  assign op_write_valid = slot_valid_q[head_ptr_q] & slot_filled_q[head_ptr_q];
  assign op_write_row = slot_line_q[head_ptr_q][9:2];
  assign op_write_word = slot_line_q[head_ptr_q][1:0];
  assign op_write_data = slot_data_q[head_ptr_q];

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

  // Fetch write-back words only when no issued WRITE still owes its check word, so the fetch sees it.
  assign pipeline_idle = ~stage1_valid_q & ~stage2_valid_q & ~stage3_valid_q & ~stage4_valid_q & (slot_count_q == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active_q <= 1'b0;
      fetch_captured_q <= '0;
      fetch_pending_q <= '0;
      fetch_ready_q <= 1'b0;
      wb_push_q <= 1'b0;
    end else begin
      wb_push_q <= issue_wb;
      fetch_pending_q <= wb_read_grant;
      if (issue_wb) begin
        fetch_ready_q <= 1'b0;
      end else if (fetch_active_q & (&(fetch_captured_q | fetch_pending_q))) begin
        fetch_active_q <= 1'b0;
        fetch_ready_q <= 1'b1;
      end else if (wb_fetch_request & ~fetch_active_q & ~fetch_ready_q & pipeline_idle) begin
        fetch_active_q <= 1'b1;
        fetch_captured_q <= '0;
      end
      if (fetch_active_q) begin
        fetch_captured_q <= fetch_captured_q | fetch_pending_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_fetch_request & ~fetch_active_q) begin
      fetch_line_q <= wb_fetch_line;
    end
  end

  assign wb_read_valid = {4{fetch_active_q}} & ~fetch_captured_q & ~fetch_pending_q;
  assign wb_read_row = fetch_line_q;
  assign wb_fetch_done = fetch_ready_q;

  // Mask the cycles of clean words: word w of a check line lies in cycle w / 2 on channel w % 2.
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_a_q <= '0;
      mask_b_q <= '0;
    end else if (issue_wb) begin
      mask_a_q <= {~issue_dirty[2], ~issue_dirty[0]};
      mask_b_q <= {~issue_dirty[3], ~issue_dirty[1]};
    end else if (issue_write) begin
      mask_a_q <= '0;
      mask_b_q <= '0;
    end
  end

  assign wq_push_valid = stage4_valid_q | wb_push_q;
  assign wq_a_push_data = {push_a1, push_a0};
  assign wq_b_push_data = {push_b1, push_b0};
  assign wq_a_push_mask = mask_a_q;
  assign wq_b_push_mask = mask_b_q;

endmodule
