diff -ru a/rtl/sw/frame_timing.sv b/rtl/sw/frame_timing.sv
--- a/rtl/sw/frame_timing.sv
+++ b/rtl/sw/frame_timing.sv
@@ -128,8 +128,12 @@
         end else if (line_count != '1) begin
           line_count <= line_count + 11'd1;
         end
+        // the blanking lines never pass the block, so a frame start
+        // without a slot marker ends the count until the next slot
         if (in_slot) begin
           slot_rows <= slot_valid ? 5'd0 : 5'd16;
+        end else if (in_frame) begin
+          slot_rows <= 5'd16;
         end else if (!slot_rows[4]) begin
           slot_rows <= slot_rows + 5'd1;
         end
diff -ru a/rtl/top/reg_ring.sv b/rtl/top/reg_ring.sv
--- a/rtl/top/reg_ring.sv
+++ b/rtl/top/reg_ring.sv
@@ -32,7 +32,9 @@
   output logic [127:0] snapshot_decay
 );
 
-  localparam logic [15:0] ID = 16'hdc00 + 16'(LANES);
+  // metal revision in bits 7 to 4, stepped by every metal-only change
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [15:0] ID = 16'hdc00 + {8'd0, REVISION, 4'd0} + 16'(LANES);
 
   logic        synced;
   logic [2:0]  count;
