diff -ru a/tb/dmc_tb.sv b/tb/dmc_tb.sv
--- a/tb/dmc_tb.sv
+++ b/tb/dmc_tb.sv
@@ -607,6 +607,16 @@
     endcase
   endfunction
 
+  // ID: block code, metal revision in bits 7 to 4 and lane count
+  localparam bit [3:0] ID_REVISION = ID_VALUE[7:4];
+
+  function automatic void check_id(bit [15:0] value, string what);
+    if (value[7:4] != ID_REVISION)
+      fail($sformatf("%s: ID reads %h, metal revision %0d in bits 7 to 4, expected %0d", what, value, value[7:4], ID_REVISION));
+    if (value != ID_VALUE)
+      fail($sformatf("%s: ID reads %h, expected %h (metal revision %0d, %0d lanes)", what, value, ID_VALUE, ID_REVISION, LANES));
+  endfunction
+
   function automatic void execute_write(bit [7:0] address, bit [15:0] data);
     int first = pix_edge;
     int last = pix_edge + ring_to_pix(17) + 6;
@@ -671,6 +681,7 @@
     if (node_out.size() != count) fail($sformatf("ring frame of %0d bytes left as %0d bytes", count, node_out.size()));
     if (node_frame != null && node_frame.bytes != node_bytes)
       fail($sformatf("ring frame %p went in as %p", node_frame.bytes, node_bytes));
+    if (count == 4 && ours && !write && address == REG_ID) check_id({node_out[2], node_out[3]}, "ring read");
     for (int index = 0; index < count; index++) begin
       bit [7:0] replaced = index == 2 ? value[15:8] : value[7:0];
       ring_bytes_checked++;
@@ -679,7 +690,8 @@
           if (!special && node_out[index] != replaced)
             fail($sformatf("read of register %h: byte %0d is %h, expected %h", address, index, node_out[index], replaced));
         end else if (!special && node_out[index] != node_bytes[index] && node_out[index] != replaced)
-          fail($sformatf("read frame of %0d bytes: byte %0d left as %h, neither %h nor %h", count, index, node_out[index], node_bytes[index], replaced));
+          fail($sformatf("read frame of %0d bytes: byte %0d left as %h, neither %h nor %h%s", count, index, node_out[index], node_bytes[index], replaced,
+                         address == REG_ID ? $sformatf(" (ID with metal revision %0d)", ID_REVISION) : ""));
       end else if (node_out[index] != node_bytes[index])
         fail($sformatf("ring byte %0d of a frame left as %h, expected %h unchanged", index, node_out[index], node_bytes[index]));
     end
@@ -898,6 +910,44 @@
   real mark_from = 0.0;
   real mark_to = 0.0;
 
+  // output lines with their input pixels, and the model's view of each line
+  class line_record;
+    bit frame = 0;
+    bit slot = 0;
+    bit [DATA_BITS-1:0] pixels_in[$];
+    bit [DATA_BITS-1:0] pixels_out[$];
+  endclass
+
+  bit recording = 0;
+  line_record records[$];
+  int model_lines[$];
+
+  function automatic void record_output(bit line, bit frame, bit slot, bit [DATA_BITS-1:0] data_in, bit [DATA_BITS-1:0] data_out);
+    line_record item;
+    if (line) begin
+      item = new;
+      item.frame = frame;
+      item.slot = slot;
+      records.push_back(item);
+    end
+    if (records.size() == 0) return;
+    item = records[$];
+    item.pixels_in.push_back(data_in);
+    item.pixels_out.push_back(data_out);
+  endfunction
+
+  // r of the line just started if it is ready, -1 if not, -2 if the
+  // histories differ
+  function automatic int model_line_state();
+    int state = -3;
+    foreach (models.histories[k]) begin
+      int mine = models.histories[k].line_ready ? models.histories[k].rows_since_slot : -1;
+      if (state == -3) state = mine;
+      else if (state != mine) state = -2;
+    end
+    return state;
+  endfunction
+
   function automatic void apply_events();
     while (events.size() > 0) begin
       bench_event item = events.pop_front();
@@ -1016,6 +1066,7 @@
       models.step(id, input_valid[id % 16], input_line[id % 16], input_frame[id % 16], input_slot[id % 16], stash_data);
       if (models.histories.size() > 48) fail($sformatf("the model holds %0d histories", models.histories.size()));
       if (input_valid[id % 16] && input_line[id % 16]) line_inputs.push_back(id);
+      if (recording && input_valid[id % 16] && input_line[id % 16]) model_lines.push_back(model_line_state());
     end
     status_from_models();
     load_takes_set();
@@ -1076,6 +1127,7 @@
         end else begin
           if ($isunknown(pix_o_data)) fail($sformatf("pix_o_data is unknown: %h", pix_o_data));
           checked_valid++;
+          if (recording) record_output(pix_o_line, pix_o_frame, pix_o_slot, input_data[slot], pix_o_data);
           if (pix_o_line) begin
             close_output_line(id);
             if (line_inputs.size() == 0) fail("an output line has no input line");
@@ -2024,7 +2076,8 @@
       #(0.5 + 0.001 * real'(random.below(7000)));
       rst_pix_n = 1;
       while (!read.done) @(posedge clk_ring);
-      if (read.lost || read.value != ID_VALUE) fail("a ring read across rst_pix_n failed");
+      if (read.lost) fail("a ring read across rst_pix_n was lost");
+      check_id(read.value, "ring read across rst_pix_n");
     end
     wait_plans();
     expect_lines(prior, 12, "corrected lines before rst_pix_n");
@@ -2727,6 +2780,215 @@
     run_claim_window();
   endtask
 
+  // The planes hold one code each, so that every ready pixel takes the same
+  // gain and offset, and the readiness and r of each line are read back from
+  // its pixels and judged against the rows-since-slot rule of the interface.
+  config_t flat_set;
+  int flat_gain[3];
+  int flat_offset[3];
+
+  // rows -1: not ready; 16: ready without slot correction
+  function automatic bit [PIXEL_BITS-1:0] flat_pixel(bit [PIXEL_BITS-1:0] pixel, int x, int rows, gray_line preslot);
+    int color[3];
+    int adjusted[3];
+    int delta = 0;
+    if (rows < 0) return pixel;
+    color[0] = int'(pixel[29:20]);
+    color[1] = int'(pixel[19:10]);
+    color[2] = int'(pixel[9:0]);
+    for (int c = 0; c < 3; c++) adjusted[c] = apply_gain(color[c], flat_gain[c], flat_offset[c]);
+    if (rows < SLOT_ROWS)
+      delta = slot_delta(int'(preslot.level[x]), gray_level(adjusted[0], adjusted[1], adjusted[2]),
+                         int'(flat_set.zone_gain[x / ZONE_PIXELS]), int'(flat_set.decay[rows]));
+    return {10'(clamp(adjusted[0] + delta, 0, 1023)), 10'(clamp(adjusted[1] + delta, 0, 1023)), 10'(clamp(adjusted[2] + delta, 0, 1023))};
+  endfunction
+
+  function automatic bit flat_fits(line_record item, int rows, gray_line preslot);
+    foreach (item.pixels_in[c]) begin
+      bit [DATA_BITS-1:0] data_in = item.pixels_in[c];
+      bit [DATA_BITS-1:0] data_out = item.pixels_out[c];
+      for (int lane = 0; lane < LANES; lane++) begin
+        int x = LANES * c + lane;
+        if (x < LINE_PIXELS && flat_pixel(data_in[PIXEL_BITS*lane +: PIXEL_BITS], x, rows, preslot) != data_out[PIXEL_BITS*lane +: PIXEL_BITS])
+          return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // gray levels that the line leaves in the pre-slot store
+  function automatic gray_line flat_grays(line_record item, bit ready);
+    gray_line grays = new;
+    foreach (item.pixels_in[c]) begin
+      bit [DATA_BITS-1:0] data_in = item.pixels_in[c];
+      for (int lane = 0; lane < LANES; lane++) begin
+        int x = LANES * c + lane;
+        bit [PIXEL_BITS-1:0] pixel = data_in[PIXEL_BITS*lane +: PIXEL_BITS];
+        int level [3];
+        if (x >= LINE_PIXELS) continue;
+        level[0] = int'(pixel[29:20]);
+        level[1] = int'(pixel[19:10]);
+        level[2] = int'(pixel[9:0]);
+        if (ready)
+          for (int k = 0; k < 3; k++) level[k] = apply_gain(level[k], flat_gain[k], flat_offset[k]);
+        grays.level[x] = 8'(gray_level(level[0], level[1], level[2]));
+        grays.written = x + 1;
+      end
+    end
+    return grays;
+  endfunction
+
+  function automatic string rows_text(int state);
+    if (state == -1) return "not ready";
+    if (state == -2) return "histories that differ";
+    if (state == SLOT_ROWS) return "no slot correction (r = 16)";
+    return $sformatf("r = %0d", state);
+  endfunction
+
+  // Every line is checked in order against r as the rule counts it: 0 after
+  // a slot marker behind a complete line, 16 after one behind a cut line and
+  // at a frame start without a marker, else one more, up to 16. Returns the
+  // ready lines whose r differs from a count carried across frame starts.
+  function automatic int judge_frame_starts(line_plan lines[$]);
+    int rows = SLOT_ROWS;
+    int carried = SLOT_ROWS;
+    int differing = 0;
+    string start = "";
+    gray_line preslot = null;
+    gray_line previous = null;
+
+    if (records.size() != lines.size() || model_lines.size() != lines.size())
+      fail($sformatf("frame start rule: %0d lines driven, %0d left and %0d seen by the model", lines.size(), records.size(), model_lines.size()));
+    foreach (lines[i]) begin
+      line_plan plan = lines[i];
+      line_record item = records[i];
+      // only a short gap leaves a line of these frames not ready
+      bit ready = i == 0 || plan.gap >= MIN_GAP;
+      bit whole = 0;
+      int expected;
+      int found[$];
+      string fitted = "";
+
+      // nested, because one simulator evaluates both sides of &&
+      if (previous != null) whole = previous.written >= LINE_PIXELS;
+
+      if (item.frame != plan.frame || item.slot != plan.slot || item.pixels_in.size() != plan.cycles)
+        fail($sformatf("frame start rule: output line %0d does not match its input line", i));
+      if (plan.frame)
+        start = $sformatf("%s, %0d idle cycles after a %s line with r = %0d", plan.slot ? "slot marker" : "no slot marker",
+                          plan.gap, whole ? "complete" : "cut", rows);
+
+      if (plan.slot) begin
+        rows = whole ? 0 : SLOT_ROWS;
+        carried = rows;
+        if (whole) preslot = previous;
+      end else begin
+        rows = plan.frame || rows == SLOT_ROWS ? SLOT_ROWS : rows + 1;
+        carried = carried == SLOT_ROWS ? SLOT_ROWS : carried + 1;
+      end
+      expected = ready ? rows : -1;
+      if (ready && rows != carried) differing++;
+
+      // r below 16 is tried only once a slot has left a pre-slot line
+      for (int state = -1; state <= SLOT_ROWS; state++)
+        if (state < 0 || state == SLOT_ROWS || preslot != null)
+          if (flat_fits(item, state, preslot)) found.push_back(state);
+      foreach (found[k]) fitted = {fitted, k == 0 ? "" : " or ", rows_text(found[k])};
+      if (found.size() == 0) fitted = "nothing";
+      if (found.size() != 1 || found[0] != expected || model_lines[i] != expected)
+        fail($sformatf("frame start rule: line %0d of frame %0d (%s): the output fits %s, the model has %s, the rule gives %s",
+                       plan.number, plan.frame_id, start, fitted, rows_text(model_lines[i]), rows_text(expected)));
+      previous = flat_grays(item, ready);
+    end
+    return differing;
+  endfunction
+
+  // 48 lines: line 0 of 300 cycles, lines 1 to 16 and those from the slot on
+  // of 40 to 80, the pre-slot line complete and line 47 complete or cut
+  function automatic int add_rows_frame(bit first_slot, int first_gap, int slot_line, bit last_whole);
+    int id = frames_planned++;
+    for (int number = 0; number < 48; number++) begin
+      int cycles = random.between(8, 16);
+      if (number <= 16 || (slot_line >= 0 && number >= slot_line)) cycles = random.between(40, 80);
+      if (number == 0) cycles = 300;
+      if (number == slot_line - 1) cycles = LINE_CYCLES;
+      if (number == 47) cycles = last_whole ? LINE_CYCLES : random.between(100, 400);
+      void'(add_line(id, number, number == 0, (number == 0 && first_slot) || number == slot_line, cycles, number == 0 ? first_gap : MIN_GAP));
+    end
+    return id;
+  endfunction
+
+  task automatic run_frame_start(bit reload);
+    plane_image image = new;
+    line_plan lines[$];
+    int good;
+    int began;
+    int differing;
+    int starts = 0;
+
+    flat_set = reset_config();
+    flat_set.frame_lines = 11'd48;
+    flat_set.pwr_delay = 16'd64;
+    // decay values about 13 apart, so that the pixels tell r
+    for (int k = 0; k < 16; k++) begin
+      flat_set.zone_gain[k] = 8'(random.between(96, 255));
+      flat_set.decay[k] = 8'(40 + 13 * k + random.below(6));
+    end
+    for (int c = 0; c < 3; c++) begin
+      flat_gain[c] = random.between(-100, 100);
+      flat_offset[c] = random.chance(50) ? random.between(32, 100) : -random.between(32, 100);
+    end
+    for (int row = 0; row < NODE_ROWS; row++)
+      for (int p = 0; p < PLANES; p++) image.first[row][p] = 8'(p < 3 ? flat_gain[p] : flat_offset[p - 3]);
+    program_set(flat_set);
+    commit();
+    if (reload) begin
+      int loaded = loads_completed;
+      ring_write(REG_LOAD, 16'h0000);
+      queue_load(image, STORE_WORDS, 10);
+      while (loads_completed == loaded) begin
+        if (plans.size() == 0) void'(add_filler_frame(4, random.between(10, 80)));
+        @(posedge clk_pix);
+      end
+      wait_plans();
+    end else begin
+      load_planes(image, STORE_WORDS, 10, 1);
+    end
+    power_up(good);
+    wait_until(corrected_from(good, 64));
+
+    say("frame starts after a last line with r = 0 to 16, with and without a slot marker, ready or not");
+    began = pix_edge;
+    records.delete();
+    model_lines.delete();
+    recording = 1;
+
+    // slot on the last row, then 15 to 0 rows before it, then r reaching 16
+    for (int slot_line = 47; slot_line >= 31; slot_line--)
+      void'(add_rows_frame(0, slot_line == 47 ? 40 : MIN_GAP + random.below(20), slot_line, 1));
+    // slot markers on line 0, behind a complete and a cut line
+    void'(add_rows_frame(0, MIN_GAP, 44, 1));
+    void'(add_rows_frame(1, MIN_GAP, 44, 0));
+    void'(add_rows_frame(1, MIN_GAP, 45, 1));
+    // frame starts on lines that are not ready
+    void'(add_rows_frame(0, 5, 40, 1));
+    void'(add_rows_frame(0, 0, 34, 1));
+    void'(add_rows_frame(0, MIN_GAP - 1, 44, 1));
+    void'(add_rows_frame(1, 3, 46, 1));
+    void'(add_rows_frame(0, MIN_GAP, -1, 1));
+    lines = plans;
+    foreach (lines[i])
+      if (lines[i].frame) starts++;
+
+    wait_plans();
+    pix_cycles(LATENCY + 4);
+    recording = 0;
+    differing = judge_frame_starts(lines);
+    say($sformatf("%0d lines of %0d frames judged in %0d pixel cycles, %0d of them ready with an r that a count carried across frame starts gives differently",
+                  lines.size(), starts, pix_edge - began, differing));
+    if (differing == 0) fail("frame start rule: no line tells the rule from a count carried across frame starts");
+  endtask
+
   task automatic run_workload();
     config_t set = reset_config();
     plane_image image = new_image(1);
@@ -2803,13 +3065,14 @@
     begin
       bit [15:0] id;
       ring_read(REG_ID, id);
-      if (id != ID_VALUE) fail($sformatf("ID reads %h: the design has %0d lanes, the model %0d", id, int'(id[7:0]), LANES));
+      check_id(id, $sformatf("first read after reset (the design has %0d lanes)", int'(id[3:0])));
     end
     -> start_run;
   end
 
   function automatic string selected();
-    string names[11] = '{"workload", "bypass", "power", "fault", "config", "reload", "ring", "resets", "markers", "review", "slot_frame"};
+    string names[12] = '{"workload", "bypass", "power", "fault", "config", "reload", "ring", "resets", "markers", "review", "slot_frame",
+                         "frame_start"};
     foreach (names[k])
       if (contains(test, names[k])) return names[k];
     return "";
@@ -2883,6 +3146,10 @@
     @(start_run);
     if (selected() == "markers") begin
       run_markers();
+      // the frame-start trials of release 1.3 share this run, since
+      // sign-off takes twelve runs at most
+      power_down();
+      run_frame_start(1);
       finish_run();
     end
   end
@@ -2902,6 +3169,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    @(start_run);
+    if (selected() == "frame_start") begin
+      run_frame_start(0);
+      finish_run();
+    end
+  end
 
   task automatic finish_run();
     close_output_line(pix_edge);
