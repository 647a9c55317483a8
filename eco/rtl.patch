--- a/rtl/sw/frame_timing.sv
+++ b/rtl/sw/frame_timing.sv
@@ -68,8 +68,12 @@
   logic [11:0]         next_line;
   logic                next_is_frame;
 
-  logic [4:0][3:0]     zone_pipe;
-  logic [4:0][3:0]     rows_pipe;
+  logic [3:0]          zone_next;
+  logic [3:0]          rows_next;
+  logic [7:0]          gain_stage1;
+  logic [7:0]          decay_stage1;
+  logic [4:0][7:0]     gain_pipe;
+  logic [4:0][7:0]     decay_pipe;
   logic [4:0]          slot_pipe;
 
   // stage 0 events
@@ -155,6 +159,27 @@
     end
   end
 
+  // zone and rows since the slot that the pixel in stage 0 takes in stage 1
+  always_comb begin
+    zone_next = zone;
+    if (line_start) begin
+      zone_next = '0;
+    end else if (in_valid & stage1_inside & (zone_column == ZONE_LAST)) begin
+      zone_next = zone + 4'd1;
+    end
+  end
+
+  always_comb begin
+    rows_next = slot_rows[3:0];
+    if (line_start) begin
+      if (in_slot) begin
+        rows_next = '0;
+      end else if (!slot_rows[4]) begin
+        rows_next = slot_rows[3:0] + 4'd1;
+      end
+    end
+  end
+
   // rows of the next line, or of line 0
   assign next_line = 12'(line_count) + 12'd1;
   assign next_is_frame = next_line >= 12'(frame_lines);
@@ -203,11 +228,16 @@
     end
   end
 
+  // The zone gain and decay value are taken from the active set while the
+  // pixel is in stage 0 and travel with it, so that a frame start right
+  // behind a line cannot give that line's last pixels the new frame's values.
   always_ff @(posedge clk) begin
-    zone_pipe <= {zone_pipe[3:0], zone};
-    rows_pipe <= {rows_pipe[3:0], slot_rows[3:0]};
-    t_zone_gain <= zone_gain[8*zone_pipe[4] +: 8];
-    t_decay <= decay[8*rows_pipe[4] +: 8];
+    gain_stage1 <= zone_gain[8*zone_next +: 8];
+    decay_stage1 <= decay[8*rows_next +: 8];
+    gain_pipe <= {gain_pipe[3:0], gain_stage1};
+    decay_pipe <= {decay_pipe[3:0], decay_stage1};
+    t_zone_gain <= gain_pipe[4];
+    t_decay <= decay_pipe[4];
   end
 
 endmodule
