--- a/rtl/sw/frame_timing.sv
+++ b/rtl/sw/frame_timing.sv
@@ -68,8 +68,14 @@
   logic [11:0]         next_line;
   logic                next_is_frame;
 
-  logic [4:0][3:0]     zone_pipe;
-  logic [4:0][3:0]     rows_pipe;
+  logic [3:0]          zone_upcoming;
+  logic [3:0]          rows_step;
+  logic [7:0]          gain_read;
+  logic [7:0]          gain_first;
+  logic [7:0]          decay_first;
+  logic [7:0]          decay_line;
+  logic [4:0][7:0]     gain_pipe;
+  logic [3:0][7:0]     decay_pipe;
   logic [4:0]          slot_pipe;
 
   // stage 0 events
@@ -203,11 +209,37 @@
     end
   end
 
+  // The zone gain and decay value are taken from the active set while the
+  // pixel is in stage 0 and travel with it, so that a frame start right
+  // behind a line cannot give that line's last pixels the new frame's values.
+  // The zone gain is read at the zone that stage 1 will hold, formed from
+  // registers alone, and at zone 0, and stage 2 picks one with the registered
+  // line start, so no path runs from a marker port through a table select.
+  // The decay value of a line is read at its start and held from stage 2 on.
+  // The value of a cycle without a valid pixel is never used.
+  assign zone_upcoming = (stage1_inside & (zone_column == ZONE_LAST)) ? zone + 4'd1 : zone;
+  assign rows_step = slot_rows[4] ? slot_rows[3:0] : slot_rows[3:0] + 4'd1;
+
+  always_ff @(posedge clk) begin
+    gain_read <= zone_gain[8*zone_upcoming +: 8];
+    gain_first <= zone_gain[7:0];
+  end
+
+  always_ff @(posedge clk) begin
+    decay_first <= in_slot ? decay[7:0] : decay[8*rows_step +: 8];
+  end
+
+  always_ff @(posedge clk) begin
+    if (stage1_first) begin
+      decay_line <= decay_first;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    zone_pipe <= {zone_pipe[3:0], zone};
-    rows_pipe <= {rows_pipe[3:0], slot_rows[3:0]};
-    t_zone_gain <= zone_gain[8*zone_pipe[4] +: 8];
-    t_decay <= decay[8*rows_pipe[4] +: 8];
+    gain_pipe <= {gain_pipe[3:0], stage1_first ? gain_first : gain_read};
+    decay_pipe <= {decay_pipe[2:0], decay_line};
+    t_zone_gain <= gain_pipe[4];
+    t_decay <= decay_pipe[3];
   end
 
 endmodule
