diff -u a/rtl/umon_regs.sv b/rtl/umon_regs.sv
--- a/rtl/umon_regs.sv	2026-12-22 01:43:35.355227786 +0000
+++ b/rtl/umon_regs.sv	2026-12-22 01:43:35.473546757 +0000
@@ -83,6 +83,7 @@
   logic        perform;
   logic [31:0] interval_merged;
   logic [15:0] enable_merged;
+  logic        mask_ign;
 
   // Address and data are held while their ready is low.
   assign perform = ~awready_q & ~wready_q & ~written;
@@ -148,6 +149,7 @@
       class_enable   <= 16'hFFFF;
       bist_request   <= 1'b0;
       mask_hold      <= 1'b0;
+      mask_ign       <= 1'b0;
     end else begin
       if (perform & (write_word == 10'h001)) begin
         interval_limit <= interval_stored - 32'd1;
@@ -159,6 +161,13 @@
         mask_hold <= write_data[1];
       end
 
+      // A MASK write with the hold clear is dropped whatever its strobes.
+      if (perform & (write_word[9:4] == 6'h04) & ~mask_hold) begin
+        mask_ign <= 1'b1;
+      end else if (perform & (write_word == 10'h000) & write_strb[0] & write_data[2]) begin
+        mask_ign <= 1'b0;
+      end
+
       // The request is a level until the core shows the test as busy.
       if (bist_busy) begin
         bist_request <= 1'b0;
@@ -278,7 +287,7 @@
       10'h000: register_data = {30'h0, mask_hold, 1'b0};
       10'h001: register_data = interval;
       10'h002: register_data = {16'h0, class_enable};
-      10'h003: register_data = {seq, 12'h0, alloc_busy, bist_busy | bist_request, init_busy, region};
+      10'h003: register_data = {seq, 4'h1, 7'h0, mask_ign, alloc_busy, bist_busy | bist_request, init_busy, region};
       10'h004: register_data = {9'h0, bist_ever_done & ~(|tag_fail) & ~(|cnt_fail),
                                 bist_busy | bist_request, bist_ever_done, cnt_fail, tag_fail};
       default: register_data = '0;
