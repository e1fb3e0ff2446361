--- a/tb/umon_model.sv
+++ b/tb/umon_model.sv
@@ -20,6 +20,7 @@
   localparam logic [31:0] INTERVAL_DEFAULT = 32'h0001_0000;
   localparam logic [31:0] INTERVAL_MINIMUM = 32'd4096;
   localparam logic [31:0] CLASS_EN_DEFAULT = 32'h0000_FFFF;
+  localparam logic [3:0]  REVISION         = 4'd1;
 
   localparam logic [11:0] ADDR_CTRL      = 12'h000;
   localparam logic [11:0] ADDR_INTERVAL  = 12'h004;
@@ -254,6 +255,7 @@
     logic [15:0] class_enable;
     bit          mask_hold;
     bit          hold_copy;
+    bit          mask_ignored;
 
     // Memory test results
     logic [15:0] tag_fail;
@@ -315,6 +317,7 @@
       class_enable = CLASS_EN_DEFAULT[15:0];
       mask_hold    = 1'b0;
       hold_copy    = 1'b0;
+      mask_ignored = 1'b0;
     endfunction
 
     function void memory_test(logic [15:0] failed_tags, logic [3:0] failed_banks);
@@ -645,11 +648,17 @@
           if (mask_hold) begin
             masks[info.class_index] = written_mask(masks[info.class_index], data, strobe);
           end
+          else begin
+            mask_ignored = 1'b1;
+          end
         end
         ADDRESS_CTRL: begin
           if (strobe[0]) begin
             mask_hold = data[1];
             hold_copy = data[1];
+            if (data[2]) begin
+              mask_ignored = 1'b0;
+            end
           end
           return strobe[0] && data[0];
         end
@@ -682,7 +691,7 @@
         ADDRESS_CTRL:      data = {30'd0, mask_hold, 1'b0};
         ADDRESS_INTERVAL:  data = interval;
         ADDRESS_CLASS_EN:  data = {16'h0000, class_enable};
-        ADDRESS_STATUS:    data = {16'(seq), 12'h000, 3'b000, 1'(region)};
+        ADDRESS_STATUS:    data = {16'(seq), REVISION, 7'h00, mask_ignored, 3'b000, 1'(region)};
         ADDRESS_BIST_STAT: data = bist_status(1'b0);
         ADDRESS_MASK:      data = {16'h0000, masks[info.class_index]};
         ADDRESS_COUNT:     data = expected_count(info.region, info.class_index, info.position);
