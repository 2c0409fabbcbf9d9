diff -ruN a/rtl/ibecc.sv b/rtl/ibecc.sv
--- a/rtl/ibecc.sv	2026-12-21 04:32:17.310682739 +0000
+++ b/rtl/ibecc.sv	2026-12-21 06:01:56.957413574 +0000
@@ -138,6 +138,7 @@
 
   // tracker head
   logic trk_valid;
+  logic trk_held;
   logic trk_fill;
   logic [27:0] trk_line_addr;
   logic [5:0] trk_set;
@@ -355,6 +356,7 @@
     .wq_a_free(wq_a_free),
     .wq_b_free(wq_b_free),
     .trk_valid(trk_valid),
+    .trk_held(trk_held),
     .trk_fill(trk_fill),
     .trk_line_addr(trk_line_addr),
     .trk_set(trk_set),
@@ -400,6 +402,7 @@
     .seq_b_idle(seq_b_idle),
     .drained(drained),
     .trk_valid(trk_valid),
+    .trk_held(trk_held),
     .trk_fill(trk_fill),
     .trk_line_addr(trk_line_addr),
     .trk_set(trk_set),
diff -ruN a/rtl/ibecc_cache_data.sv b/rtl/ibecc_cache_data.sv
--- a/rtl/ibecc_cache_data.sv	2026-12-21 04:32:17.310827320 +0000
+++ b/rtl/ibecc_cache_data.sv	2026-12-21 06:01:56.955872819 +0000
@@ -25,6 +25,7 @@
   // write-back reads
   input  logic [3:0] wb_read_valid,
   input  logic [7:0] wb_read_row,
+  input  logic op_ready,
   output logic [3:0] wb_read_grant,
   output logic [3:0][127:0] word_read_data
 );
@@ -34,22 +35,26 @@
   logic [3:0] return_busy;
   logic [3:0] op_here;
   logic [3:0] op_grant;
+  logic [3:0] wb_read_open;
   logic [3:0] macro_enable;
   logic [3:0] macro_write;
   logic [3:0][7:0] macro_address;
   logic [3:0][127:0] macro_write_data;
   logic [1:0] cw_word_q;
 
-  // Macro w holds word w of every line at row {set, way}. The return side always wins. A write-back read goes
-  // ahead of a check-word write, which never targets the rows of a victim, so the write-back's slot is not held.
+  // Macro w holds word w of every line at row {set, way}. The return side always wins. Write-back reads wait
+  // while any check word is ready to be written, so a READ held for its check word waits only for older check
+  // words and the return side. No check-word write targets a victim's rows, so the words fetched later are the
+  // same.
   always_comb begin
     for (int w = 0; w < 4; w++) begin
       return_read[w] = cw_rd_req & (cw_rd_word == 2'(w));
       return_write[w] = fill_wr_valid & (fill_wr_half == w[1]);
       return_busy[w] = return_read[w] | return_write[w];
       op_here[w] = op_write_valid & (op_write_word == 2'(w));
-      wb_read_grant[w] = wb_read_valid[w] & ~return_busy[w];
-      op_grant[w] = op_here[w] & ~return_busy[w] & ~wb_read_valid[w];
+      wb_read_open[w] = wb_read_valid[w] & ~op_ready;
+      wb_read_grant[w] = wb_read_open[w] & ~return_busy[w];
+      op_grant[w] = op_here[w] & ~return_busy[w] & ~wb_read_open[w];
       macro_enable[w] = return_read[w] | (return_write[w] & ~fill_skip[w % 2]) | op_grant[w] | wb_read_grant[w];
       macro_write[w] = return_write[w] | op_grant[w];
       if (return_write[w]) begin
@@ -58,7 +63,7 @@
       end else if (return_read[w]) begin
         macro_address[w] = {cw_rd_set, cw_rd_way};
         macro_write_data[w] = op_write_data;
-      end else if (wb_read_valid[w]) begin
+      end else if (wb_read_open[w]) begin
         macro_address[w] = wb_read_row;
         macro_write_data[w] = op_write_data;
       end else begin
diff -ruN a/rtl/ibecc_encode_path.sv b/rtl/ibecc_encode_path.sv
--- a/rtl/ibecc_encode_path.sv	2026-12-21 04:32:17.311382970 +0000
+++ b/rtl/ibecc_encode_path.sv	2026-12-21 06:01:56.956376863 +0000
@@ -37,6 +37,7 @@
   output logic wb_fetch_done,
   output logic [3:0] wb_read_valid,
   output logic [7:0] wb_read_row,
+  output logic op_ready,
   input  logic [3:0] wb_read_grant,
   input  logic [3:0][127:0] word_read_data,
   // write-data queues
@@ -328,6 +329,8 @@
   assign op_valid = slot_valid_q;
   assign op_line = slot_line_q;
   assign op_write_valid = |slot_grant;
+
+  assign op_ready = |slot_ready;
   assign op_write_row = slot_line_q[grant_slot][9:2];
   assign op_write_word = slot_line_q[grant_slot][1:0];
   assign op_write_data = slot_data_q[grant_slot];
diff -ruN a/rtl/ibecc_issue.sv b/rtl/ibecc_issue.sv
--- a/rtl/ibecc_issue.sv	2026-12-21 04:32:17.311686348 +0000
+++ b/rtl/ibecc_issue.sv	2026-12-21 06:01:56.956020956 +0000
@@ -51,6 +51,7 @@
   input  logic [3:0] wq_b_free,
   // tracker head
   output logic trk_valid,
+  output logic trk_held,
   output logic trk_fill,
   output logic [27:0] trk_line_addr,
   output logic [5:0] trk_set,
@@ -195,6 +196,7 @@
   logic op_write_grant;
   logic [3:0] wb_read_valid;
   logic [7:0] wb_read_row;
+  logic op_ready;
   logic [3:0] wb_read_grant;
   logic [3:0][127:0] word_read_data;
   logic writes_idle;
@@ -444,6 +446,7 @@
     .push_wait(read_wait),
     .room(tracker_room),
     .trk_valid(trk_valid),
+    .trk_held(trk_held),
     .trk_fill(trk_fill),
     .trk_line_addr(trk_line_addr),
     .trk_set(trk_set),
@@ -492,6 +495,7 @@
     .wb_fetch_done(wb_fetch_done),
     .wb_read_valid(wb_read_valid),
     .wb_read_row(wb_read_row),
+    .op_ready(op_ready),
     .wb_read_grant(wb_read_grant),
     .word_read_data(word_read_data),
     .wq_push_valid(wq_push_valid),
@@ -530,6 +534,7 @@
     .op_write_grant(op_write_grant),
     .wb_read_valid(wb_read_valid),
     .wb_read_row(wb_read_row),
+    .op_ready(op_ready),
     .wb_read_grant(wb_read_grant),
     .word_read_data(word_read_data)
   );
diff -ruN a/rtl/ibecc_lookup.sv b/rtl/ibecc_lookup.sv
--- a/rtl/ibecc_lookup.sv	2026-12-21 04:32:17.311754857 +0000
+++ b/rtl/ibecc_lookup.sv	2026-12-21 06:01:56.956631680 +0000
@@ -76,6 +76,9 @@
   localparam logic [1:0] SOURCE_READY = 2'd2;
   localparam logic [1:0] SOURCE_WALK = 2'd3;
 
+  // write lookups in a row after which a waiting read or old-line read gets the next decision
+  localparam logic [1:0] WRITE_RUN_LIMIT = 2'd3;
+
   // arbitration
   logic [1:0] last_source_q;
   logic [3:0] inflight;
@@ -83,6 +86,11 @@
   logic select_fire;
   logic [1:0] select_source;
   logic select_any;
+  logic [1:0] write_run_q;
+  logic read_turn_q;
+  logic run_full;
+  logic writes_out;
+  logic ready_open;
 
   // select stage: request chosen, check-line address not yet formed
   logic select_valid_q;
@@ -168,20 +176,25 @@
   assign inflight = 4'(select_valid_q) + 4'(tagread_valid_q) + 4'(compare_valid_q) + 4'(decide_valid_q);
   assign room = 5'(queue_count) + 5'(inflight) < 5'(SCHED_DEPTH);
 
+  // After three write lookups in a row the writes sit out a decision in which a read or an old-line read waits.
+  assign run_full = write_run_q == WRITE_RUN_LIMIT;
+  assign writes_out = run_full & (read_valid | old_valid);
+  assign ready_open = ready_valid & ~writes_out;
+
   // Walker first, then writes when the buffer is more than half full, otherwise round robin.
   always_comb begin
     select_any = 1'b1;
     select_source = SOURCE_READ;
     if (walk_valid) begin
       select_source = SOURCE_WALK;
-    end else if (write_priority & ready_valid) begin
+    end else if (write_priority & ready_open) begin
       select_source = SOURCE_READY;
     end else begin
       case (last_source_q)
         SOURCE_READ: begin
           if (old_valid) begin
             select_source = SOURCE_OLD;
-          end else if (ready_valid) begin
+          end else if (ready_open) begin
             select_source = SOURCE_READY;
           end else if (read_valid) begin
             select_source = SOURCE_READ;
@@ -190,7 +203,7 @@
           end
         end
         SOURCE_OLD: begin
-          if (ready_valid) begin
+          if (ready_open) begin
             select_source = SOURCE_READY;
           end else if (read_valid) begin
             select_source = SOURCE_READ;
@@ -205,7 +218,7 @@
             select_source = SOURCE_READ;
           end else if (old_valid) begin
             select_source = SOURCE_OLD;
-          end else if (ready_valid) begin
+          end else if (ready_open) begin
             select_source = SOURCE_READY;
           end else begin
             select_any = 1'b0;
@@ -233,6 +246,28 @@
       select_valid_q <= select_fire;
       if (select_fire & (select_source != SOURCE_WALK)) begin
         last_source_q <= select_source;
+      end else if (select_valid_q & (select_source_q == SOURCE_READY) & write_run_q[1]) begin
+        // A write lookup that leaves the count full restarts the rotation after the turn, so the decisions that
+        // the writes sit out alternate between the read and the old-line read.
+        last_source_q <= {1'b0, read_turn_q};
+      end
+    end
+  end
+
+  // Count the write lookups in a row, one cycle after each decision, and note who took the last decision that the
+  // writes sat out. The next decision comes two cycles after the last at the earliest, so it sees the new count.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      write_run_q <= '0;
+      read_turn_q <= 1'b0;
+    end else if (select_valid_q & (select_source_q != SOURCE_WALK)) begin
+      if (select_source_q != SOURCE_READY) begin
+        write_run_q <= '0;
+      end else if (write_run_q != WRITE_RUN_LIMIT) begin
+        write_run_q <= write_run_q + 2'd1;
+      end
+      if (run_full & (select_source_q != SOURCE_READY)) begin
+        read_turn_q <= select_source_q[0];
       end
     end
   end
diff -ruN a/rtl/ibecc_rd_align.sv b/rtl/ibecc_rd_align.sv
--- a/rtl/ibecc_rd_align.sv	2026-12-21 04:32:17.312016316 +0000
+++ b/rtl/ibecc_rd_align.sv	2026-12-21 06:01:56.956592316 +0000
@@ -21,6 +21,7 @@
 
   // tracker head
   input  logic trk_valid,
+  input  logic trk_held,
   input  logic trk_fill,
   input  logic [27:0] trk_line_addr,
   input  logic [5:0] trk_set,
@@ -188,8 +189,9 @@
   // Use the captured check word, or the one arriving from the cache this cycle.
   assign head_check = queue_have[queue_head] ? queue_check[queue_head] : cw_rd_data;
 
-  // Discard data that has no record: everything before drained, and stray beats after it.
-  assign discard = ~drained | (queue_empty & ~trk_valid);
+  // Discard data that has no record: everything before drained, and stray beats after it. A READ held for a
+  // check-word write keeps its data in the FIFOs until it is fetched.
+  assign discard = ~drained | (queue_empty & ~trk_valid & ~trk_held);
 
   always_comb begin
     if (take) begin
diff -ruN a/rtl/ibecc_return.sv b/rtl/ibecc_return.sv
--- a/rtl/ibecc_return.sv	2026-12-21 04:32:17.312258029 +0000
+++ b/rtl/ibecc_return.sv	2026-12-21 06:01:56.956771742 +0000
@@ -19,6 +19,7 @@
 
   // tracker head
   input  logic trk_valid,
+  input  logic trk_held,
   input  logic trk_fill,
   input  logic [27:0] trk_line_addr,
   input  logic [5:0] trk_set,
@@ -120,6 +121,7 @@
     .seq_b_idle(seq_b_idle),
     .drained(drained),
     .trk_valid(trk_valid),
+    .trk_held(trk_held),
     .trk_fill(trk_fill),
     .trk_line_addr(trk_line_addr),
     .trk_set(trk_set),
diff -ruN a/rtl/ibecc_tracker.sv b/rtl/ibecc_tracker.sv
--- a/rtl/ibecc_tracker.sv	2026-12-21 04:32:17.312810273 +0000
+++ b/rtl/ibecc_tracker.sv	2026-12-21 06:01:56.956926091 +0000
@@ -20,6 +20,7 @@
   output logic room,
   // head to the return side
   output logic trk_valid,
+  output logic trk_held,
   output logic trk_fill,
   output logic [27:0] trk_line_addr,
   output logic [5:0] trk_set,
@@ -151,6 +152,7 @@
   assign head_hold = ~head_fill & (|(wait_q[head_q] & op_valid));
 
   assign trk_valid = valid_q[head_q] & ~head_hold;
+  assign trk_held = valid_q[head_q] & head_hold;
   assign trk_fill = head_fill;
   assign trk_line_addr = head_line;
   assign trk_set = head_set;
diff -ruN a/tests/unit/issue/tb_issue.sv b/tests/unit/issue/tb_issue.sv
--- a/tests/unit/issue/tb_issue.sv	2026-12-21 04:32:17.315454475 +0000
+++ b/tests/unit/issue/tb_issue.sv	2026-12-21 06:01:56.959831422 +0000
@@ -146,6 +146,7 @@
     .wq_a_free(wq_a_free),
     .wq_b_free(wq_b_free),
     .trk_valid(trk_valid),
+    .trk_held(),
     .trk_fill(trk_fill),
     .trk_line_addr(trk_line_addr),
     .trk_set(trk_set),
diff -ruN a/tests/unit/return/tb_return.sv b/tests/unit/return/tb_return.sv
--- a/tests/unit/return/tb_return.sv	2026-12-21 04:32:17.315639311 +0000
+++ b/tests/unit/return/tb_return.sv	2026-12-21 06:01:56.960720487 +0000
@@ -157,6 +157,7 @@
     .seq_b_idle(seq_b_idle),
     .drained(drained),
     .trk_valid(trk_valid),
+    .trk_held(1'b0),
     .trk_fill(head.fill),
     .trk_line_addr(head.addr),
     .trk_set(head.set),
