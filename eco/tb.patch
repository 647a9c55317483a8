--- a/tb/dmc_tb.sv
+++ b/tb/dmc_tb.sv
@@ -452,26 +452,14 @@
     say("pwr_sw_good dropped");
   endtask
 
-  // input rules of the frame timing, checked on the stimulus while the
-  // domain is on. A run that breaks one on purpose waives it for that case.
-  localparam int SLOT_FRAME_GAP = 6;
-
-  int rule_idle = NEVER;
-  int rule_rows = SLOT_ROWS;
-  int rule_line_rows = SLOT_ROWS;
+  // input rule of the frame timing, checked on the stimulus while the domain
+  // is on. A run that breaks it on purpose waives it for that case.
   int rule_lines = 0;
   int rule_frame_lines = 0;
   bit commit_waiting = 0;
   bit commit_armed = 0;
   bit commit_covered = 0;
-  bit waive_slot_gap = 0;
   bit waive_short_frames = 0;
-  int slot_gap_breaks = 0;
-  int late_first = NEVER;
-  int late_last = NEVER;
-  int late_rows = 0;
-  config_t late_set = '0;
-  int late_cycles_new = 0;
   int short_frame_breaks = 0;
 
   function automatic void check_input_rules();
@@ -480,14 +468,6 @@
     int copy_last;
     if (next_valid && next_line) begin
       if (next_frame) begin
-        if (domain && rule_line_rows < SLOT_ROWS && rule_idle < SLOT_FRAME_GAP) begin
-          slot_gap_breaks++;
-          late_last = pix_edge - rule_idle - 1;
-          late_first = late_last - SLOT_FRAME_GAP;
-          late_rows = rule_line_rows;
-          if (!waive_slot_gap)
-            fail($sformatf("stimulus: frame start %0d idle cycles after a line with r = %0d", rule_idle, rule_line_rows));
-        end
         if (domain && commit_waiting && commit_covered && rule_lines < models.histories[0].frame_lines) begin
           short_frame_breaks++;
           if (!waive_short_frames)
@@ -506,12 +486,7 @@
         commit_armed = 0;
       end
       rule_lines++;
-      if (next_slot) rule_rows = 0;
-      else if (rule_rows < SLOT_ROWS) rule_rows++;
-      rule_line_rows = rule_rows;
     end
-    if (next_valid) rule_idle = 0;
-    else if (rule_idle < NEVER) rule_idle++;
     if (!domain) begin
       commit_waiting = 0;
       commit_armed = 0;
@@ -874,30 +849,10 @@
   bit checking = 0;
   int last_pixel_edge = 0;
 
-  // The last pixels of a line that a frame start follows within 6 idle cycles
-  // are slot-corrected with the new frame's zone gains and decay values. The
-  // old set of that case has no zone gain, so the model's output is a_c.
-  function automatic bit late_pixels_fit(int source, bit [DATA_BITS-1:0] data);
-    dmc_model history = models.histories[0];
-    bit [DATA_BITS-1:0] expected = history.prediction[source % 16];
-    if (data == expected) return 1;
-    for (int lane = 0; lane < LANES; lane++) begin
-      int x = history.predicted_x[source % 16] + lane;
-      int color [3];
-      int delta;
-      if (x < 0 || x >= LINE_PIXELS || history.preslot == null) continue;
-      color[0] = int'(expected[PIXEL_BITS*lane + 20 +: 10]);
-      color[1] = int'(expected[PIXEL_BITS*lane + 10 +: 10]);
-      color[2] = int'(expected[PIXEL_BITS*lane +: 10]);
-      delta = slot_delta(int'(history.preslot.level[x]), gray_level(color[0], color[1], color[2]),
-                         int'(late_set.zone_gain[x / ZONE_PIXELS]), int'(late_set.decay[late_rows]));
-      expected[PIXEL_BITS*lane +: PIXEL_BITS] = {10'(clamp(color[0] + delta, 0, 1023)), 10'(clamp(color[1] + delta, 0, 1023)),
-                                                 10'(clamp(color[2] + delta, 0, 1023))};
-    end
-    if (data != expected) return 0;
-    late_cycles_new++;
-    return 1;
-  endfunction
+  // input cycles of a line whose checked output cycles are counted
+  int watched_first = NEVER;
+  int watched_last = NEVER;
+  int watched_checked = 0;
 
   int out_line_first = -1;
   int out_line_last = 0;
@@ -1105,9 +1060,6 @@
           end
           if (id == fault_skip && source < fault_input_before) begin
             // mixed cycle of a late supply fault
-          end else if (source >= late_first && source <= late_last) begin
-            if (!late_pixels_fit(source, pix_o_data))
-              fail($sformatf("output %h of input cycle %0d fits neither the old nor the new slot set", pix_o_data, source));
           end else if (id >= fault_out_from && source < fault_input_before) begin
             checked_bypass_cycles++;
             if (pix_o_data !== input_data[slot])
@@ -1138,7 +1090,7 @@
                     $display("  history %0d lane %0d: %s", k, lane, models.histories[k].explain(models.histories[k].predicted_x[source % 16] + lane,
                              input_data[slot][PIXEL_BITS*lane +: PIXEL_BITS]));
               fail($sformatf("pixel data of input cycle %0d fits none of %0d histories; first: %s", source, count, where));
-            end
+            end else if (source >= watched_first && source <= watched_last) watched_checked++;
           end
         end
       end
@@ -2208,6 +2160,126 @@
     expect_lines(prior, 48, "frame with the slot after the cut line");
   endtask
 
+  // zone gains and decay values that all differ from the previous ones
+  function automatic config_t next_slot_set(config_t previous);
+    config_t set = previous;
+    for (int k = 0; k < 16; k++) begin
+      bit [7:0] gain = 8'(random.between(32, 254));
+      bit [7:0] decay = 8'(random.between(32, 254));
+      set.zone_gain[k] = gain == previous.zone_gain[k] ? gain + 8'd1 : gain;
+      set.decay[k] = decay == previous.decay[k] ? decay + 8'd1 : decay;
+    end
+    return set;
+  endfunction
+
+  // 48 lines, short but for line 0, the pre-slot line and line 47, with the
+  // slot rows lines before line 47 (no slot for rows of -1)
+  function automatic int add_slot_frame(int rows, int last_cycles, int first_gap);
+    int id = frames_planned++;
+    for (int number = 0; number < 48; number++) begin
+      int cycles = random.between(8, 16);
+      if (number == 0) cycles = 300;
+      if (rows >= 0 && number == 46 - rows) cycles = LINE_CYCLES;
+      if (number == 47) cycles = last_cycles;
+      void'(add_line(id, number, number == 0, rows >= 0 && number == 47 - rows, cycles, number == 0 ? first_gap : MIN_GAP));
+    end
+    return id;
+  endfunction
+
+  // The last line of each trial frame is a slot row, and the next frame
+  // starts 0 to 7 idle cycles after it with a set committed in the trial
+  // frame. With the domain already on, FRAME_LINES in force must be 48.
+  task automatic run_slot_frame();
+    int rows_list[3] = '{0, 1, 15};
+    int trial_rows[$];
+    int trial_cycles[$];
+    int trial_gap[$];
+    int frames[$];
+    config_t sets[$];
+    int lead;
+    int expected = 0;
+    int prior;
+    int began;
+
+    if (power_state == PW_OFF) begin
+      plane_image image = new_image(0);
+      int good;
+      program_set(random_set(48, 64));
+      commit();
+      load_planes(image, STORE_WORDS, 10, 1);
+      power_up(good);
+      wait_until(corrected_from(good, 64));
+    end
+
+    foreach (rows_list[i])
+      for (int cut = 0; cut < 2; cut++)
+        for (int gap = 0; gap < 8; gap++) begin
+          trial_rows.push_back(rows_list[i]);
+          trial_cycles.push_back(cut ? random.between(12, LINE_CYCLES - 1) : LINE_CYCLES);
+          trial_gap.push_back(gap);
+          expected += trial_cycles[$];
+        end
+    sets.push_back(next_slot_set(work));
+    foreach (trial_rows[t]) sets.push_back(next_slot_set(sets[t]));
+
+    say("frame starts 0 to 7 cycles after a line with r = 0, 1 and 15, with new zone gains and decay values");
+    began = pix_edge;
+    program_set(sets[0]);
+    prior = corrected_lines();
+    lead = add_slot_frame(-1, random.between(8, 16), MIN_GAP);
+    foreach (trial_rows[t]) frames.push_back(add_slot_frame(trial_rows[t], trial_cycles[t], t == 0 ? MIN_GAP : trial_gap[t - 1]));
+    frames.push_back(add_slot_frame(-1, random.between(8, 16), trial_gap[$]));
+
+    fork
+      // each set committed in the frame before the one it is in force for
+      begin
+        wait_line(lead, 1);
+        commit();
+        program_set(sets[1]);
+        foreach (trial_rows[t]) begin
+          wait_line(frames[t], 1);
+          if (driven_frame != frames[t] || driven_line > 8) fail("the ring writes fell behind the frames");
+          commit();
+          if (t + 2 < sets.size()) program_set(sets[t + 2]);
+        end
+      end
+
+      // state of the line before each frame start, then the set after it
+      begin
+        foreach (trial_rows[t]) begin
+          int first;
+          wait_line(frames[t], 47);
+          if (driven_frame != frames[t] || driven_line != 47) fail("line 47 of a trial frame was missed");
+          first = driven_line_edge;
+          watched_first = first;
+          watched_last = first + trial_cycles[t] - 1;
+          wait_until(first + 4);
+          foreach (models.histories[k]) begin
+            dmc_model history = models.histories[k];
+            if (!history.line_ready || history.preslot == null || history.rows_since_slot != trial_rows[t] || history.set != sets[t])
+              fail($sformatf("trial %0d: the line before the frame start is not slot-corrected with r = %0d and its own set: %s",
+                             t, trial_rows[t], history.describe()));
+          end
+          wait_line(frames[t + 1], 0);
+          wait_until(driven_line_edge + 4);
+          foreach (models.histories[k])
+            if (models.histories[k].set != sets[t + 1])
+              fail($sformatf("trial %0d: the new set is not in force after the frame start: %s", t, models.histories[k].describe()));
+        end
+      end
+    join
+
+    wait_plans();
+    pix_cycles(LATENCY + 4);
+    watched_first = NEVER;
+    watched_last = NEVER;
+    say($sformatf("%0d output cycles checked on the lines before the frame starts, %0d expected, %0d trials in %0d pixel cycles",
+                  watched_checked, expected, trial_rows.size(), pix_edge - began));
+    if (watched_checked == 0 || watched_checked < expected)
+      fail($sformatf("%0d output cycles of the lines before the frame starts were checked, expected %0d", watched_checked, expected));
+    expect_lines(prior, 47 * frames.size(), "frames around the frame starts after slot rows");
+  endtask
+
   // cases that break the input rules of the frame timing on purpose, with
   // their documented outcomes, and waits that involve the ring
   task automatic run_review();
@@ -2256,28 +2328,8 @@
     wait_plans();
     expect_lines(prior, 96, "frames of FRAME_LINES lines after the power-up");
 
-    say("frame start 5 cycles after the last pixel of a line inside the 16 rows after a slot");
-    slotted = quiet;
-    for (int k = 0; k < 16; k++) begin
-      slotted.zone_gain[k] = 8'(random.between(64, 255));
-      slotted.decay[k] = 8'(random.between(64, 255));
-    end
-    late_set = slotted;
-    waive_slot_gap = 1;
-    prior = corrected_lines();
-    frame = add_frame(48, MIN_GAP, '{40});
-    wait_line(frame, 5);
-    program_set(slotted);
-    commit();
-    frame = add_frame(48, MIN_GAP, '{-1}, 4);
-    wait_plans();
-    waive_slot_gap = 0;
-    expect_lines(prior, 48 + 40, "frames around the early frame start");
-    say($sformatf("%0d of the last cycles of the line took the new slot set", late_cycles_new));
-    if (slot_gap_breaks != 1) fail($sformatf("%0d frame starts broke the slot rule, expected 1", slot_gap_breaks));
-    if (late_cycles_new == 0) fail("no pixel of the line before the early frame start took the new slot set");
-    late_first = NEVER;
-    late_last = NEVER;
+    run_slot_frame();
+    slotted = work;
 
     say("reload with a new PLANE_RANGE committed before the LOAD");
     frame = add_frame(48, MIN_GAP, '{-1});
@@ -2446,7 +2498,7 @@
   end
 
   function automatic string selected();
-    string names[10] = '{"workload", "bypass", "power", "fault", "config", "reload", "ring", "resets", "markers", "review"};
+    string names[11] = '{"workload", "bypass", "power", "fault", "config", "reload", "ring", "resets", "markers", "review", "slot_frame"};
     foreach (names[k])
       if (contains(test, names[k])) return names[k];
     return "";
@@ -2531,6 +2583,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    @(start_run);
+    if (selected() == "slot_frame") begin
+      run_slot_frame();
+      finish_run();
+    end
+  end
 
   task automatic finish_run();
     close_output_line(pix_edge);
