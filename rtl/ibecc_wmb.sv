// Write-merge buffer and core request port

module ibecc_wmb
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_enable,
  // core request, write data and acknowledge
  input  logic core_req_valid,
  output logic core_req_ready,
  input  logic [27:0] core_req_addr,
  input  logic [7:0] core_req_id,
  input  logic core_req_write,
  input  logic core_wr_valid,
  output logic core_wr_ready,
  input  logic [255:0] core_wr_data,
  input  logic [31:0] core_wr_strb,
  output logic core_wack_valid,
  input  logic core_wack_ready,
  output logic [7:0] core_wack_id,
  output logic [1:0] core_wack_status,
  // old-line merge
  input  logic merge_valid,
  output logic merge_ready,
  input  logic merge_beat,
  input  logic [5:0] merge_entry,
  input  logic [255:0] merge_data,
  input  logic merge_uncorrectable,
  // lookup sources
  output logic read_valid,
  output logic [27:0] read_line,
  output logic [7:0] read_id,
  input  logic read_take,
  input  logic read_commit,
  output logic old_valid,
  output logic [5:0] old_entry,
  input  logic old_take,
  input  logic old_commit,
  output logic ready_valid,
  output logic [5:0] ready_entry,
  input  logic ready_take,
  input  logic ready_commit,
  input  logic source_rewind,
  input  logic [5:0] cam_entry,
  output logic [27:0] cam_line,
  output logic write_priority,
  // scheduler
  output logic [WMB_ENTRIES-1:0] entry_busy,
  output logic [WMB_ENTRIES-1:0] entry_poison,
  input  logic issue_write,
  input  logic [5:0] issue_entry,
  input  logic queued_valid,
  input  logic [5:0] queued_entry,
  // entry rows for the encoder
  input  logic row_read_enable,
  input  logic [6:0] row_read_address,
  output logic [255:0] row_read_data,
  output logic drain_idle,
  input  logic test_en
);

  localparam int ACK_DEPTH = 4;
  localparam int READ_DEPTH = 16;
  localparam int DEFER_SLOTS = 2;

  // entry state
  logic [WMB_ENTRIES-1:0] filling_q;
  logic [WMB_ENTRIES-1:0] waiting_q;
  logic [WMB_ENTRIES-1:0] ready_q;
  logic [WMB_ENTRIES-1:0] issued_q;
  logic [WMB_ENTRIES-1:0][1:0] merging_q;
  logic [WMB_ENTRIES-1:0] queued_q;
  logic [DEFER_SLOTS-1:0] defer_valid_q;
  logic [DEFER_SLOTS-1:0] defer_armed_q;
  logic [DEFER_SLOTS-1:0][5:0] defer_entry_q;
  logic [DEFER_SLOTS-1:0][7:0] defer_id_q;
  logic [DEFER_SLOTS-1:0] defer_at_buffer;
  logic [DEFER_SLOTS-1:0] defer_at_merge;
  logic [WMB_ENTRIES-1:0] deferred;
  logic defer_room;
  logic [$clog2(DEFER_SLOTS)-1:0] defer_free;
  logic defer_take;
  logic [7:0] late_id;
  logic [WMB_ENTRIES-1:0] live;
  logic [WMB_ENTRIES-1:0] busy;
  logic [WMB_ENTRIES-1:0] poison_q;
  logic [WMB_ENTRIES-1:0] half_merged_q;
  logic [WMB_ENTRIES-1:0][7:0] opener_id_q;
  logic [WMB_ENTRIES-1:0] opener_clk;
  logic [6:0] used_count_q;
  logic [WMB_ENTRIES-1:0] free_vector;
  logic [5:0] free_entry_q;
  logic free_valid_q;
  logic [5:0] free_first;
  logic free_any;
  logic [7:0] group_free;
  logic [7:0][2:0] group_first;
  logic [2:0] first_group;

  // request and decision stages
  logic core_req_ready_q;
  logic request_valid_q;
  logic [27:0] request_addr_q;
  logic [7:0] request_id_q;
  logic request_write_q;
  logic request_accept;
  logic request_move;
  logic decide_valid_q;
  logic [27:0] decide_addr_q;
  logic [7:0] decide_id_q;
  logic decide_write_q;
  logic [WMB_ENTRIES-1:0] decide_match_q;
  logic [READ_DEPTH-1:0] decide_conflict_q;
  logic [WMB_ENTRIES-1:0] cam_match;
  logic [READ_DEPTH-1:0] read_conflict;
  logic [WMB_ENTRIES-1:0] queued_now;
  logic [WMB_ENTRIES-1:0] hold_vector;
  logic hold_hit;
  logic hold_busy;
  logic [5:0] hold_tag;
  logic [5:0] hold_index;
  logic wait_hit;
  logic [WMB_ENTRIES-1:0] merge_vector;
  logic merge_hit;
  logic [5:0] merge_index;
  logic older_read;
  logic decide_read_go;
  logic decide_write_go;
  logic decide_open;
  logic decide_merge;
  logic decide_behind;

  // entry opened behind older reads of its line
  logic behind_valid_q;
  logic [5:0] behind_entry_q;
  logic [4:0] behind_count_q;
  logic behind_done_q;
  logic behind_partial_q;
  logic behind_clear;
  logic behind_hold;
  logic behind_push_ready;
  logic behind_push_old;

  // read request queue
  logic read_full;
  logic read_empty;
  logic [4:0] read_count;
  logic [READ_DEPTH-1:0] read_pending;
  logic [READ_DEPTH-1:0][35:0] read_slots;
  logic [35:0] read_head;

  // beat queue: writes whose data beats are expected
  logic [1:0][5:0] beat_entry_q;
  logic [1:0] beat_new_q;
  logic [1:0][7:0] beat_id_q;
  logic beat_head_q;
  logic beat_tail_q;
  logic [1:0] beat_count_q;
  logic beat_index_q;
  logic beat0_full_q;
  logic core_wr_ready_q;
  logic beat_accept;
  logic beat_last_accept;
  logic [1:0] beat_count_next;

  // beat buffer between the port and the register files
  logic [1:0][255:0] buffer_data_q;
  logic [1:0][31:0] buffer_strb_q;
  logic [1:0][5:0] buffer_entry_q;
  logic [1:0] buffer_beat_q;
  logic [1:0] buffer_new_q;
  logic [1:0][7:0] buffer_id_q;
  logic [1:0] buffer_full_q;
  logic buffer_head_q;
  logic buffer_tail_q;
  logic [1:0] buffer_count_q;
  logic [1:0] buffer_count_next;
  logic [1:0] buffer_clk;
  logic buffer_write;
  logic buffer_acks;
  logic [5:0] buffer_entry;
  logic buffer_beat;
  logic buffer_new;
  logic buffer_full;
  logic [7:0] buffer_id;
  logic [31:0] buffer_strb;
  logic complete_full;
  logic complete_partial;
  logic complete_merge;

  // old-line merge stage
  logic merge_accept;
  logic merge_stage_valid_q;
  logic [5:0] merge_stage_entry_q;
  logic merge_stage_beat_q;
  logic [255:0] merge_stage_data_q;
  logic merge_stage_uncorr_q;
  logic merge_clk;
  logic [31:0] merge_keep;
  logic merge_complete;
  logic merge_poisoned;
  logic [31:0] bypass_q;
  logic merge_late;

  // late acknowledge of a write merged into an entry that waited for its old line
  logic late_valid_q;
  logic [7:0] late_id_q;
  logic [1:0] late_status_q;
  logic late_push;

  // acknowledge queue
  logic [ACK_DEPTH-1:0][7:0] ack_id_q;
  logic [ACK_DEPTH-1:0][1:0] ack_status_q;
  logic [1:0] ack_head_q;
  logic [1:0] ack_tail_q;
  logic [2:0] ack_count_q;
  logic ack_push;
  logic [7:0] ack_push_id;
  logic [1:0] ack_push_status;
  logic ack_pop;

  // register file ports
  logic data_write_enable;
  logic [6:0] data_write_address;
  logic [255:0] data_write_data;
  logic [255:0] data_write_mask;
  logic [63:0] mask_read_data;
  logic mask_write_enable;
  logic [63:0] mask_write_data;
  logic [63:0] mask_write_mask;
  logic ready_push;
  logic [5:0] ready_push_entry;
  logic old_push;
  logic [5:0] old_push_entry;

  // Take one request every two cycles. The ready flag is registered, so it looks one cycle ahead.
  assign request_accept = core_req_valid & core_req_ready_q;
  assign request_move = request_valid_q & ~decide_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_req_ready_q <= 1'b0;
      request_valid_q <= 1'b0;
    end else begin
      core_req_ready_q <= port_enable & ((~request_valid_q & ~request_accept) | request_move);
      if (request_accept) begin
        request_valid_q <= 1'b1;
      end else if (request_move) begin
        request_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      request_addr_q <= core_req_addr;
      request_id_q <= core_req_id;
      request_write_q <= core_req_write;
    end
  end

  // The reset asserts asynchronously, so it also closes the handshakes in its first cycle.
  assign core_req_ready = core_req_ready_q & ~rst;

  // compare against the CAM and the queued reads
  ibecc_wmb_cam u_cam (
    .clk(clk),
    .write_enable(decide_open),
    .write_entry(free_entry_q),
    .write_line(decide_addr_q),
    .compare_line(request_addr_q),
    .match(cam_match),
    .read_entry(cam_entry),
    .read_line(cam_line),
    .test_en(test_en)
  );

  always_comb begin
    for (int i = 0; i < READ_DEPTH; i++) begin
      read_conflict[i] = read_slots[i][35:8] == request_addr_q;
    end
  end

  // A request moves on only into an empty decision stage, so its compare already sees the last allocation.
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid_q <= 1'b0;
    end else if (request_move) begin
      decide_valid_q <= 1'b1;
    end else if (decide_read_go | decide_write_go) begin
      decide_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_move) begin
      decide_addr_q <= request_addr_q;
      decide_id_q <= request_id_q;
      decide_write_q <= request_write_q;
      decide_match_q <= cam_match;
      decide_conflict_q <= read_conflict;
    end
  end

  assign queued_now = {WMB_ENTRIES{queued_valid}} & (WMB_ENTRIES'(1) << queued_entry);

  // Classify the hit. At most one matching entry is live and not queued. A read holds on it unless its WRITE is
  // being queued in this cycle, which would release the hold before it is stored.
  assign live = filling_q | waiting_q | ready_q;
  assign hold_vector = decide_match_q & live & ~queued_q & ~queued_now;
  assign hold_hit = |hold_vector;

  // A write merges into the live entry until its WRITE is queued, unless a second late acknowledge would be
  // needed. Once the entry is queued, the write opens a new one. A read of the line is held until the entry is
  // queued, and a later write waits behind that read, so no write merges into what a read must not see.
  assign merge_vector = decide_match_q & live & ~queued_q
                      & ~((filling_q | waiting_q) & (deferred | {WMB_ENTRIES{~defer_room}}));
  assign merge_hit = |merge_vector;
  assign wait_hit = |(decide_match_q & live & ~queued_q) & ~merge_hit;
  assign older_read = |(decide_conflict_q & read_pending);

  always_comb begin
    hold_index = '0;
    for (int i = 0; i < WMB_ENTRIES; i++) begin
      if (hold_vector[i]) begin
        hold_index = hold_index | 6'(i);
      end
    end
  end

  always_comb begin
    merge_index = '0;
    for (int i = 0; i < WMB_ENTRIES; i++) begin
      if (merge_vector[i]) begin
        merge_index = merge_index | 6'(i);
      end
    end
  end

  // A read of an open line waits in the read queue instead of at the port. A write behind an older read of its line
  // that has not been looked up must not reach that read. If the line has no open entry and no other entry is held
  // back, the write opens an entry that is held back from the lookup until the older reads have been looked up.
  // Otherwise the write waits at the port.
  assign decide_read_go = decide_valid_q & ~decide_write_q & ~read_full
                        & ~(hold_hit & hold_busy & (hold_index != hold_tag));
  assign decide_write_go = decide_valid_q & decide_write_q & ~wait_hit & (beat_count_q != 2'd2)
                         & (merge_hit | free_valid_q) & ~(older_read & (merge_hit | behind_valid_q));
  assign decide_open = decide_write_go & ~merge_hit;
  assign decide_merge = decide_write_go & merge_hit;
  assign decide_behind = decide_write_go & older_read;

  // Count the older reads down as their lookups commit. The count starts from the reads in the queue, less one
  // that commits in the cycle of the decision.
  assign behind_clear = behind_count_q == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      behind_count_q <= '0;
    end else if (decide_behind) begin
      behind_count_q <= read_count - 5'(read_commit);
    end else if (read_commit && !behind_clear) begin
      behind_count_q <= behind_count_q - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_behind) begin
      behind_entry_q <= free_entry_q;
    end
  end

  // Keep back the queue push of the entry's completion until the count is clear, then push it in a cycle that
  // has no other push.
  assign behind_hold = behind_valid_q & ~behind_clear & (buffer_entry == behind_entry_q);
  assign behind_push_ready = behind_valid_q & behind_clear & behind_done_q & ~behind_partial_q
                           & ~complete_full & ~merge_complete;
  assign behind_push_old = behind_valid_q & behind_clear & behind_done_q & behind_partial_q & ~complete_partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      behind_valid_q <= 1'b0;
      behind_done_q <= 1'b0;
    end else if (decide_behind) begin
      behind_valid_q <= 1'b1;
      behind_done_q <= 1'b0;
    end else if (behind_clear & (~behind_done_q | behind_push_ready | behind_push_old)) begin
      behind_valid_q <= 1'b0;
      behind_done_q <= 1'b0;
    end else if (behind_hold & (complete_full | complete_partial)) begin
      behind_done_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (behind_hold & (complete_full | complete_partial)) begin
      behind_partial_q <= complete_partial;
    end
  end

  // pick the next free entry
  assign free_vector = ~(filling_q | waiting_q | ready_q | issued_q);

  // Search groups of eight in parallel, then the groups, to keep the priority chain short.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = |free_vector[8*g +: 8];
      group_first[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (free_vector[8*g + i]) begin
          group_first[g] = 3'(i);
        end
      end
    end
    first_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g]) begin
        first_group = 3'(g);
      end
    end
    free_any = |group_free;
    free_first = {first_group, group_first[first_group]};
  end

  // Decisions come at most every other cycle, so the registered pick is never one that was just taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid_q <= 1'b0;
      free_entry_q <= '0;
    end else begin
      free_valid_q <= free_any;
      free_entry_q <= free_first;
    end
  end

  // queue read requests for lookup
  ibecc_source_fifo #(
    .WIDTH(36),
    .DEPTH(READ_DEPTH),
    .HOLD(1'b1)
  ) u_read_queue (
    .clk(clk),
    .rst(rst),
    .push_valid(decide_read_go),
    .push_data({decide_addr_q, decide_id_q}),
    .push_hold(hold_hit),
    .push_hold_tag(hold_index),
    .release_valid(queued_valid),
    .release_tag(queued_entry),
    .hold_busy(hold_busy),
    .hold_tag(hold_tag),
    .full(read_full),
    .empty(read_empty),
    .count(read_count),
    .lookup_valid(read_valid),
    .lookup_data(read_head),
    .lookup_take(read_take),
    .commit(read_commit),
    .rewind(source_rewind),
    .pending(read_pending),
    .slot_data(read_slots)
  );

  assign read_line = read_head[35:8];
  assign read_id = read_head[7:0];

  // track writes whose beats are expected
  assign beat_accept = core_wr_valid & core_wr_ready_q;
  assign beat_last_accept = beat_accept & beat_index_q;
  assign beat_count_next = beat_count_q + 2'(decide_write_go) - 2'(beat_last_accept);
  assign buffer_count_next = buffer_count_q + 2'(beat_accept) - 2'(buffer_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_head_q <= 1'b0;
      beat_tail_q <= 1'b0;
      beat_count_q <= '0;
      beat_index_q <= 1'b0;
      beat0_full_q <= 1'b0;
      core_wr_ready_q <= 1'b0;
    end else begin
      beat_count_q <= beat_count_next;
      if (decide_write_go) begin
        beat_tail_q <= ~beat_tail_q;
      end
      if (beat_last_accept) begin
        beat_head_q <= ~beat_head_q;
      end
      if (beat_accept) begin
        beat_index_q <= ~beat_index_q;
      end
      if (beat_accept & ~beat_index_q) begin
        beat0_full_q <= &core_wr_strb;
      end
      core_wr_ready_q <= (beat_count_next != '0) & (buffer_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (decide_write_go) begin
      beat_entry_q[beat_tail_q] <= merge_hit ? merge_index : free_entry_q;
      beat_new_q[beat_tail_q] <= ~merge_hit;
      beat_id_q[beat_tail_q] <= decide_id_q;
    end
  end

  assign core_wr_ready = core_wr_ready_q & ~rst;

  // buffer accepted beats
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head_q <= 1'b0;
      buffer_tail_q <= 1'b0;
      buffer_count_q <= '0;
    end else begin
      buffer_count_q <= buffer_count_next;
      if (beat_accept) begin
        buffer_tail_q <= ~buffer_tail_q;
      end
      if (buffer_write) begin
        buffer_head_q <= ~buffer_head_q;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    ibecc_clock_gate u_clock_gate (
      .clk(clk),
      .en(beat_accept && buffer_tail_q == 1'(i)),
      .test_en(test_en),
      .gclk(buffer_clk[i])
    );

    logic [304:0] stored_q;

    always_ff @(posedge buffer_clk[i]) begin
      stored_q <= {core_wr_data, core_wr_strb, beat_entry_q[beat_head_q], beat_index_q, beat_new_q[beat_head_q],
                   beat_id_q[beat_head_q], beat0_full_q & (&core_wr_strb)};
    end

    assign {buffer_data_q[i], buffer_strb_q[i], buffer_entry_q[i], buffer_beat_q[i], buffer_new_q[i], buffer_id_q[i],
            buffer_full_q[i]} = stored_q;
  end

  assign buffer_entry = buffer_entry_q[buffer_head_q];
  assign buffer_beat = buffer_beat_q[buffer_head_q];
  assign buffer_new = buffer_new_q[buffer_head_q];
  assign buffer_full = buffer_full_q[buffer_head_q];
  assign buffer_id = buffer_id_q[buffer_head_q];
  assign buffer_strb = buffer_strb_q[buffer_head_q];

  // Old-line merges and late acknowledges own the write port. A last beat that acknowledges needs a free
  // acknowledge slot. A merged write into an entry that still waits for its old line acknowledges later.
  assign buffer_acks = buffer_beat & (buffer_new ? buffer_full : ~waiting_q[buffer_entry]);
  assign buffer_write = (buffer_count_q != '0) & ~merge_stage_valid_q & ~late_valid_q
                      & (~buffer_acks | (ack_count_q != 3'(ACK_DEPTH)));
  assign complete_full = buffer_write & buffer_beat & buffer_new & buffer_full;
  assign complete_partial = buffer_write & buffer_beat & buffer_new & ~buffer_full;
  assign complete_merge = buffer_write & buffer_beat & ~buffer_new;

  // accept old-line beats
  assign merge_ready = (ack_count_q <= 3'(ACK_DEPTH - 2)) & ~late_valid_q & ~rst;
  assign merge_accept = merge_valid & merge_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_stage_valid_q <= 1'b0;
    end else begin
      merge_stage_valid_q <= merge_accept;
    end
  end

  ibecc_clock_gate u_merge_gate (
    .clk(clk),
    .en(merge_accept),
    .test_en(test_en),
    .gclk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_stage_entry_q <= merge_entry;
    merge_stage_beat_q <= merge_beat;
    merge_stage_data_q <= merge_data;
    merge_stage_uncorr_q <= merge_uncorrectable;
  end

  // Add the strobes that a merged beat wrote into the mask row while the merge read it.
  always_ff @(posedge clk) begin
    if (buffer_write && merge_accept && buffer_entry == merge_entry && buffer_beat == merge_beat) begin
      bypass_q <= buffer_strb;
    end else begin
      bypass_q <= '0;
    end
  end

  assign merge_keep = (merge_stage_beat_q ? mask_read_data[63:32] : mask_read_data[31:0]) | bypass_q;
  assign merge_complete = merge_stage_valid_q & half_merged_q[merge_stage_entry_q];
  assign merge_late = merge_complete & (|(defer_at_merge & defer_armed_q));
  assign merge_poisoned = poison_q[merge_stage_entry_q] | merge_stage_uncorr_q;

  // drive the data register file write port
  always_comb begin
    data_write_enable = merge_stage_valid_q | buffer_write;
    if (merge_stage_valid_q) begin
      data_write_address = {merge_stage_entry_q, merge_stage_beat_q};
      data_write_data = merge_stage_data_q;
      for (int j = 0; j < 32; j++) begin
        data_write_mask[8*j +: 8] = {8{~merge_keep[j]}};
      end
    end else begin
      data_write_address = {buffer_entry, buffer_beat};
      data_write_data = buffer_data_q[buffer_head_q];
      for (int j = 0; j < 32; j++) begin
        data_write_mask[8*j +: 8] = {8{buffer_strb[j]}};
      end
    end
  end

  // A new entry's beat rewrites its half of the mask row; a merging write only sets its strobes.
  always_comb begin
    mask_write_enable = buffer_write;
    mask_write_data = {buffer_strb, buffer_strb};
    if (buffer_new) begin
      mask_write_mask = buffer_beat ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
    end else begin
      mask_write_mask = buffer_beat ? {buffer_strb, 32'h0} : {32'h0, buffer_strb};
    end
  end

  // data rows: macro m holds bytes 8m to 8m+7 of a beat
  for (genvar m = 0; m < 4; m++) begin : g_data
    ibecc_rf_wmb_data u_data (
      .clk(clk),
      .read_enable(row_read_enable),
      .read_address(row_read_address),
      .read_data(row_read_data[64*m +: 64]),
      .write_enable(data_write_enable),
      .write_address(data_write_address),
      .write_data(data_write_data[64*m +: 64]),
      .write_mask(data_write_mask[64*m +: 64])
    );
  end

  ibecc_rf_wmb_mask u_mask (
    .clk(clk),
    .read_enable(merge_accept),
    .read_address(merge_entry),
    .read_data(mask_read_data),
    .write_enable(mask_write_enable),
    .write_address(buffer_entry),
    .write_data(mask_write_data),
    .write_mask(mask_write_mask)
  );

  // update entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      filling_q <= '0;
      waiting_q <= '0;
      ready_q <= '0;
      issued_q <= '0;
      merging_q <= '0;
      queued_q <= '0;
      poison_q <= '0;
      half_merged_q <= '0;
    end else begin
      for (int i = 0; i < WMB_ENTRIES; i++) begin
        if (decide_open && free_entry_q == 6'(i)) begin
          filling_q[i] <= 1'b1;
          poison_q[i] <= 1'b0;
          half_merged_q[i] <= 1'b0;
        end
        if (queued_now[i]) begin
          queued_q[i] <= 1'b1;
        end
        merging_q[i] <= merging_q[i] + 2'(decide_merge && merge_index == 6'(i))
                      - 2'(complete_merge && buffer_entry == 6'(i));
        if ((complete_full || complete_partial) && buffer_entry == 6'(i)) begin
          filling_q[i] <= 1'b0;
          ready_q[i] <= complete_full;
          waiting_q[i] <= complete_partial;
        end
        if (merge_stage_valid_q && merge_stage_entry_q == 6'(i)) begin
          poison_q[i] <= merge_poisoned;
          half_merged_q[i] <= ~half_merged_q[i];
          if (half_merged_q[i]) begin
            waiting_q[i] <= 1'b0;
            ready_q[i] <= 1'b1;
          end
        end
        if (issue_write && issue_entry == 6'(i)) begin
          ready_q[i] <= 1'b0;
          queued_q[i] <= 1'b0;
          issued_q[i] <= 1'b1;
        end
        if (row_read_enable && row_read_address == {6'(i), 1'b1}) begin
          issued_q[i] <= 1'b0;
        end
      end
    end
  end

  // keep the id of each entry's first write for its late acknowledge
  for (genvar i = 0; i < WMB_ENTRIES; i++) begin : g_opener
    ibecc_clock_gate u_clock_gate (
      .clk(clk),
      .en(decide_open && free_entry_q == 6'(i)),
      .test_en(test_en),
      .gclk(opener_clk[i])
    );

    logic [7:0] stored_q;

    always_ff @(posedge opener_clk[i]) begin
      stored_q <= decide_id_q;
    end

    assign opener_id_q[i] = stored_q;
  end

  // Keep the id of a merged write whose acknowledge may wait for the old line. It takes a place when it merges
  // into a filling or waiting entry, is armed once its beats are written into a still waiting entry, and leaves
  // with its acknowledge.
  always_comb begin
    deferred = '0;
    defer_free = '0;
    late_id = '0;
    for (int k = DEFER_SLOTS - 1; k >= 0; k--) begin
      deferred = deferred | ({WMB_ENTRIES{defer_valid_q[k]}} & (WMB_ENTRIES'(1) << defer_entry_q[k]));
      defer_at_buffer[k] = defer_valid_q[k] & (defer_entry_q[k] == buffer_entry);
      defer_at_merge[k] = defer_valid_q[k] & (defer_entry_q[k] == merge_stage_entry_q);
      if (!defer_valid_q[k]) begin
        defer_free = $bits(defer_free)'(k);
      end
      late_id = late_id | ({8{defer_at_merge[k]}} & defer_id_q[k]);
    end
  end

  assign defer_room = ~(&defer_valid_q);
  assign defer_take = decide_merge & (filling_q[merge_index] | waiting_q[merge_index]);

  always_ff @(posedge clk) begin
    if (rst) begin
      defer_valid_q <= '0;
      defer_armed_q <= '0;
    end else begin
      for (int k = 0; k < DEFER_SLOTS; k++) begin
        if (complete_merge && defer_at_buffer[k]) begin
          defer_valid_q[k] <= waiting_q[buffer_entry];
          defer_armed_q[k] <= waiting_q[buffer_entry];
        end
        if (merge_late && defer_at_merge[k]) begin
          defer_valid_q[k] <= 1'b0;
          defer_armed_q[k] <= 1'b0;
        end
        if (defer_take && defer_free == $bits(defer_free)'(k)) begin
          defer_valid_q[k] <= 1'b1;
          defer_armed_q[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEFER_SLOTS; k++) begin
      if (defer_take && defer_free == $bits(defer_free)'(k)) begin
        defer_entry_q[k] <= merge_index;
        defer_id_q[k] <= decide_id_q;
      end
    end
  end

  // count open entries
  always_ff @(posedge clk) begin
    if (rst) begin
      used_count_q <= '0;
    end else begin
      used_count_q <= used_count_q + 7'(decide_open) - 7'(row_read_enable & row_read_address[0]);
    end
  end

  assign write_priority = used_count_q > 7'(WMB_ENTRIES / 2);

  // queue entries for their lookups
  assign ready_push = (complete_full & ~behind_hold) | merge_complete | behind_push_ready;
  assign old_push = (complete_partial & ~behind_hold) | behind_push_old;
  assign old_push_entry = behind_push_old ? behind_entry_q : buffer_entry;

  always_comb begin
    if (behind_push_ready) begin
      ready_push_entry = behind_entry_q;
    end else if (merge_stage_valid_q) begin
      ready_push_entry = merge_stage_entry_q;
    end else begin
      ready_push_entry = buffer_entry;
    end
  end

  ibecc_source_fifo #(
    .WIDTH(6),
    .DEPTH(WMB_ENTRIES)
  ) u_ready_queue (
    .clk(clk),
    .rst(rst),
    .push_valid(ready_push),
    .push_data(ready_push_entry),
    .push_hold(1'b0),
    .push_hold_tag('0),
    .release_valid(1'b0),
    .release_tag('0),
    .hold_busy(),
    .hold_tag(),
    .full(),
    .empty(),
    .count(),
    .lookup_valid(ready_valid),
    .lookup_data(ready_entry),
    .lookup_take(ready_take),
    .commit(ready_commit),
    .rewind(source_rewind),
    .pending(),
    .slot_data()
  );

  ibecc_source_fifo #(
    .WIDTH(6),
    .DEPTH(WMB_ENTRIES)
  ) u_old_queue (
    .clk(clk),
    .rst(rst),
    .push_valid(old_push),
    .push_data(old_push_entry),
    .push_hold(1'b0),
    .push_hold_tag('0),
    .release_valid(1'b0),
    .release_tag('0),
    .hold_busy(),
    .hold_tag(),
    .full(),
    .empty(),
    .count(),
    .lookup_valid(old_valid),
    .lookup_data(old_entry),
    .lookup_take(old_take),
    .commit(old_commit),
    .rewind(source_rewind),
    .pending(),
    .slot_data()
  );

  // Hold the late acknowledge until the acknowledge queue has room and no other acknowledge is pushed.
  assign late_push = late_valid_q & ~merge_stage_valid_q & (ack_count_q != 3'(ACK_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid_q <= 1'b0;
    end else if (merge_late) begin
      late_valid_q <= 1'b1;
    end else if (late_push) begin
      late_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_late) begin
      late_id_q <= late_id;
      late_status_q <= merge_poisoned ? WACK_ERROR : WACK_OK;
    end
  end

  // queue acknowledges
  always_comb begin
    ack_push = complete_full | (complete_merge & buffer_acks) | merge_complete | late_push;
    if (late_push) begin
      ack_push_id = late_id_q;
      ack_push_status = late_status_q;
    end else if (merge_stage_valid_q) begin
      ack_push_id = opener_id_q[merge_stage_entry_q];
      ack_push_status = merge_poisoned ? WACK_ERROR : WACK_OK;
    end else if (complete_merge) begin
      ack_push_id = buffer_id;
      ack_push_status = poison_q[buffer_entry] ? WACK_ERROR : WACK_OK;
    end else begin
      ack_push_id = buffer_id;
      ack_push_status = WACK_OK;
    end
  end

  assign ack_pop = core_wack_valid & core_wack_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_head_q <= '0;
      ack_tail_q <= '0;
      ack_count_q <= '0;
    end else begin
      ack_count_q <= ack_count_q + 3'(ack_push) - 3'(ack_pop);
      if (ack_push) begin
        ack_tail_q <= ack_tail_q + 2'd1;
      end
      if (ack_pop) begin
        ack_head_q <= ack_head_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ack_push) begin
      ack_id_q[ack_tail_q] <= ack_push_id;
      ack_status_q[ack_tail_q] <= ack_push_status;
    end
  end

  assign core_wack_valid = (ack_count_q != '0) & ~rst;
  assign core_wack_id = ack_id_q[ack_head_q];
  assign core_wack_status = ack_status_q[ack_head_q];

  // scheduler views
  always_comb begin
    for (int i = 0; i < WMB_ENTRIES; i++) begin
      busy[i] = merging_q[i] != '0;
    end
  end

  assign entry_busy = busy;
  assign entry_poison = poison_q;
  assign drain_idle = ~request_valid_q & ~decide_valid_q & (beat_count_q == '0) & (buffer_count_q == '0)
                    & ~merge_stage_valid_q & ~late_valid_q & read_empty & (used_count_q == '0);

endmodule
