diff -ru a/model/dmc_model_pkg.sv b/model/dmc_model_pkg.sv
--- a/model/dmc_model_pkg.sv
+++ b/model/dmc_model_pkg.sv
@@ -43,7 +43,9 @@
   localparam bit [7:0] REG_ZONE_GAIN = 8'h20;
   localparam bit [7:0] REG_DECAY = 8'h30;
   localparam bit [6:0] RING_NODE = 7'h01;
-  localparam bit [15:0] ID_VALUE = 16'hDC00 + LANES;
+  // metal revision in bits 7 to 4, stepped by every metal-only change
+  localparam bit [3:0] REVISION = 4'd1;
+  localparam bit [15:0] ID_VALUE = 16'hDC00 + 16 * REVISION + LANES;
 
   localparam int ST_DOMAIN_ON = 0;
   localparam int ST_CORRECTED = 1;
@@ -793,6 +795,10 @@
               preslot = previous;
               rows_since_slot = 0;
             end
+        end else if (frame) begin
+          // the blanking lines never pass the block, so a frame start
+          // without a slot ends the count, whether its line is ready or not
+          rows_since_slot = SLOT_ROWS;
         end else if (rows_since_slot < SLOT_ROWS) rows_since_slot++;
         current = new;
       end else begin
