`timescale 1ns/1ps

module dmc_powerup_tb;
  import dmc_model_pkg::*;

  localparam int SCAN_CHAINS = 20;
  localparam int FRAME_ROWS = 48;
  localparam int DELAY = 64;
  localparam int TRIAL_LINES = FRAME_ROWS + 1;
  // far enough behind the watched line that rows 0 and 1 are decoded
  localparam int FIRST_GAP = 1000;

  int seed = 1;
  int first_offset = -3;
  int last_offset = 15;
  real pix_period = 8.0;
  real ring_period = 50.0;

  logic clk_pix = 0;
  logic clk_ring = 0;
  logic rst_pix_n = 0;
  logic rst_ring_n = 0;
  logic [DATA_BITS-1:0] pix_i_data = '0;
  logic pix_i_valid = 0;
  logic pix_i_line = 0;
  logic pix_i_frame = 0;
  logic pix_i_slot = 0;
  wire [DATA_BITS-1:0] pix_o_data;
  wire pix_o_valid;
  wire pix_o_line;
  wire pix_o_frame;
  wire pix_o_slot;
  logic plane_valid = 0;
  logic plane_last = 0;
  logic [63:0] plane_data = '0;
  wire plane_ready;
  logic ring_i_valid = 0;
  logic [7:0] ring_i_data = '0;
  wire ring_o_valid;
  wire [7:0] ring_o_data;
  wire pwr_sw_en;
  logic pwr_sw_good = 0;
  wire [SCAN_CHAINS-1:0] scan_out;

  dmc_top dut (
    .clk_pix(clk_pix),
    .clk_ring(clk_ring),
    .rst_pix_n(rst_pix_n),
    .rst_ring_n(rst_ring_n),
    .pix_i_data(pix_i_data),
    .pix_i_valid(pix_i_valid),
    .pix_i_line(pix_i_line),
    .pix_i_frame(pix_i_frame),
    .pix_i_slot(pix_i_slot),
    .pix_o_data(pix_o_data),
    .pix_o_valid(pix_o_valid),
    .pix_o_line(pix_o_line),
    .pix_o_frame(pix_o_frame),
    .pix_o_slot(pix_o_slot),
    .plane_valid(plane_valid),
    .plane_ready(plane_ready),
    .plane_data(plane_data),
    .plane_last(plane_last),
    .ring_i_valid(ring_i_valid),
    .ring_i_data(ring_i_data),
    .ring_o_valid(ring_o_valid),
    .ring_o_data(ring_o_data),
    .pwr_sw_en(pwr_sw_en),
    .pwr_sw_good(pwr_sw_good),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  rng random;
  model_set models;
  config_t flat_set;
  plane_image image;
  int flat_gain[3];
  int flat_offset[3];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 8.0;
    if (!$value$plusargs("first=%d", first_offset)) first_offset = -3;
    if (!$value$plusargs("last=%d", last_offset)) last_offset = 15;
    random = new(64'(seed) * 64'd7919 + 64'd17);
    fork
      forever #(pix_period / 2.0) clk_pix = ~clk_pix;
      begin
        #13.0;
        forever #(ring_period / 2.0) clk_ring = ~clk_ring;
      end
    join_none
  end

  // resets

  // Either clock's reset, held for length edges of its own clock and released
  // a quarter period after the last of them.
  task automatic reset_domain(bit ring, int length);
    if (ring) rst_ring_n = 0;
    else rst_pix_n = 0;
    repeat (length) begin
      if (ring) @(posedge clk_ring);
      else @(posedge clk_pix);
    end
    #((ring ? ring_period : pix_period) / 4.0);
    if (ring) rst_ring_n = 1;
    else rst_pix_n = 1;
  endtask

  // ring

  task automatic ring_write(bit [7:0] address, bit [15:0] value);
    bit [7:0] bytes[4];
    bytes = '{{1'b1, RING_NODE}, address, value[15:8], value[7:0]};
    foreach (bytes[k]) begin
      @(posedge clk_ring);
      ring_i_valid <= 1;
      ring_i_data <= bytes[k];
    end
    @(posedge clk_ring);
    ring_i_valid <= 0;
    ring_i_data <= '0;
    repeat (2) @(posedge clk_ring);
  endtask

  // pixel stimulus

  class line_plan;
    int start = -1;
    int gap = 0;
    bit frame = 0;
    bit slot = 0;
    int cycles = 0;
  endclass

  line_plan plans[$];
  line_plan driving;
  int drive_from = 0;
  int drive_index = 0;

  function automatic line_plan add_line(int start, int gap, bit frame, bit slot, int cycles);
    line_plan plan = new;
    plan.start = start;
    plan.gap = gap;
    plan.frame = frame;
    plan.slot = slot;
    plan.cycles = cycles;
    plans.push_back(plan);
    return plan;
  endfunction

  function automatic bit [9:0] random_color();
    if (random.chance(5)) return random.chance(50) ? 10'd0 : 10'd1023;
    return 10'(random.next());
  endfunction

  // values for input cycle id, taken at the next rising edge
  function automatic void drive_pixels(int id);
    bit [DATA_BITS-1:0] data;
    bit valid = 0;
    bit first = 0;
    bit frame = 0;
    bit slot = 0;
    for (int lane = 0; lane < LANES; lane++) data[PIXEL_BITS*lane +: PIXEL_BITS] = {random_color(), random_color(), random_color()};
    if (driving == null && plans.size() > 0) begin
      driving = plans.pop_front();
      drive_index = 0;
      drive_from = driving.start >= 0 ? driving.start : id + driving.gap;
      if (drive_from < id) fail_now($sformatf("a line planned for input cycle %0d came too late", drive_from));
    end
    if (driving != null && id >= drive_from) begin
      valid = 1;
      first = drive_index == 0;
      frame = first && driving.frame;
      slot = first && driving.slot;
      drive_index++;
    end
    pix_i_valid <= valid;
    pix_i_line <= first;
    pix_i_frame <= frame;
    pix_i_slot <= slot;
    pix_i_data <= data;
    if (valid && drive_index >= driving.cycles) driving = null;
  endfunction

  function automatic bit stimulus_done();
    return plans.size() == 0 && driving == null;
  endfunction

  // plane load port

  int load_index = STORE_WORDS;
  int load_done = NEVER;

  function automatic void drive_plane(int id, bit ready);
    if (plane_valid === 1'b1 && plane_ready === 1'b1) begin
      if (load_index == STORE_WORDS - 1) load_done = id;
      load_index++;
    end
    if (ready && load_index < STORE_WORDS) begin
      plane_valid <= 1;
      plane_data <= image.encode(load_index);
      plane_last <= load_index == STORE_WORDS - 1;
    end else begin
      plane_valid <= 0;
      plane_last <= 0;
    end
  endfunction

  // Inputs are taken at the rising edge, as input cycle edges - 1, and leave
  // LATENCY cycles later; outputs are read at the falling edge.

  int edges = 0;
  int since_release = 0;
  bit checking = 0;
  bit input_taken [16] = '{default: 0};
  bit input_valid [16] = '{default: 0};
  bit input_line [16] = '{default: 0};
  bit input_frame [16] = '{default: 0};
  bit input_slot [16] = '{default: 0};
  bit [DATA_BITS-1:0] input_data [16];
  int input_id [16] = '{default: -1};

  always @(posedge clk_pix) begin
    int id;
    int slot;
    edges++;
    id = edges - 1;
    slot = id % 16;
    since_release = rst_pix_n === 1'b1 ? since_release + 1 : 0;

    input_id[slot] = id;
    input_taken[slot] = since_release >= 3;
    input_valid[slot] = pix_i_valid === 1'b1;
    input_line[slot] = pix_i_line === 1'b1;
    input_frame[slot] = pix_i_frame === 1'b1;
    input_slot[slot] = pix_i_slot === 1'b1;
    input_data[slot] = pix_i_data;
    if (input_taken[slot] && models != null)
      models.step(id, input_valid[slot], input_line[slot], input_frame[slot], input_slot[slot], pix_i_data);

    drive_plane(id, since_release >= 3);
    drive_pixels(edges);
  end

  // one trial: its outputs, line by line, and the first fault of each kind

  class line_record;
    bit [DATA_BITS-1:0] pixels_in[$];
    bit [DATA_BITS-1:0] pixels_out[$];
  endclass

  bit recording = 0;
  line_record records[$];
  bit model_live = 0;
  string model_fault = "";
  string rule_fault = "";

  function automatic void rule_broken(string text);
    if (rule_fault == "") rule_fault = text;
  endfunction

  function automatic void fail_now(string text);
    $display("BENCH FAIL powerup: %s (at %0.1f ns, pixel cycle %0d, seed %0d)", text, $realtime, edges, seed);
    $error("powerup bench stopped");
    $finish;
  endfunction

  always @(negedge clk_pix) begin
    int source;
    int slot;
    bit valid;
    source = edges - LATENCY;
    slot = source >= 0 ? source % 16 : 0;
    valid = input_taken[slot] && input_valid[slot];
    if (checking && source >= 0 && input_id[slot] == source) begin
      if (pix_o_valid !== valid || pix_o_line !== (valid && input_line[slot]) ||
          pix_o_frame !== (valid && input_frame[slot]) || pix_o_slot !== (valid && input_slot[slot]))
        rule_broken($sformatf("markers %b%b%b%b of input cycle %0d", pix_o_valid, pix_o_line, pix_o_frame, pix_o_slot, source));
      if (!valid) begin
        if (pix_o_data !== '0) rule_broken($sformatf("pix_o_data %h without pix_o_valid", pix_o_data));
      end else begin
        if ($isunknown(pix_o_data)) rule_broken($sformatf("pix_o_data of input cycle %0d is unknown", source));
        if (recording) begin
          line_record item;
          if (input_line[slot]) begin
            item = new;
            records.push_back(item);
          end
          if (records.size() > 0) begin
            item = records[$];
            item.pixels_in.push_back(input_data[slot]);
            item.pixels_out.push_back(pix_o_data);
          end
        end
        if (model_live && !models.observe(source, pix_o_data)) begin
          bit [DATA_BITS-1:0] expected;
          expected = models.predicted(source);
          model_live = 0;
          for (int lane = LANES - 1; lane >= 0; lane--)
            if (pix_o_data[PIXEL_BITS*lane +: PIXEL_BITS] !== expected[PIXEL_BITS*lane +: PIXEL_BITS])
              model_fault = $sformatf("input cycle %0d lane %0d gives %h, the model %h (%s)", source, lane,
                                      pix_o_data[PIXEL_BITS*lane +: PIXEL_BITS], expected[PIXEL_BITS*lane +: PIXEL_BITS],
                                      model_view());
        end
      end
    end
  end

  // supply switch

  int request_edge = -1;
  int good_edge = -1;
  int fall_edge = -1;

  always @(posedge pwr_sw_en) begin
    request_edge = edges;
    if (models != null && !models.power_request(edges)) model_note($sformatf("no history allows the power-up (%s)", models.last_note));
  end

  always @(negedge pwr_sw_en) begin
    fall_edge = edges;
    if (models != null && !models.power_off(edges)) model_note(models.last_note);
  end

  // what each history makes of the open line
  function automatic string model_view();
    string text = "";
    foreach (models.histories[k]) begin
      dmc_model history = models.histories[k];
      string line = "unchanged";
      if (history.line_ready) line = history.rows_since_slot < SLOT_ROWS && history.preslot != null ? $sformatf("r = %0d", history.rows_since_slot) : "no slot correction";
      text = {text, k == 0 ? "" : " or ", line};
    end
    return $sformatf("line %0d of the frame, %s", models.histories[0].line_count, text);
  endfunction

  function automatic void model_note(string text);
    if (model_live && model_fault == "") model_fault = text;
    model_live = 0;
  endfunction

  // specification's rule

  // rows: -1 not ready, 16 ready without slot correction, else r
  function automatic bit [PIXEL_BITS-1:0] flat_pixel(bit [PIXEL_BITS-1:0] pixel, int x, int rows, gray_line preslot);
    int color[3];
    int adjusted[3];
    int delta = 0;
    if (rows < 0) return pixel;
    color[0] = int'(pixel[29:20]);
    color[1] = int'(pixel[19:10]);
    color[2] = int'(pixel[9:0]);
    for (int c = 0; c < 3; c++) adjusted[c] = apply_gain(color[c], flat_gain[c], flat_offset[c]);
    if (rows < SLOT_ROWS)
      delta = slot_delta(int'(preslot.level[x]), gray_level(adjusted[0], adjusted[1], adjusted[2]),
                         int'(flat_set.zone_gain[x / ZONE_PIXELS]), int'(flat_set.decay[rows]));
    return {10'(clamp(adjusted[0] + delta, 0, 1023)), 10'(clamp(adjusted[1] + delta, 0, 1023)), 10'(clamp(adjusted[2] + delta, 0, 1023))};
  endfunction

  function automatic bit flat_fits(line_record item, int rows, gray_line preslot);
    foreach (item.pixels_in[c])
      for (int lane = 0; lane < LANES; lane++) begin
        int x = LANES * c + lane;
        if (x < LINE_PIXELS && flat_pixel(item.pixels_in[c][PIXEL_BITS*lane +: PIXEL_BITS], x, rows, preslot) !=
            item.pixels_out[c][PIXEL_BITS*lane +: PIXEL_BITS])
          return 0;
      end
    return 1;
  endfunction

  // gray levels of a line that passed uncorrected
  function automatic gray_line raw_grays(line_record item);
    gray_line grays = new;
    foreach (item.pixels_in[c])
      for (int lane = 0; lane < LANES; lane++) begin
        int x = LANES * c + lane;
        bit [PIXEL_BITS-1:0] pixel = item.pixels_in[c][PIXEL_BITS*lane +: PIXEL_BITS];
        if (x >= LINE_PIXELS) continue;
        grays.level[x] = 8'(gray_level(int'(pixel[29:20]), int'(pixel[19:10]), int'(pixel[9:0])));
        grays.written = x + 1;
      end
    return grays;
  endfunction

  function automatic string rows_text(int rows);
    if (rows < 0) return "unchanged";
    if (rows == SLOT_ROWS) return "no slot correction";
    return $sformatf("r = %0d", rows);
  endfunction

  // 1 if the watched line became the pre-slot line, 0 if not, -1 if the
  // outputs fit neither
  function automatic int judge_trial();
    line_record watched;
    gray_line preslot;
    int valid_line = -1;
    if (records.size() != TRIAL_LINES) begin
      rule_broken($sformatf("%0d output lines, %0d driven", records.size(), TRIAL_LINES));
      return -1;
    end
    watched = records[0];
    foreach (watched.pixels_in[c])
      if (watched.pixels_out[c] != watched.pixels_in[c]) begin
        rule_broken($sformatf("the watched line left changed in its cycle %0d, not through the bypass", c));
        return -1;
      end
    if (watched.pixels_in.size() != LINE_CYCLES) rule_broken("the watched line is not whole");
    preslot = raw_grays(watched);

    for (int number = 0; number < FRAME_ROWS; number++) begin
      line_record item = records[number + 1];
      int found[$];
      string fitted = "";
      for (int rows = -1; rows <= SLOT_ROWS; rows++)
        if (flat_fits(item, rows, preslot)) found.push_back(rows);
      foreach (found[k]) fitted = {fitted, k == 0 ? "" : " or ", rows_text(found[k])};
      if (found.size() == 0) fitted = "nothing";
      if (number == 0 && found.size() == 1 && found[0] == 0) valid_line = 1;
      else if (number == 0 && found.size() == 1 && found[0] == SLOT_ROWS) valid_line = 0;
      if (valid_line < 0) begin
        rule_broken($sformatf("line 0 of the frame fits %s, where the rule gives r = 0 or no slot correction", fitted));
        return -1;
      end
      if (found.size() != 1 || found[0] != (valid_line && number < SLOT_ROWS ? number : SLOT_ROWS)) begin
        rule_broken($sformatf("line %0d of the frame fits %s, after a line 0 with %s", number, fitted, valid_line ? "r = 0" : "no slot correction"));
        return -1;
      end
    end
    return valid_line;
  endfunction

  // trials

  function automatic void start_models();
    snapshot taken = new;
    models = new;
    taken.id = 0;
    taken.set = flat_set;
    taken.arrive_min = 0;
    taken.arrive_max = 0;
    models.env.snapshots.push_back(taken);
    for (int index = 0; index < STORE_WORDS; index++) models.env.store.write(index, image.encode(index));
    models.restart();
    models.env.load_done = load_done;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_pix);
  endtask

  task automatic wait_stimulus();
    int limit = edges + 100_000;
    while (!stimulus_done()) begin
      @(posedge clk_pix);
      if (edges > limit) fail_now("the stimulus never ran out");
    end
  endtask

  int offsets[$];
  int outcomes[$];
  string model_faults[$];
  string rule_faults[$];

  task automatic run_trial(int offset);
    int limit;
    int requested;
    int started;
    int outcome;

    start_models();
    records.delete();
    model_live = 1;
    model_fault = "";
    rule_fault = "";
    recording = 1;

    requested = edges;
    ring_write(REG_CTRL, 16'h0001);
    limit = edges + 400;
    while (request_edge < requested) begin
      @(posedge clk_pix);
      if (edges > limit) fail_now("pwr_sw_en did not rise after the CTRL write");
    end

    // good supply half a cycle after an edge, 15 cycles after the request
    #(15.0 * pix_period);
    @(negedge clk_pix);
    pwr_sw_good = 1;
    good_edge = edges;
    models.power_good(good_edge);
    if (models.histories[0].on_min != good_edge + DELAY) model_note("the model's power-up does not start PWR_DELAY after the good supply");

    // the watched line, then a frame with a slot marker on line 0
    started = good_edge + DELAY + offset;
    void'(add_line(started, 0, 0, 0, LINE_CYCLES));
    void'(add_line(-1, FIRST_GAP, 1, 1, LINE_CYCLES));
    for (int number = 1; number < FRAME_ROWS; number++) begin
      int cycles = number <= 16 ? random.between(40, 80) : random.between(8, 16);
      if (number == FRAME_ROWS - 1) cycles = LINE_CYCLES;
      void'(add_line(-1, MIN_GAP, 0, 0, cycles));
    end
    wait_stimulus();
    wait_edges(LATENCY + 4);
    recording = 0;

    // power-down once the frame has ended
    requested = edges;
    ring_write(REG_CTRL, 16'h0000);
    models.down_request(requested, edges + int'(17.0 * ring_period / pix_period) + 8);
    limit = edges + 2000;
    while (fall_edge < requested) begin
      @(posedge clk_pix);
      if (edges > limit) fail_now("pwr_sw_en did not fall after the CTRL write");
    end
    #70.0;
    pwr_sw_good = 0;
    wait_edges(100);
    model_live = 0;

    outcome = judge_trial();
    $display("trial %0d: watched line from input cycle %0d, %0d after the good supply (PWR_DELAY %0d): %s; model %s%s",
             offset, started, started - good_edge, DELAY,
             outcome < 0 ? "fits no rule" : outcome ? "the slot after it is corrected with r = 0" : "the slot after it gives r = 16",
             model_fault == "" ? "agrees" : "differs: ", model_fault);
    if (rule_fault != "") $display("  rule: %s", rule_fault);
    offsets.push_front(offset);
    outcomes.push_front(rule_fault == "" ? outcome : -1);
    model_faults.push_front(model_fault);
    rule_faults.push_front(rule_fault);
  endtask

  // The release may come no earlier than PWR_DELAY cycles after the good
  // supply, and the synchronizer and the RELEASE cycle add a few more, which
  // the model bounds by ON_SPREAD. Once a line reaches the partition, every
  // later one does.
  function automatic string sweep_fault(output int boundary);
    int previous = 0;
    boundary = NEVER;
    foreach (offsets[k]) begin
      if (outcomes[k] < 0) continue;
      if (outcomes[k] == 1 && boundary == NEVER) boundary = offsets[k];
      if (outcomes[k] == 0 && previous == 1) return $sformatf("offset %0d gives no pre-slot line after a valid one at a smaller offset", offsets[k]);
      if (outcomes[k] == 1 && offsets[k] < 0) return $sformatf("a line %0d cycles before PWR_DELAY had passed reached the partition", -offsets[k]);
      if (outcomes[k] == 0 && offsets[k] > ON_SPREAD) return $sformatf("a line %0d cycles after PWR_DELAY had passed missed the partition", offsets[k]);
      previous = outcomes[k];
    end
    return "";
  endfunction

  initial begin
    int boundary;
    int model_count;
    int rule_count;
    string model_list;
    string rule_list;
    string sweep;

    #1;
    fork
      begin
        #(20_000_000.0);
        fail_now("watchdog");
      end
    join_none

    flat_set = reset_config();
    flat_set.frame_lines = 11'(FRAME_ROWS);
    flat_set.pwr_delay = 16'(DELAY);
    for (int k = 0; k < 16; k++) begin
      flat_set.zone_gain[k] = 8'(random.between(96, 255));
      flat_set.decay[k] = 8'(40 + 13 * k + random.below(6));
    end
    image = new;
    for (int c = 0; c < 3; c++) begin
      flat_gain[c] = random.between(-100, 100);
      flat_offset[c] = random.chance(50) ? random.between(32, 100) : -random.between(32, 100);
    end
    for (int row = 0; row < NODE_ROWS; row++)
      for (int p = 0; p < PLANES; p++) image.first[row][p] = 8'(p < 3 ? flat_gain[p] : flat_offset[p - 3]);

    fork
      reset_domain(0, 40);
      reset_domain(1, 4);
    join
    checking = 1;
    repeat (4) @(posedge clk_ring);

    // set and planes with the domain off
    ring_write(REG_FRAME_LINES, {5'd0, flat_set.frame_lines});
    ring_write(REG_PWR_DELAY, flat_set.pwr_delay);
    for (int k = 0; k < 16; k++) begin
      ring_write(REG_ZONE_GAIN + 8'(k), {8'd0, flat_set.zone_gain[k]});
      ring_write(REG_DECAY + 8'(k), {8'd0, flat_set.decay[k]});
    end
    ring_write(REG_COMMIT, 16'h0001);
    load_index = 0;
    while (load_done == NEVER) begin
      @(posedge clk_pix);
      if (edges > 20_000) fail_now("the plane load did not end");
    end
    wait_edges(200);

    // Late lines first, so that a line that misses the partition finds the
    // pre-slot store holding a whole line of an earlier trial.
    for (int offset = last_offset; offset >= first_offset; offset--) run_trial(offset);

    model_count = 0;
    rule_count = 0;
    model_list = "";
    rule_list = "";
    foreach (offsets[k]) begin
      if (model_faults[k] != "") begin
        model_count++;
        model_list = {model_list, model_list == "" ? "" : " ", $sformatf("%0d", offsets[k])};
      end
      if (rule_faults[k] != "") begin
        rule_count++;
        rule_list = {rule_list, rule_list == "" ? "" : " ", $sformatf("%0d", offsets[k])};
      end
    end
    sweep = sweep_fault(boundary);
    $display("powerup: %0d trials at offsets %0d to %0d, pre-slot line valid from offset %s, %0d differ from the model, %0d break the rule%s",
             offsets.size(), first_offset, last_offset, boundary == NEVER ? "none" : $sformatf("%0d", boundary), model_count,
             rule_count + (sweep != "" ? 1 : 0), sweep == "" ? "" : {"; ", sweep});
    if (rule_count > 0 || sweep != "")
      $display("BENCH FAIL powerup rule: %0d of %0d trials (offsets %s)%s", rule_count, offsets.size(), rule_list, sweep == "" ? "" : {"; ", sweep});
    if (model_count > 0)
      $display("BENCH FAIL powerup model: %0d of %0d trials (offsets %s)", model_count, offsets.size(), model_list);
    if (rule_count > 0 || sweep != "" || model_count > 0) $error("powerup sweep failed");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
