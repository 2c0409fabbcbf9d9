diff -ruN a/rtl/ibecc_regs.sv b/rtl/ibecc_regs.sv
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
diff -ruN a/tests/ctrl/run.sh b/tests/ctrl/run.sh
--- a/tests/ctrl/run.sh
+++ b/tests/ctrl/run.sh
@@ -100,9 +100,10 @@
   # a front end that keeps its request through cfg_rst_n
   expect_failure request_kept ibecc_cfg_port.sv '0,/cross_req_q <= 1.b0;/s//cross_req_q <= cross_req_q;/' \
     register_ack_once cfg || failed=1
-  # CTRL.enable cleared by a CTRL write in a flush, as release 1.2 did
+  # CTRL.enable cleared by a CTRL write in a flush, as release 1.2 did, with any terms that later releases add to
+  # the refusal removed as well
   expect_failure enable_cleared ibecc_regs.sv \
-    's/|| (cfg_enable \&\& hit_ctrl \&\& !bank_wdata\[0\] \&\& (flush_busy || bank_wdata\[1\]))//' \
+    's/|| (cfg_enable \&\& hit_ctrl \&\& !bank_wdata\[0\] \&\& (flush_busy || bank_wdata\[1\][^)]*))//' \
     ctrl_enable_in_flush enable || failed=1
   # a lane-ready flag that waits for read data
   expect_failure lane_ready_late ibecc_rd_channel.sv 's/lane_ready_q <= 1.b1;/lane_ready_q <= capture_valid_q;/' \
diff -ruN a/tests/unit/phy/tb_regs.sv b/tests/unit/phy/tb_regs.sv
--- a/tests/unit/phy/tb_regs.sv
+++ b/tests/unit/phy/tb_regs.sv
@@ -340,6 +340,19 @@
     end
     flush_busy = 1'b0;
 
+    // CTRL.enable kept while either sequencer was busy a cycle earlier
+    seq_a_idle = 1'b0;
+    seq_b_idle = 1'b1;
+    expect_write(REG_CTRL, 32'h0, 1'b1);
+    seq_a_idle = 1'b1;
+    seq_b_idle = 1'b0;
+    expect_write(REG_CTRL, 32'h0, 1'b1);
+    expect_read(REG_CTRL, 32'h1, 1'b0);
+    if (cfg_enable !== 1'b1) begin
+      fail("CTRL.enable cleared while a sequencer was busy");
+    end
+    seq_b_idle = 1'b1;
+
     // disable, then flush with CTRL.enable at 0
     expect_write(REG_CTRL, 32'h0, 1'b0);
     expect_write(REG_CTRL, 32'h2, 1'b0);
@@ -348,7 +361,7 @@
     if (flush_pulses != 3 || cfg_enable !== 1'b0) begin
       fail($sformatf("enable %b, %0d flush pulses", cfg_enable, flush_pulses));
     end
-    $display("  CTRL enable and flush pulse; CHK_BASE and WRITE_LAT refused while enabled; CTRL.enable not cleared in a flush");
+    $display("  CTRL enable and flush pulse; CHK_BASE and WRITE_LAT refused while enabled; CTRL.enable not cleared in a flush or while a sequencer was busy");
 
     // read-only registers
     expect_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
@@ -672,7 +685,11 @@
       expect_read(REG_ID, ID_VALUE, 1'b0);
       expect_read(REG_PIN_FAIL_A, 32'h1234, 1'b0);
     end
+    seq_a_idle = 1'b1;
+    seq_b_idle = 1'b1;
     expect_write(REG_CTRL, 32'h0, 1'b0);
+    seq_a_idle = 1'b0;
+    seq_b_idle = 1'b0;
     $display("  24 handshakes abandoned by cfg_rst_n, each next access answered correctly");
   endtask
 
