--- a/tb/dmc_tb.sv
+++ b/tb/dmc_tb.sv
@@ -95,6 +95,7 @@
   int notready_reads = 0;
   int plane_words_taken = 0;
   int first_pixels = 0;
+  int reset_cycles_checked = 0;
 
   bit failed = 0;
   int diagnose = 0;
@@ -144,6 +145,7 @@
     int gap = 0;
     int hole_at = -1;
     int hole = 0;
+    int hole_ring = 0;
     int stray_at = -1;
     int frame_id = 0;
     int number = 0;
@@ -192,8 +194,10 @@
     end
     if (driving != null) begin
       if (drive_gap > 0) drive_gap--;
-      else if (drive_index == driving.hole_at && drive_hole > 0) drive_hole--;
-      else begin
+      // a hole also lasts until ring edge hole_ring
+      else if (drive_index == driving.hole_at && (drive_hole > 0 || ring_edge < driving.hole_ring)) begin
+        if (drive_hole > 0) drive_hole--;
+      end else begin
         next_valid = 1;
         if (drive_index == 0) begin
           next_line = 1;
@@ -226,6 +230,7 @@
     plan.gap = gap;
     plan.hole_at = -1;
     plan.hole = 0;
+    plan.hole_ring = 0;
     plan.stray_at = -1;
     plan.frame_id = frame_id;
     plan.number = number;
@@ -395,9 +400,17 @@
     join_none
   end
 
+  // The transfer between the clocks runs without a break between resets, one
+  // round trip every TRANSFER_RING ring cycles. The rise of pwr_sw_en comes
+  // less than a ring cycle after the ring edge of the round trip that carried
+  // the CTRL write, so that edge gives the phase of every later round trip.
+  localparam int TRANSFER_RING = 6;
+  int transfer_edge = -1;
+
   always @(posedge pwr_sw_en) if (power_checks) begin
     if (pwr_sw_en !== 1'b1) fail("pwr_sw_en is unknown");
     if (!rise_expected) fail("pwr_sw_en rose without a CTRL write that asks for the domain");
+    transfer_edge = ring_edge;
     rise_expected = 0;
     rise_optional = 0;
     power_state = PW_UP;
@@ -452,26 +465,14 @@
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
@@ -480,14 +481,6 @@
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
@@ -506,12 +499,7 @@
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
@@ -577,6 +565,7 @@
 
   config_t work = '0;
   bit domain_request = 0;
+  int ctrl_edge = 0;
   int snapshots_made = 0;
 
   class ring_frame;
@@ -623,6 +612,7 @@
     int last = pix_edge + ring_to_pix(17) + 6;
     case (address)
       REG_CTRL: begin
+        ctrl_edge = ring_edge;
         domain_request = data[0];
         if (data[0]) begin
           if (power_state == PW_OFF && !rise_expected) begin
@@ -679,6 +669,8 @@
     bit [15:0] value = register_value(address);
     bit special = address == REG_STATUS || address == REG_NOTREADY;
     if (node_out.size() != count) fail($sformatf("ring frame of %0d bytes left as %0d bytes", count, node_out.size()));
+    if (node_frame != null && node_frame.bytes != node_bytes)
+      fail($sformatf("ring frame %p went in as %p", node_frame.bytes, node_bytes));
     for (int index = 0; index < count; index++) begin
       bit [7:0] replaced = index == 2 ? value[15:8] : value[7:0];
       ring_bytes_checked++;
@@ -718,13 +710,27 @@
     end
   endfunction
 
+  // Frames from concurrent processes are queued one at a time, in the order
+  // of their tickets. A frame queued while another is on the wire was seen
+  // to be started in the middle of it by one simulator's build of the driver.
+  // A waiting sender wakes on ring_served, not on a level wait: a wait on
+  // the count made every run of that simulator's build three times slower.
+  int ring_tickets = 0;
+  int ring_serving = 0;
+  event ring_served;
+
   task automatic ring_send(ring_frame frame);
-    int limit = ring_edge + 20000;
+    int ticket = ring_tickets++;
+    int limit;
+    while (ring_serving != ticket) @(ring_served);
+    limit = ring_edge + 20000;
     ring_queue.push_back(frame);
     while (!frame.done) begin
       @(posedge clk_ring);
       if (ring_edge > limit) fail("a ring frame was never sent");
     end
+    ring_serving++;
+    ->ring_served;
   endtask
 
   task automatic ring_bytes(bit [7:0] bytes[$], output ring_frame frame);
@@ -812,6 +818,7 @@
   event pix_reset_event;
 
   always @(negedge rst_pix_n) if (power_checks) begin
+    transfer_edge = -1;
     // pixels in flight are lost
     for (int slot = 0; slot < 16; slot++) input_taken[slot] = 0;
     post(EV_POWER_OFF, -1, -1, 0);
@@ -835,6 +842,7 @@
   end
 
   always @(negedge rst_ring_n) if (power_checks) begin
+    transfer_edge = -1;
     post(EV_RING_RESET, pix_edge, pix_edge, 0);
     commit_waiting = 0;
     commit_armed = 0;
@@ -874,30 +882,10 @@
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
@@ -1067,6 +1055,7 @@
     if (checking) begin
       checked_cycles++;
       if (rst_pix_n !== 1'b1) begin
+        reset_cycles_checked++;
         if ({pix_o_valid, pix_o_line, pix_o_frame, pix_o_slot} !== 4'b0 || pix_o_data !== '0)
           fail("pix_o is not low during rst_pix_n");
         if (plane_ready !== 1'b0) fail("plane_ready is not low during rst_pix_n");
@@ -1105,9 +1094,6 @@
           end
           if (id == fault_skip && source < fault_input_before) begin
             // mixed cycle of a late supply fault
-          end else if (source >= late_first && source <= late_last) begin
-            if (!late_pixels_fit(source, pix_o_data))
-              fail($sformatf("output %h of input cycle %0d fits neither the old nor the new slot set", pix_o_data, source));
           end else if (id >= fault_out_from && source < fault_input_before) begin
             checked_bypass_cycles++;
             if (pix_o_data !== input_data[slot])
@@ -1138,7 +1124,7 @@
                     $display("  history %0d lane %0d: %s", k, lane, models.histories[k].explain(models.histories[k].predicted_x[source % 16] + lane,
                              input_data[slot][PIXEL_BITS*lane +: PIXEL_BITS]));
               fail($sformatf("pixel data of input cycle %0d fits none of %0d histories; first: %s", source, count, where));
-            end
+            end else if (source >= watched_first && source <= watched_last) watched_checked++;
           end
         end
       end
@@ -2208,6 +2194,401 @@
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
+  // slot rows lines before line 47 (no slot for rows of -1). A first slot
+  // marks line 0 as well and makes line 1 full.
+  function automatic int add_slot_frame(int rows, int last_cycles, int first_gap, bit first_slot = 0);
+    int id = frames_planned++;
+    for (int number = 0; number < 48; number++) begin
+      int cycles = random.between(8, 16);
+      bit slot = (rows >= 0 && number == 47 - rows) || (first_slot && number == 0);
+      if (number == 0) cycles = 300;
+      if (first_slot && number == 1) cycles = LINE_CYCLES;
+      if (rows >= 0 && number == 46 - rows) cycles = LINE_CYCLES;
+      if (number == 47) cycles = last_cycles;
+      void'(add_line(id, number, number == 0, slot, cycles, number == 0 ? first_gap : MIN_GAP));
+    end
+    return id;
+  endfunction
+
+  function automatic void expect_slot_line(string what, int rows, config_t set);
+    foreach (models.histories[k]) begin
+      dmc_model history = models.histories[k];
+      if (!history.line_ready || history.preslot == null || history.rows_since_slot != rows || history.set != set)
+        fail($sformatf("%s is not slot-corrected with r = %0d and its own set: %s", what, rows, history.describe()));
+    end
+  endfunction
+
+  // A request that is in before a complete last line ends drops pwr_sw_en
+  // 14 cycles after the edge that took the last pixel, as DRAIN_IDLE_CYCLES
+  // counts from the idle end. A request that comes later adds its delay.
+  localparam int DRAIN_LINE_CYCLES = 14;
+  localparam int OFF_GAP = 5;
+  localparam int RESET_GAP = 6;
+
+  // The last line of each trial frame is a slot row, and the next frame
+  // starts 0 to 7 idle cycles after it with a set committed in the trial
+  // frame. With the domain already on, FRAME_LINES in force must be 48. The
+  // task ends with the domain on again after a pixel reset and a load of its
+  // own.
+  task automatic run_slot_frame();
+    int rows_list[3] = '{0, 1, 15};
+    int first_rows[2] = '{0, 15};
+    int trial_rows[$];
+    int trial_cycles[$];
+    int trial_gap[$];
+    bit trial_slot[$];
+    int frames[$];
+    config_t sets[$];
+    config_t before_set;
+    config_t after_set;
+    plane_image reload = new_image(0);
+    line_plan held;
+    int lead;
+    int expected = 0;
+    int prior;
+    int kept;
+    int began;
+    int frame;
+    int following;
+    int first;
+    int ended;
+    int reset_edge;
+    int checked_before;
+    int good;
+
+    if (power_state == PW_OFF) begin
+      plane_image image = new_image(0);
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
+          trial_slot.push_back(0);
+          expected += trial_cycles[$];
+        end
+    // gapless frame starts with a slot on the new frame's line 0
+    foreach (first_rows[i])
+      for (int cut = 0; cut < 2; cut++) begin
+        trial_rows.push_back(first_rows[i]);
+        trial_cycles.push_back(cut ? random.between(12, LINE_CYCLES - 1) : LINE_CYCLES);
+        trial_gap.push_back(0);
+        trial_slot.push_back(1);
+        expected += trial_cycles[$] + LINE_CYCLES;
+      end
+    sets.push_back(next_slot_set(work));
+    foreach (trial_rows[t]) sets.push_back(next_slot_set(sets[t]));
+
+    say("frame starts 0 to 7 cycles after a line with r = 0, 1 and 15, with new zone gains and decay values, some with a slot on line 0");
+    began = pix_edge;
+    program_set(sets[0]);
+    prior = corrected_lines();
+    lead = add_slot_frame(-1, random.between(8, 16), MIN_GAP);
+    foreach (trial_rows[t])
+      frames.push_back(add_slot_frame(trial_rows[t], trial_cycles[t], t == 0 ? MIN_GAP : trial_gap[t - 1], t > 0 && trial_slot[t - 1]));
+    frames.push_back(add_slot_frame(-1, random.between(8, 16), trial_gap[$], trial_slot[$]));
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
+          wait_line(frames[t], 47);
+          if (driven_frame != frames[t] || driven_line != 47) fail("line 47 of a trial frame was missed");
+          first = driven_line_edge;
+          watched_first = first;
+          watched_last = first + trial_cycles[t] - 1;
+          wait_until(first + 4);
+          expect_slot_line($sformatf("trial %0d: the line before the frame start", t), trial_rows[t], sets[t]);
+          wait_line(frames[t + 1], 0);
+          wait_until(driven_line_edge + 4);
+          foreach (models.histories[k])
+            if (models.histories[k].set != sets[t + 1])
+              fail($sformatf("trial %0d: the new set is not in force after the frame start: %s", t, models.histories[k].describe()));
+
+          // line 0 is not ready, and r runs from it only after a whole line
+          if (trial_slot[t]) begin
+            bit whole = trial_cycles[t] == LINE_CYCLES;
+            foreach (models.histories[k]) begin
+              dmc_model history = models.histories[k];
+              if (history.line_ready || history.rows_since_slot != (whole ? 0 : SLOT_ROWS) || (history.preslot != null) != whole)
+                fail($sformatf("trial %0d: line 0 with the slot is ready or has the wrong r: %s", t, history.describe()));
+            end
+            wait_line(frames[t + 1], 1);
+            if (driven_frame != frames[t + 1] || driven_line != 1) fail("line 1 after a slot on line 0 was missed");
+            watched_first = driven_line_edge;
+            watched_last = driven_line_edge + LINE_CYCLES - 1;
+            wait_until(driven_line_edge + 4);
+            if (whole) expect_slot_line($sformatf("trial %0d: line 1 after the slot", t), 1, sets[t + 1]);
+            else foreach (models.histories[k]) begin
+              dmc_model history = models.histories[k];
+              if (!history.line_ready || history.rows_since_slot != SLOT_ROWS || history.set != sets[t + 1])
+                fail($sformatf("trial %0d: line 1 after a slot behind a cut line is not ready or has r below 16: %s", t, history.describe()));
+            end
+          end
+        end
+      end
+
+      // NOTREADY across each frame start with a slot on line 0
+      begin
+        foreach (trial_rows[t])
+          if (trial_slot[t]) begin
+            int count_before;
+            int count_after;
+            wait_line(frames[t], 2);
+            read_notready(count_before);
+            if (driven_frame != frames[t]) fail("NOTREADY was read after the frame start");
+            // the count is at most 16 ring cycles old when read
+            wait_line(frames[t + 1], 1);
+            pix_cycles(ring_to_pix(24));
+            read_notready(count_after);
+            if (driven_frame != frames[t + 1]) fail("NOTREADY was read after the next frame start");
+            if (count_after != count_before + 1)
+              fail($sformatf("trial %0d: NOTREADY went from %0d to %0d over a frame start with a slot on line 0, expected one more", t, count_before, count_after));
+          end
+      end
+    join
+
+    wait_plans();
+    pix_cycles(LATENCY + 4);
+    watched_first = NEVER;
+    watched_last = NEVER;
+    say($sformatf("%0d output cycles checked on the lines around the frame starts, %0d expected, %0d trials in %0d pixel cycles",
+                  watched_checked, expected, trial_rows.size(), pix_edge - began));
+    if (watched_checked == 0 || watched_checked < expected)
+      fail($sformatf("%0d output cycles of the lines around the frame starts were checked, expected %0d", watched_checked, expected));
+    expect_lines(prior, 47 * frames.size(), "frames around the frame starts after slot rows");
+
+    // The CTRL write is sent half a round trip after a round trip of the
+    // transfer, so the round trip after next carries it. Line 47 holds its
+    // last pixel in a hole until that round trip's ring edge. The step to
+    // DRAIN then comes 3 cycles after the edge that takes the pixel, as the
+    // rise of pwr_sw_en came after its own round trip's edge.
+    say($sformatf("domain request cleared in the %0d idle cycles between a line with r = 2 and a frame start", OFF_GAP));
+    began = pix_edge;
+    if (transfer_edge < 0) fail("no rise of pwr_sw_en since the last reset gives the phase of the transfer");
+    before_set = work;
+    after_set = next_slot_set(work);
+    program_set(after_set);
+    prior = corrected_lines();
+    frame = add_slot_frame(2, LINE_CYCLES, MIN_GAP);
+    held = plans[$];
+    held.hole_at = LINE_CYCLES - 1;
+    held.hole_ring = NEVER;
+    following = add_slot_frame(-1, random.between(8, 16), OFF_GAP);
+    wait_line(frame, 1);
+    commit();
+    wait_line(frame, 47);
+    first = driven_line_edge;
+    watched_first = first;
+    watched_last = NEVER;
+    watched_checked = 0;
+    wait_until(first + 4);
+    expect_slot_line("the line before the request", 2, before_set);
+
+    while (driving != held || drive_index != held.hole_at) @(negedge clk_pix);
+    while (ring_queue.size() > 0 || ring_driving != null || ring_idle_left > 0) @(negedge clk_ring);
+    do @(negedge clk_ring); while ((ring_edge - transfer_edge) % TRANSFER_RING != TRANSFER_RING / 2);
+    held.hole_ring = ring_edge + TRANSFER_RING + TRANSFER_RING / 2;
+    ring_write(REG_CTRL, 16'h0000);
+    if (ctrl_edge <= held.hole_ring - TRANSFER_RING || ctrl_edge >= held.hole_ring)
+      fail($sformatf("the CTRL write took effect at ring edge %0d, outside the round trip of edge %0d", ctrl_edge, held.hole_ring));
+
+    while (driven_frame != following) @(negedge clk_pix);
+    ended = last_pixel_edge;
+    watched_last = ended - 1;
+    wait_until(ended + LATENCY + 2);
+    kept = corrected_lines();
+    if (watched_checked < LINE_CYCLES)
+      fail($sformatf("%0d output cycles of the line before the request were checked, expected %0d", watched_checked, LINE_CYCLES));
+    if (kept - prior < 47) fail($sformatf("%0d corrected lines in the frame before the request, expected at least 47", kept - prior));
+    wait_power(PW_OFF, 20000);
+    say($sformatf("last pixel held %0d cycles and taken at edge %0d, frame start at edge %0d, pwr_sw_en fell at edge %0d",
+                  ended - first - LINE_CYCLES, ended, ended + OFF_GAP + 1, last_fall_edge));
+    if (last_fall_edge - ended <= DRAIN_LINE_CYCLES)
+      fail("the request to go off reached the pixel domain before the last line had ended");
+    if (last_fall_edge - ended >= DRAIN_LINE_CYCLES + OFF_GAP)
+      fail("the request to go off reached the pixel domain after the frame start");
+    wait_plans();
+    pix_cycles(LATENCY + 4);
+    watched_first = NEVER;
+    watched_last = NEVER;
+    if (corrected_lines() != kept) fail("a line of the frame after the request left corrected");
+
+    power_up(good);
+    wait_until(corrected_from(good, int'(work.pwr_delay)));
+    say($sformatf("domain off in the gap and on again in %0d pixel cycles", pix_edge - began));
+
+    // the set committed in the frame is the ring's last snapshot, and the
+    // first corrected frame after the reset must use it
+    say($sformatf("rst_pix_n of 40 cycles asserted in the %0d idle cycles between a line with r = 1 and a frame start", RESET_GAP));
+    began = pix_edge;
+    before_set = work;
+    after_set = next_slot_set(work);
+    program_set(after_set);
+    prior = corrected_lines();
+    frame = add_slot_frame(1, LINE_CYCLES, MIN_GAP);
+    following = add_slot_frame(-1, random.between(8, 16), RESET_GAP);
+    wait_line(frame, 1);
+    commit();
+    wait_line(frame, 47);
+    first = driven_line_edge;
+    watched_first = first;
+    watched_last = first + LINE_CYCLES - 1;
+    watched_checked = 0;
+    wait_until(first + 4);
+    expect_slot_line("the line before rst_pix_n", 1, before_set);
+
+    ended = first + LINE_CYCLES;
+    reset_edge = ended + random.between(0, RESET_GAP - 1);
+    while (pix_edge < reset_edge) @(negedge clk_pix);
+    checked_before = reset_cycles_checked;
+    pix_reset(40);
+    kept = corrected_lines();
+    if (reset_cycles_checked - checked_before < 40)
+      fail($sformatf("%0d output cycles were checked during rst_pix_n, expected 40", reset_cycles_checked - checked_before));
+    if (watched_checked < LINE_CYCLES - LATENCY)
+      fail($sformatf("%0d output cycles of the line before rst_pix_n were checked, expected %0d", watched_checked, LINE_CYCLES - LATENCY));
+    // the first input taken after the release leaves LATENCY + 2 edges after it
+    do begin
+      @(negedge clk_pix);
+      if (pix_o_valid !== 1'b0 || pix_o_data !== '0) fail("a cycle from before rst_pix_n left after its release");
+    end while (pix_since_release <= LATENCY);
+    watched_first = NEVER;
+    watched_last = NEVER;
+
+    load_planes(reload, STORE_WORDS, 0, 1);
+    wait_plans();
+    if (kept - prior < 47) fail($sformatf("%0d corrected lines in the frame before rst_pix_n, expected at least 47", kept - prior));
+    if (corrected_lines() != kept) fail("a line after rst_pix_n left corrected before the power-up");
+    power_up(good);
+    wait_until(corrected_from(good, int'(work.pwr_delay)));
+    prior = corrected_lines();
+    frame = add_slot_frame(3, LINE_CYCLES, MIN_GAP);
+    wait_line(frame, 47);
+    wait_until(driven_line_edge + 4);
+    expect_slot_line("line 47 of the first corrected frame after rst_pix_n", 3, after_set);
+    wait_plans();
+    expect_lines(prior, 48, "first corrected frame after rst_pix_n");
+    say($sformatf("rst_pix_n in the gap, reload and power-up in %0d pixel cycles", pix_edge - began));
+  endtask
+
+  // Frames of 49 lines end on line 48, which reads row 3 alone, so rows 0
+  // and 1 of the next frame are both decoded before the frame ends. The
+  // buffers take the rows in turn, and in the second frame after a power-up
+  // or a load row 1 goes into the first buffer. A LOAD in line 48 of that
+  // frame leaves the claim behind, and the decoder claims the first buffer
+  // again for row 0 of the new load once it has answered the copy. A frame
+  // start in between finds the old row 1 still claimed for it. The frame
+  // must pass unchanged, line 16, which reads row 1 alone, included.
+  localparam int CLAIM_LINES = 49;
+
+  function automatic int add_claim_frame(int full_line, int first_gap, output int watched);
+    int id = frames_planned++;
+    watched = 0;
+    for (int number = 0; number < CLAIM_LINES; number++) begin
+      int cycles = number == 0 || number == full_line ? LINE_CYCLES : random.between(6, 40);
+      void'(add_line(id, number, number == 0, 0, cycles, number == 0 ? first_gap : MIN_GAP));
+      if (number <= 16) watched += cycles;
+    end
+    return id;
+  endfunction
+
+  task automatic run_claim_window();
+    int distances[$] = '{2, 3, 4, 5};
+    plane_image images[2];
+    int good;
+    int frame;
+    int window;
+    int prior;
+    int span;
+    int count;
+    int expected = 0;
+    int began = pix_edge;
+
+    images[0] = new_image(0);
+    images[1] = new_image(0);
+    say("LOAD in the last line of a frame of 49 lines, then a frame start 2 to 5 cycles after the last word of the load");
+    power_down();
+    program_set(random_set(CLAIM_LINES, 64));
+    commit();
+    pix_cycles(ring_to_pix(24));
+    power_up(good);
+    wait_until(corrected_from(good, 64));
+    prior = corrected_lines();
+    watched_checked = 0;
+    void'(add_claim_frame(-1, 40, span));
+    frame = add_claim_frame(CLAIM_LINES - 1, MIN_GAP, span);
+    foreach (distances[t]) begin
+      wait_line(frame, CLAIM_LINES - 1);
+      if (driven_frame != frame) fail("the last line of the frame before the LOAD was missed");
+      ring_write(REG_LOAD, 16'h0000);
+      load_held_back(images[t % 2], 10);
+      wait_plans();
+
+      // without stalls the last word is taken at the second edge after it is
+      // queued, and the frame start comes exactly its gap later
+      @(negedge clk_pix);
+      stall_percent = 0;
+      word_queue.push_back(held_word);
+      last_queue.push_back(1);
+      window = add_claim_frame(16, distances[t], span);
+      expected += span;
+      wait_load(held_loads);
+      wait_line(window, 0);
+      if (driven_frame != window || driven_line_edge - models.env.load_done != distances[t])
+        fail($sformatf("frame start %0d cycles after the last word of the load, expected %0d", driven_line_edge - models.env.load_done, distances[t]));
+      watched_first = driven_line_edge;
+      watched_last = NEVER;
+      wait_line(window, 17);
+      watched_last = driven_line_edge - MIN_GAP - 1;
+      void'(add_claim_frame(-1, MIN_GAP, span));
+      frame = add_claim_frame(CLAIM_LINES - 1, MIN_GAP, span);
+    end
+    wait_plans();
+    pix_cycles(LATENCY + 4);
+    watched_first = NEVER;
+    watched_last = NEVER;
+    say($sformatf("%0d output cycles checked on lines 0 to 16 after the frame starts, %0d expected, %0d trials in %0d pixel cycles",
+                  watched_checked, expected, distances.size(), pix_edge - began));
+    if (watched_checked == 0 || watched_checked < expected)
+      fail($sformatf("%0d output cycles of lines 0 to 16 after the frame starts were checked, expected %0d", watched_checked, expected));
+    expect_lines(prior, 2 * 48 * (distances.size() + 1), "corrected frames around the LOAD in line 48");
+    read_notready(count);
+  endtask
+
   // cases that break the input rules of the frame timing on purpose, with
   // their documented outcomes, and waits that involve the ring
   task automatic run_review();
@@ -2256,28 +2637,8 @@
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
@@ -2362,6 +2723,8 @@
     pix_cycles(150);
     frame = add_short_frame(64);
     wait_plans();
+
+    run_claim_window();
   endtask
 
   task automatic run_workload();
@@ -2446,7 +2809,7 @@
   end
 
   function automatic string selected();
-    string names[10] = '{"workload", "bypass", "power", "fault", "config", "reload", "ring", "resets", "markers", "review"};
+    string names[11] = '{"workload", "bypass", "power", "fault", "config", "reload", "ring", "resets", "markers", "review", "slot_frame"};
     foreach (names[k])
       if (contains(test, names[k])) return names[k];
     return "";
@@ -2531,6 +2894,14 @@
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
