diff -ru a/rtl/ibecc_regs.sv b/rtl/ibecc_regs.sv
--- a/rtl/ibecc_regs.sv
+++ b/rtl/ibecc_regs.sv
@@ -73,6 +73,7 @@
   logic [1:0] irq_status_q;
   logic [1:0] irq_clear;
   logic [1:0] irq_enable_q;
+  logic seq_busy_q;
 
   // decode the address
   assign hit_ctrl = bank_addr == REG_CTRL;
@@ -92,12 +93,20 @@
                || hit_cnt_corrected || hit_cnt_uncorr || hit_err_addr || hit_err_info || hit_irq_status
                || hit_irq_enable || hit_id;
 
-  // Refuse writes that would be ignored. A CTRL write may not clear CTRL.enable during a flush or in the write that
-  // starts one, because the write clocks stop with it and the write-backs would be lost.
+  // Sample the sequencers' idle inputs a cycle ahead of the refusal. They arrive late in the cycle, and the refusal
+  // reaches every register's load enable. A sequencer reports busy from the edge that accepts a command, and
+  // flush_busy falls one edge after the last acceptance, so the sample still covers the end of a flush.
+  always_ff @(posedge clk) begin
+    seq_busy_q <= !seq_a_idle || !seq_b_idle;
+  end
+
+  // Refuse writes that would be ignored. A CTRL write may not clear CTRL.enable during a flush, in the write that
+  // starts one, or while a sequencer still has write data to take, because the write clocks stop with it and that
+  // data would be lost.
   assign write_lat_legal = bank_wdata[3:0] >= 4'(WRITE_LAT_MIN) && bank_wdata[3:0] <= 4'(WRITE_LAT_MAX);
   assign write_refused = (cfg_enable && (hit_chk_base || hit_write_lat))
                       || (hit_write_lat && !write_lat_legal)
-                      || (cfg_enable && hit_ctrl && !bank_wdata[0] && (flush_busy || bank_wdata[1]))
+                      || (cfg_enable && hit_ctrl && !bank_wdata[0] && (flush_busy || bank_wdata[1] || seq_busy_q))
                       || hit_status || hit_err_addr || hit_id || bank_stale;
   assign access_error = !mapped || (bank_write && write_refused);
   assign write_access = bank_req && bank_write && mapped && !write_refused;
