`timescale 1ns/1ps

module dmc_tb;
  import dmc_model_pkg::*;

  localparam int SCAN_CHAINS = 20;
  localparam int STATUS_STALE_RING = 22;

  string test = "bypass";
  int seed = 1;
  real pix_period = 8.0;
  real ring_period = 50.0;
  real ring_phase = 13.0;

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
  wire pwr_sw_good;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  model_set models;
  rng random;

  int pix_edge = 0;
  int ring_edge = 0;
  int pix_since_release = 0;
  int ring_since_release = 0;

  // reporting

  int checked_cycles = 0;
  int checked_valid = 0;
  int checked_bypass_cycles = 0;
  int lines_corrected = 0;
  int lines_unchanged = 0;
  int latency_max = 0;
  int latency_lines = 0;
  int ring_bytes_checked = 0;
  int ring_reads_checked = 0;
  int status_bits_checked = 0;
  int notready_reads = 0;
  int plane_words_taken = 0;
  int first_pixels = 0;
  int reset_cycles_checked = 0;

  bit failed = 0;
  int diagnose = 0;
  string trial_name = "";

  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    if (trial_name != "") message = {message, "; trial: ", trial_name};
    $display("BENCH FAIL %s (at %0.1f ns, pixel cycle %0d, test %s, seed %0d)", message, $realtime, pix_edge, test, seed);
    $finish;
  endfunction

  function automatic void say(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // A trial that judges a whole frame holds the faults of the model, STATUS
  // and NOTREADY until its own verdict is printed, and fails on the first.
  bit holding = 0;
  string held = "";

  function automatic void fault(string message);
    if (!holding) fail(message);
    else if (held == "") held = $sformatf("%s (at %0.1f ns, pixel cycle %0d)", message, $realtime, pix_edge);
  endfunction

  // clocks


  function automatic int ring_to_pix(int ring_cycles);
    return int'(real'(ring_cycles) * ring_period / pix_period) + 1;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "bypass";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 8.0;
    if (!$value$plusargs("diagnose=%d", diagnose)) diagnose = 0;
    random = new(64'(seed) * 64'd7919 + 64'(test.len()) * 64'd104729 + 64'(test.getc(0)));
    ring_period = 50.0 + 0.001 * real'(random.between(-150, 150));
    ring_phase = 3.0 + 0.001 * real'(random.between(0, 43000));
    models = new;
    fork
      forever #(pix_period / 2.0) clk_pix = ~clk_pix;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) clk_ring = ~clk_ring;
      end
    join_none
  end

  // pixel stimulus

  class line_plan;
    bit frame = 0;
    bit slot = 0;
    int cycles = 0;
    int gap = 0;
    int hole_at = -1;
    int hole = 0;
    int hole_ring = 0;
    int stray_at = -1;
    int frame_id = 0;
    int number = 0;
  endclass

  line_plan plans[$];
  line_plan driving;
  int drive_gap = 0;
  int drive_index = 0;
  int drive_hole = 0;
  int driven_frame = -1;
  int driven_line = -1;
  int driven_line_edge = 0;
  int frames_planned = 0;
  bit stray_markers = 1;
  int extreme_percent = 5;
  logic next_valid = '0;
  logic next_line = '0;
  logic next_frame = '0;
  logic next_slot = '0;
  logic [DATA_BITS-1:0] next_data = '0;

  function automatic bit [9:0] random_color();
    if (random.chance(extreme_percent)) return random.chance(50) ? 10'd0 : 10'd1023;
    return 10'(random.next());
  endfunction

  function automatic bit [DATA_BITS-1:0] random_pixels();
    bit [DATA_BITS-1:0] data;
    for (int lane = 0; lane < LANES; lane++)
      data[PIXEL_BITS*lane +: PIXEL_BITS] = {random_color(), random_color(), random_color()};
    return data;
  endfunction

  function automatic void plan_pixel_cycle();
    next_valid = 0;
    next_line = 0;
    next_frame = 0;
    next_slot = 0;
    next_data = random_pixels();
    if (driving == null && plans.size() > 0) begin
      driving = plans.pop_front();
      drive_gap = driving.gap;
      drive_index = 0;
      drive_hole = driving.hole;
    end
    if (driving != null) begin
      if (drive_gap > 0) drive_gap--;
      // a hole also lasts until ring edge hole_ring
      else if (drive_index == driving.hole_at && (drive_hole > 0 || ring_edge < driving.hole_ring)) begin
        if (drive_hole > 0) drive_hole--;
      end else begin
        next_valid = 1;
        if (drive_index == 0) begin
          next_line = 1;
          next_frame = driving.frame;
          next_slot = driving.slot;
          driven_frame = driving.frame_id;
          driven_line = driving.number;
          driven_line_edge = pix_edge;
        end
        if (drive_index == driving.stray_at) begin
          next_frame = 1;
          next_slot = 1;
        end
        drive_index++;
        if (drive_index >= driving.cycles) driving = null;
      end
    end
    if (!next_valid && stray_markers) begin
      next_line = random.chance(4);
      next_frame = random.chance(4);
      next_slot = random.chance(4);
    end
  endfunction

  function automatic line_plan add_line(int frame_id, int number, bit frame, bit slot, int cycles, int gap);
    line_plan plan = new;
    plan.frame = frame;
    plan.slot = slot;
    plan.cycles = cycles;
    plan.gap = gap;
    plan.hole_at = -1;
    plan.hole = 0;
    plan.hole_ring = 0;
    plan.stray_at = -1;
    plan.frame_id = frame_id;
    plan.number = number;
    plans.push_back(plan);
    return plan;
  endfunction

  // full lines with gap idle cycles before each, slots on the listed lines
  function automatic int add_frame(int lines, int gap, int slot_lines[$], int first_gap = 40);
    int id = frames_planned++;
    for (int number = 0; number < lines; number++) begin
      bit slot = 0;
      foreach (slot_lines[k])
        if (slot_lines[k] == number) slot = 1;
      void'(add_line(id, number, number == 0, slot, LINE_CYCLES, number == 0 ? first_gap : gap));
    end
    return id;
  endfunction

  // short lines that keep frames moving while the output is the bypass
  function automatic int add_filler_frame(int lines, int cycles);
    int id = frames_planned++;
    for (int number = 0; number < lines; number++)
      void'(add_line(id, number, number == 0, 0, cycles, MIN_GAP + random.below(40)));
    return id;
  endfunction

  // line 0 full, the others short
  function automatic int add_short_frame(int lines);
    int id = frames_planned++;
    for (int number = 0; number < lines; number++)
      void'(add_line(id, number, number == 0, 0, number == 0 ? LINE_CYCLES : random.between(6, 40), number == 0 ? 0 : MIN_GAP));
    return id;
  endfunction

  task automatic wait_line(int frame_id, int number);
    int limit = pix_edge + 3_000_000;
    while (!(driven_frame > frame_id || (driven_frame == frame_id && driven_line >= number))) begin
      @(posedge clk_pix);
      if (pix_edge > limit) fail($sformatf("frame %0d line %0d was never driven", frame_id, number));
    end
  endtask

  task automatic wait_plans();
    int limit = pix_edge + 3_000_000;
    while (plans.size() > 0 || driving != null) begin
      @(posedge clk_pix);
      if (pix_edge > limit) fail("the pixel plans never ran out");
    end
  endtask

  task automatic pix_cycles(int count);
    repeat (count) @(posedge clk_pix);
  endtask

  task automatic wait_until(int cycle);
    while (pix_edge < cycle) @(posedge clk_pix);
  endtask

  // plane load port

  bit [63:0] word_queue[$];
  bit last_queue[$];
  int stall_percent = 20;
  int load_index = 0;
  bit load_finished = 0;
  int ready_grace_until = NEVER;
  bit stash_take = 0;
  int loads_completed = 0;
  int loaded_cycle = 0;
  bit load_lost_allowed = 0;

  function automatic void queue_load(plane_image image, int words, int stalls);
    word_queue.delete();
    last_queue.delete();
    stall_percent = stalls;
    for (int index = 0; index < words; index++) begin
      word_queue.push_back(image.encode(index));
      last_queue.push_back(index == words - 1);
    end
  endfunction

  task automatic wait_load(int done_before);
    int limit = pix_edge + 200_000;
    while (loads_completed < done_before + 1) begin
      @(posedge clk_pix);
      if (pix_edge > limit) fail($sformatf("the plane load stopped at word %0d", load_index));
    end
  endtask

  // a load whose last word is held back until push_held_back
  bit [63:0] held_word = '0;
  int held_loads = 0;

  task automatic load_held_back(plane_image image, int stalls);
    held_loads = loads_completed;
    queue_load(image, STORE_WORDS, stalls);
    held_word = word_queue.pop_back();
    void'(last_queue.pop_back());
    while (word_queue.size() > 0) @(posedge clk_pix);
  endtask

  task automatic push_held_back();
    word_queue.push_back(held_word);
    last_queue.push_back(1);
    wait_load(held_loads);
  endtask

  // pixel-side events from the ring and the supply

  typedef enum int {EV_SNAPSHOT, EV_RING_RESET, EV_LOAD, EV_CLEAR, EV_POWER_REQUEST, EV_POWER_GOOD,
                    EV_DOWN, EV_POWER_OFF, EV_FAULT, EV_NOTREADY_READ} event_kind_t;

  class bench_event;
    event_kind_t kind = EV_SNAPSHOT;
    int first = 0;
    int last = 0;
    int value = 0;
    config_t set = '0;
  endclass

  bench_event events[$];

  function automatic void post(event_kind_t kind, int first, int last, int value);
    bench_event item = new;
    item.kind = kind;
    item.first = first;
    item.last = last;
    item.value = value;
    events.push_back(item);
  endfunction

  // supply switch and its expectations

  typedef enum int {PW_OFF, PW_UP, PW_DOWN, PW_FAULT} bench_power_t;

  logic switch_state = 0;
  bit supply_fault = 0;
  real switch_on_delay = 120.0;
  real switch_off_delay = 70.0;
  int switch_generation = 0;
  bit power_checks = 0;
  bench_power_t power_state = PW_OFF;
  bit rise_expected = 0;
  bit rise_optional = 0;
  int rise_deadline = 0;
  bit rise_after_fall = 0;
  int fault_deadline = 0;
  int fault_out_from = NEVER;
  int fault_input_before = -1;
  int last_rise_edge = 0;
  int last_fall_edge = 0;
  int last_good_edge = 0;
  int rises_seen = 0;
  string rise_unexpected = "";
  bit commit_while_up = 0;

  assign pwr_sw_good = switch_state & ~supply_fault;

  always @(pwr_sw_en) begin
    switch_generation++;
    fork
      automatic int generation = switch_generation;
      automatic logic target = pwr_sw_en === 1'b1;
      begin
        #(target ? switch_on_delay : switch_off_delay);
        if (generation == switch_generation) switch_state = target;
      end
    join_none
  end

  // The transfer between the clocks runs without a break between resets, one
  // round trip every TRANSFER_RING ring cycles. The rise of pwr_sw_en comes
  // less than a ring cycle after the ring edge of the round trip that carried
  // the CTRL write, so that edge gives the phase of every later round trip.
  localparam int TRANSFER_RING = 6;
  int transfer_edge = -1;

  always @(posedge pwr_sw_en) if (power_checks) begin
    if (pwr_sw_en !== 1'b1) fail("pwr_sw_en is unknown");
    if (!rise_expected) fail({"pwr_sw_en rose without a CTRL write that asks for the domain", rise_unexpected});
    transfer_edge = ring_edge;
    rise_expected = 0;
    rise_optional = 0;
    commit_while_up = 0;
    power_state = PW_UP;
    last_rise_edge = pix_edge;
    rises_seen++;
    post(EV_POWER_REQUEST, pix_edge, pix_edge, 0);
    if (pwr_sw_good === 1'b1) begin
      last_good_edge = pix_edge;
      post(EV_POWER_GOOD, pix_edge, pix_edge, 0);
    end
    say("pwr_sw_en rose");
  end

  always @(negedge pwr_sw_en) if (power_checks) begin
    last_fall_edge = pix_edge;
    if (pwr_sw_en !== 1'b0) fail("pwr_sw_en is unknown");
    if (rst_pix_n !== 1'b1) power_state = PW_OFF;
    else if (power_state == PW_FAULT) begin
      power_state = PW_OFF;
      say("pwr_sw_en fell after the supply fault");
    end else if (power_state == PW_DOWN) begin
      power_state = PW_OFF;
      post(EV_POWER_OFF, pix_edge, pix_edge, 0);
      say("pwr_sw_en fell after the request to go off");
      // OFF waits one or two round trips of the transfer for a snapshot that
      // a COMMIT left waiting in the ring
      if (rise_after_fall) begin
        rise_after_fall = 0;
        rise_expected = 1;
        rise_deadline = pix_edge + (commit_while_up ? ring_to_pix(2 * TRANSFER_RING + 8) : 64);
      end
    end else fail("pwr_sw_en fell without a request, a fault or a reset");
  end

  always @(posedge pwr_sw_good) if (power_checks && power_state == PW_UP) begin
    last_good_edge = pix_edge;
    post(EV_POWER_GOOD, pix_edge, pix_edge, 0);
  end

  always @(pwr_sw_good) if (power_checks) status_set(ST_SUPPLY_GOOD, pwr_sw_good === 1'b1, pix_edge + 4);

  // supply fault a quarter cycle after a rising edge
  task automatic supply_fault_now();
    @(posedge clk_pix);
    #(pix_period / 4.0);
    supply_fault = 1;
    fault_out_from = pix_edge + 1;
    fault_input_before = pix_edge;
    fault_deadline = pix_edge + 24;
    if (power_state == PW_UP || power_state == PW_DOWN) power_state = PW_FAULT;
    else fail("supply fault injected while the domain was off");
    post(EV_FAULT, pix_edge, pix_edge, 0);
    status_set(ST_POWER_ERROR, 1, pix_edge + 40);
    say("pwr_sw_good dropped");
  endtask

  // input rule of the frame timing, checked on the stimulus while the domain
  // is on. A run that breaks it on purpose waives it for that case.
  int rule_lines = 0;
  int rule_frame_lines = 0;
  bit commit_waiting = 0;
  bit commit_armed = 0;
  bit commit_covered = 0;
  bit waive_short_frames = 0;
  int short_frame_breaks = 0;

  function automatic void check_input_rules();
    bit domain = power_state != PW_OFF;
    int copy_first;
    int copy_last;
    if (next_valid && next_line) begin
      if (next_frame) begin
        if (domain && commit_waiting && commit_covered && rule_lines < models.histories[0].frame_lines) begin
          short_frame_breaks++;
          if (!waive_short_frames)
            fail($sformatf("stimulus: frame of %0d lines, below FRAME_LINES %0d, while a COMMIT waits", rule_lines, models.histories[0].frame_lines));
        end
        rule_lines = 0;
        rule_frame_lines = frame_lines_of(models.histories[0].set);
        commit_armed = 0;
        commit_covered = commit_waiting;
      end
      copy_first = 16 * (last_node_row(rule_frame_lines) - 2);
      copy_last = 16 * (last_node_row(rule_frame_lines) - 1);
      if (rule_lines == copy_first && commit_waiting) commit_armed = 1;
      if (rule_lines == copy_last && commit_armed) begin
        commit_waiting = 0;
        commit_armed = 0;
      end
      rule_lines++;
    end
    if (!domain) begin
      commit_waiting = 0;
      commit_armed = 0;
    end
  endfunction

  // supply fault within the last nanosecond before a rising edge: the output
  // cycle of that edge may be mixed and is left out of the comparison
  int fault_skip = NEVER;

  task automatic supply_fault_late();
    @(posedge clk_pix);
    #(pix_period - 0.05 - 0.001 * real'(random.below(950)));
    supply_fault = 1;
    fault_skip = pix_edge + 1;
    fault_out_from = pix_edge + 2;
    fault_input_before = pix_edge;
    fault_deadline = pix_edge + 24;
    if (power_state == PW_UP || power_state == PW_DOWN) power_state = PW_FAULT;
    else fail("supply fault injected while the domain was off");
    post(EV_FAULT, pix_edge, pix_edge, 0);
    status_set(ST_POWER_ERROR, 1, pix_edge + 40);
    say("pwr_sw_good dropped just before a clk_pix edge");
  endtask

  // STATUS: expected value of each bit (-1 unknown) and the pixel cycle from
  // which it holds; the pixel-side bits may be 16 ring cycles old

  int status_value [8] = '{default: 0};
  int status_since [8] = '{default: 0};

  function automatic void status_set(int position, int value, int since);
    if (status_value[position] != value) begin
      status_value[position] = value;
      status_since[position] = since;
    end else if (value >= 0 && since > status_since[position] && since > pix_edge) status_since[position] = since;
  endfunction

  function automatic void status_clear_all(int since);
    for (int position = 0; position < 8; position++)
      if (position != ST_COMMIT_PENDING && position != ST_SUPPLY_GOOD) status_set(position, 0, since);
  endfunction

  function automatic void status_from_models();
    status_set(ST_DOMAIN_ON, models.agreed(ST_DOMAIN_ON), pix_edge);
    status_set(ST_CORRECTED, models.agreed(ST_CORRECTED), pix_edge);
    status_set(ST_PLANES_VALID, models.agreed(ST_PLANES_VALID), pix_edge);
    status_set(ST_SEQ_BUSY, (power_state == PW_OFF && !rise_expected) ? 0 : models.agreed(ST_SEQ_BUSY), pix_edge);
  endfunction

  // A STATUS value taken at least STATUS_LAG_RING ring cycles after
  // planes_valid_from and before planes_valid_until must show planes_valid.
  // The value is taken when byte 2 arrives, two ring cycles before the read
  // ends.
  localparam int STATUS_LAG_RING = 16;
  int planes_valid_from = NEVER;
  int planes_valid_until = NEVER;
  int planes_valid_checked = 0;
  string planes_valid_what = "";

  // STATUS values and the pixel cycles at which they were taken
  bit status_logging = 0;
  int status_taken[$];
  bit [15:0] status_values[$];

  function automatic void planes_valid_check(bit [15:0] value);
    int taken = pix_edge - ring_to_pix(2);
    if (planes_valid_from == NEVER || taken < planes_valid_from + ring_to_pix(STATUS_LAG_RING) || taken >= planes_valid_until) return;
    status_bits_checked++;
    planes_valid_checked++;
    if (!value[ST_PLANES_VALID])
      fail($sformatf("%s: STATUS reads %h, planes_valid 0 in a value taken %0d cycles after the frame start, expected 1 from %0d clk_ring cycles after it",
                     planes_valid_what, value, taken - planes_valid_from, STATUS_LAG_RING));
  endfunction

  function automatic void status_check(bit [15:0] value);
    int stale = ring_to_pix(STATUS_STALE_RING);
    if (value[15:8] != 0) fail($sformatf("STATUS reads %h, with bits above 7 set", value));
    for (int position = 0; position < 8; position++)
      if (status_value[position] >= 0 && pix_edge - status_since[position] >= stale) begin
        status_bits_checked++;
        if (value[position] != status_value[position][0])
          fault($sformatf("STATUS bit %0d reads %0d, expected %0d (STATUS %h)", position, value[position], status_value[position], value));
      end
  endfunction

  // ring node: working copy of the register file and the frames on the wire

  config_t work = '0;
  bit domain_request = 0;
  int ctrl_edge = 0;
  int snapshots_made = 0;

  class ring_frame;
    bit [7:0] bytes[$];
    bit done = 0;
    bit lost = 0;
    bit [15:0] value = '0;
  endclass

  ring_frame ring_queue[$];
  ring_frame ring_driving;
  int ring_position = 0;
  int ring_idle_left = 0;
  ring_frame ring_driven;
  logic stash_ring_valid = '0;
  logic [7:0] stash_ring_data = '0;
  ring_frame stash_ring_frame;
  bit expect_ring_valid = 0;
  bit [7:0] expect_ring_data = '0;
  bit node_armed = 0;
  ring_frame node_frame;
  ring_frame node_last;
  bit [7:0] node_bytes[$];
  bit [7:0] node_out[$];
  int ring_idle_cycles = 1;

  function automatic bit [15:0] register_value(bit [7:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CTRL: return {15'd0, domain_request};
      REG_FRAME_LINES: return {5'd0, work.frame_lines};
      REG_PLANE_RANGE: return {4'd0, work.plane_range};
      REG_PWR_DELAY: return work.pwr_delay;
      default: begin
        if (address >= REG_ZONE_GAIN && address < REG_ZONE_GAIN + 16) return {8'd0, work.zone_gain[address - REG_ZONE_GAIN]};
        if (address >= REG_DECAY && address < REG_DECAY + 16) return {8'd0, work.decay[address - REG_DECAY]};
        return 16'd0;
      end
    endcase
  endfunction

  // ID: block code, revision of the function in bits 7 to 4 and lane count
  localparam bit [3:0] ID_REVISION = ID_VALUE[7:4];

  function automatic void check_id(bit [15:0] value, string what);
    if (value[7:4] != ID_REVISION)
      fail($sformatf("%s: ID reads %h, function revision %0d in bits 7 to 4, expected %0d", what, value, value[7:4], ID_REVISION));
    if (value != ID_VALUE)
      fail($sformatf("%s: ID reads %h, expected %h (function revision %0d, %0d lanes)", what, value, ID_VALUE, ID_REVISION, LANES));
  endfunction

  // A CTRL, LOAD or CLEAR write whose frame ends while rst_pix_n is asserted
  // is lost. In the first cycles after the release it may be lost or not, so
  // the stimulus keeps such writes COMMAND_RELEASE_RING cycles away from it.
  localparam int COMMAND_RELEASE_RING = 30;
  int pix_release_ring = 0;
  real executed_at = 0.0;
  int executed_edge = 0;
  int executed_pix = 0;

  function automatic bit command_lost(bit [7:0] address);
    if (address != REG_CTRL && address != REG_LOAD && address != REG_CLEAR) return 0;
    if (rst_pix_n !== 1'b1) begin
      say($sformatf("write to register %h during rst_pix_n, lost with it", address));
      return 1;
    end
    if (ring_edge - pix_release_ring < COMMAND_RELEASE_RING)
      fail($sformatf("stimulus: write to register %h %0d clk_ring cycles after the release of rst_pix_n, fewer than %0d",
                     address, ring_edge - pix_release_ring, COMMAND_RELEASE_RING));
    return 0;
  endfunction

  function automatic void execute_write(bit [7:0] address, bit [15:0] data);
    int first = pix_edge;
    int last = pix_edge + ring_to_pix(17) + 6;
    executed_at = $realtime;
    executed_edge = ring_edge;
    executed_pix = pix_edge;
    if (command_lost(address)) begin
      if (address == REG_CTRL) domain_request = data[0];
      return;
    end
    case (address)
      REG_CTRL: begin
        ctrl_edge = ring_edge;
        domain_request = data[0];
        if (data[0]) begin
          if (power_state == PW_OFF && !rise_expected) begin
            rise_expected = 1;
            rise_optional = 0;
            rise_deadline = last + 8;
          end else if (power_state == PW_DOWN) rise_after_fall = 1;
        end else if (power_state == PW_UP) begin
          power_state = PW_DOWN;
          post(EV_DOWN, first, last, 0);
        end
      end
      REG_LOAD: begin
        post(EV_LOAD, first, last, 0);
        load_index = 0;
        load_finished = 0;
        ready_grace_until = last + 64;
        status_set(ST_PLANES_LOADED, 0, last);
      end
      REG_COMMIT: begin
        bench_event item = new;
        if (power_state != PW_OFF) commit_while_up = 1;
        if (power_state == PW_UP) begin
          commit_waiting = 1;
          commit_covered = 0;
        end
        status_set(ST_COMMIT_PENDING, -1, pix_edge);
        item.kind = EV_SNAPSHOT;
        item.first = first;
        item.last = last;
        item.value = snapshots_made++;
        item.set = work;
        events.push_back(item);
      end
      REG_CLEAR: begin
        post(EV_CLEAR, first, last, int'(data[1:0]));
        if (data[0]) status_set(ST_POWER_ERROR, 0, last);
      end
      REG_FRAME_LINES: work.frame_lines = data[10:0];
      REG_PLANE_RANGE: work.plane_range = data[11:0];
      REG_PWR_DELAY: work.pwr_delay = data;
      default: begin
        if (address >= REG_ZONE_GAIN && address < REG_ZONE_GAIN + 16) work.zone_gain[address - REG_ZONE_GAIN] = data[7:0];
        if (address >= REG_DECAY && address < REG_DECAY + 16) work.decay[address - REG_DECAY] = data[7:0];
      end
    endcase
  endfunction

  // a frame has ended on the input; every byte it sent out has been seen
  function automatic void finish_frame();
    int count = node_bytes.size();
    bit ours = node_bytes[0][6:0] == RING_NODE;
    bit write = node_bytes[0][7];
    bit [7:0] address = count > 1 ? node_bytes[1] : 8'd0;
    bit [15:0] value = register_value(address);
    bit special = address == REG_STATUS || address == REG_NOTREADY;
    if (node_out.size() != count) fail($sformatf("ring frame of %0d bytes left as %0d bytes", count, node_out.size()));
    if (node_frame != null && node_frame.bytes != node_bytes)
      fail($sformatf("ring frame %p went in as %p", node_frame.bytes, node_bytes));
    if (count == 4 && ours && !write && address == REG_ID) check_id({node_out[2], node_out[3]}, "ring read");
    for (int index = 0; index < count; index++) begin
      bit [7:0] replaced = index == 2 ? value[15:8] : value[7:0];
      ring_bytes_checked++;
      if (ours && !write && (index == 2 || index == 3)) begin
        if (count == 4) begin
          if (!special && node_out[index] != replaced)
            fail($sformatf("read of register %h: byte %0d is %h, expected %h", address, index, node_out[index], replaced));
        end else if (!special && node_out[index] != node_bytes[index] && node_out[index] != replaced)
          fail($sformatf("read frame of %0d bytes: byte %0d left as %h, neither %h nor %h%s", count, index, node_out[index], node_bytes[index], replaced,
                         address == REG_ID ? $sformatf(" (ID with function revision %0d)", ID_REVISION) : ""));
      end else if (node_out[index] != node_bytes[index])
        fail($sformatf("ring byte %0d of a frame left as %h, expected %h unchanged", index, node_out[index], node_bytes[index]));
    end
    if (count == 4 && ours) begin
      if (write) execute_write(address, {node_bytes[2], node_bytes[3]});
      else begin
        bit [15:0] read = {node_out[2], node_out[3]};
        ring_reads_checked++;
        if (address == REG_STATUS) begin
          planes_valid_check(read);
          status_check(read);
          if (status_logging) begin
            status_taken.push_back(pix_edge - ring_to_pix(2));
            status_values.push_back(read);
          end
        end
        if (address == REG_NOTREADY) begin
          notready_reads++;
          post(EV_NOTREADY_READ, pix_edge, pix_edge, int'(read));
        end
        if (node_frame != null) node_frame.value = read;
      end
    end
    if (node_frame != null) node_frame.done = 1;
  endfunction

  // bytes that left before a ring reset cut the frame off
  function automatic void check_partial();
    bit ours = node_bytes[0][6:0] == RING_NODE && !node_bytes[0][7];
    bit [15:0] value = node_bytes.size() > 1 ? register_value(node_bytes[1]) : 16'd0;
    for (int index = 0; index < node_out.size() && index < node_bytes.size(); index++) begin
      ring_bytes_checked++;
      if (node_out[index] != node_bytes[index] && !(ours && (index == 2 || index == 3)))
        fail($sformatf("ring byte %0d before a ring reset left as %h, expected %h", index, node_out[index], node_bytes[index]));
    end
  endfunction

  // Frames from concurrent processes are queued one at a time, in the order
  // of their tickets. A frame queued while another is on the wire was seen
  // to be started in the middle of it by one simulator's build of the driver.
  // A waiting sender wakes on ring_served, not on a level wait: a wait on
  // the count made every run of that simulator's build three times slower.
  int ring_tickets = 0;
  int ring_serving = 0;
  event ring_served;

  task automatic ring_send(ring_frame frame);
    int ticket = ring_tickets++;
    int limit;
    while (ring_serving != ticket) @(ring_served);
    limit = ring_edge + 20000;
    ring_queue.push_back(frame);
    while (!frame.done) begin
      @(posedge clk_ring);
      if (ring_edge > limit) fail("a ring frame was never sent");
    end
    ring_serving++;
    ->ring_served;
  endtask

  task automatic ring_bytes(bit [7:0] bytes[$], output ring_frame frame);
    frame = new;
    frame.bytes = bytes;
    ring_send(frame);
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] data);
    ring_frame frame;
    ring_bytes('{{1'b1, RING_NODE}, address, data[15:8], data[7:0]}, frame);
    if (frame.lost) fail($sformatf("write of %h to register %h was lost", data, address));
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] data);
    ring_frame frame;
    ring_bytes('{{1'b0, RING_NODE}, address, 8'h5a, 8'ha5}, frame);
    if (frame.lost) fail($sformatf("read of register %h was lost", address));
    data = frame.value;
  endtask

  task automatic expect_register(bit [7:0] address, bit [15:0] expected);
    bit [15:0] data;
    ring_read(address, data);
    if (data != expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic expect_status(bit [7:0] mask, bit [7:0] expected);
    bit [15:0] data;
    ring_read(REG_STATUS, data);
    if ((data[7:0] & mask) != (expected & mask))
      fail($sformatf("STATUS reads %h, expected %h under mask %h", data, expected, mask));
    status_bits_checked += $countones(mask);
  endtask

  task automatic read_notready(output int count);
    bit [15:0] data;
    ring_read(REG_NOTREADY, data);
    count = int'(data);
    say($sformatf("NOTREADY reads %0d", data));
  endtask

  // working copy: write every register of the set that differs
  task automatic program_set(config_t set);
    if (set.frame_lines != work.frame_lines) ring_write(REG_FRAME_LINES, {5'(random.next()), set.frame_lines});
    if (set.plane_range != work.plane_range) ring_write(REG_PLANE_RANGE, {4'(random.next()), set.plane_range});
    if (set.pwr_delay != work.pwr_delay) ring_write(REG_PWR_DELAY, set.pwr_delay);
    for (int k = 0; k < 16; k++)
      if (set.zone_gain[k] != work.zone_gain[k]) ring_write(REG_ZONE_GAIN + 8'(k), {8'(random.next()), set.zone_gain[k]});
    for (int k = 0; k < 16; k++)
      if (set.decay[k] != work.decay[k]) ring_write(REG_DECAY + 8'(k), {8'(random.next()), set.decay[k]});
  endtask

  task automatic commit();
    ring_write(REG_COMMIT, 16'(random.next()));
  endtask

  function automatic config_t random_set(int lines, int delay);
    config_t set = reset_config();
    set.frame_lines = 11'(lines);
    set.pwr_delay = 16'(delay);
    set.plane_range = 12'(random.next());
    for (int k = 0; k < 16; k++) begin
      set.zone_gain[k] = 8'(random.next());
      set.decay[k] = 8'(random.next());
    end
    return set;
  endfunction

  // resets

  logic stash_valid = '0;
  logic stash_line = '0;
  logic stash_frame = '0;
  logic stash_slot = '0;
  logic [DATA_BITS-1:0] stash_data = '0;
  bit input_taken [16] = '{default: 0};
  bit input_valid [16] = '{default: 0};
  bit input_line [16] = '{default: 0};
  bit input_frame [16] = '{default: 0};
  bit input_slot [16] = '{default: 0};
  bit [DATA_BITS-1:0] input_data [16] = '{default: 0};
  int input_id [16] = '{default: -1};

  event pix_reset_event;

  always @(negedge rst_pix_n) if (power_checks) begin
    transfer_edge = -1;
    // pixels in flight are lost
    for (int slot = 0; slot < 16; slot++) input_taken[slot] = 0;
    post(EV_POWER_OFF, -1, -1, 0);
    word_queue.delete();
    last_queue.delete();
    load_index = 0;
    load_finished = 0;
    if (power_state != PW_OFF) power_state = PW_OFF;
    rise_expected = 0;
    rise_after_fall = 0;
    fault_out_from = NEVER;
    status_clear_all(pix_edge);
    -> pix_reset_event;
  end

  always @(posedge rst_pix_n) begin
    if (power_checks) say($sformatf("rst_pix_n released after pixel edge %0d", pix_edge));
    pix_release_ring = ring_edge;
    ready_grace_until = pix_edge + 6;
    for (int position = 0; position < 8; position++)
      if (status_value[position] >= 0 && status_since[position] < pix_edge + 3) status_since[position] = pix_edge + 3;
  end

  always @(negedge rst_ring_n) if (power_checks) begin
    transfer_edge = -1;
    post(EV_RING_RESET, pix_edge, pix_edge, 0);
    commit_waiting = 0;
    commit_armed = 0;
    work = reset_config();
    domain_request = 0;
    status_set(ST_COMMIT_PENDING, 0, pix_edge);
    for (int position = 0; position < 8; position++)
      if (status_value[position] >= 0) status_since[position] = pix_edge + ring_to_pix(8);
    if (rise_expected) rise_optional = 1;
  end

  // assert at a random point of a cycle; release at least length cycles later
  task automatic pix_reset(int length);
    real spot = 0.5 + 0.001 * real'(random.below(int'(pix_period * 500.0)));
    @(posedge clk_pix);
    #(spot);
    rst_pix_n = 0;
    repeat (length) @(posedge clk_pix);
    #(spot + 0.001 * real'(random.below(int'(pix_period * 1000.0) - int'(spot * 1000.0) - 500)));
    rst_pix_n = 1;
  endtask

  task automatic ring_reset(int length);
    real spot = 1.0 + 0.001 * real'(random.below(int'(ring_period * 500.0)));
    @(posedge clk_ring);
    #(spot);
    rst_ring_n = 0;
    repeat (length) @(posedge clk_ring);
    #(spot + 0.001 * real'(random.below(int'(ring_period * 1000.0) - int'(spot * 1000.0) - 1000)));
    rst_ring_n = 1;
    repeat (4) @(posedge clk_ring);
  endtask

  // pixel clock: inputs are taken at the rising edge, outputs read at the falling one

  int line_inputs[$];
  bit checking = 0;
  int last_pixel_edge = 0;

  // input cycles of a line whose checked output cycles are counted
  int watched_first = NEVER;
  int watched_last = NEVER;
  int watched_checked = 0;

  int out_line_first = -1;
  int out_line_last = 0;
  int out_line_cycles = 0;
  bit out_line_changed = 0;
  bit measuring = 0;
  longint measured_pixels = 0;
  longint measured_cycles = 0;
  int measured_lines = 0;
  real mark_from = 0.0;
  real mark_to = 0.0;

  // output lines with their input pixels, and the model's view of each line
  class line_record;
    bit frame = 0;
    bit slot = 0;
    bit [DATA_BITS-1:0] pixels_in[$];
    bit [DATA_BITS-1:0] pixels_out[$];
  endclass

  bit recording = 0;
  line_record records[$];
  int model_lines[$];

  function automatic void record_output(bit line, bit frame, bit slot, bit [DATA_BITS-1:0] data_in, bit [DATA_BITS-1:0] data_out);
    line_record item;
    if (line) begin
      item = new;
      item.frame = frame;
      item.slot = slot;
      records.push_back(item);
    end
    if (records.size() == 0) return;
    item = records[$];
    item.pixels_in.push_back(data_in);
    item.pixels_out.push_back(data_out);
  endfunction

  // r of the line just started if it is ready, -1 if not, -2 if the
  // histories differ
  function automatic int model_line_state();
    int state = -3;
    foreach (models.histories[k]) begin
      int mine = models.histories[k].line_ready ? models.histories[k].rows_since_slot : -1;
      if (state == -3) state = mine;
      else if (state != mine) state = -2;
    end
    return state;
  endfunction

  function automatic void apply_events();
    while (events.size() > 0) begin
      bench_event item = events.pop_front();
      case (item.kind)
        EV_SNAPSHOT: begin
          snapshot s = new;
          s.id = item.value;
          s.set = item.set;
          s.arrive_min = item.first;
          s.arrive_max = item.last;
          s.drop = NEVER;
          models.env.snapshots.push_back(s);
        end
        EV_RING_RESET: begin
          foreach (models.env.snapshots[k])
            if (models.env.snapshots[k].drop == NEVER) models.env.snapshots[k].drop = item.first;
        end
        EV_LOAD: begin
          load_command command = new;
          foreach (models.env.snapshots[k])
            if (models.env.snapshots[k].arrive_min < item.first && models.env.snapshots[k].drop == NEVER) load_snapshot = models.env.snapshots[k].id;
          command.arrive_min = item.first;
          command.arrive_max = item.last;
          models.env.loads.push_back(command);
          models.env.load_done = NEVER;
        end
        EV_CLEAR: if (item.value[1]) begin
          clear_command command = new;
          command.arrive_min = item.first;
          command.arrive_max = item.last;
          models.env.clears.push_back(command);
        end
        EV_POWER_REQUEST: if (!models.power_request(item.first)) fail($sformatf("no history allows the power-up: %s", models.last_note));
        EV_POWER_GOOD: models.power_good(item.first);
        EV_DOWN: models.down_request(item.first, item.last);
        EV_POWER_OFF: begin
          if (item.first < 0) models.restart();
          else if (!models.power_off(item.first)) fail(models.last_note);
        end
        EV_FAULT: models.fault(item.first);
        EV_NOTREADY_READ: if (rst_pix_n === 1'b1 && pix_since_release > 2 * ring_to_pix(20)) begin
          int window = ring_to_pix(24) + LINE_CYCLES + 64;
          if (!models.notready_read(item.value, item.first, window)) fault(models.last_note);
        end
        default: ;
      endcase
    end
  endfunction

  // The decoder asks for a copy before node row 0 of a new load, so a set
  // committed before the LOAD is in force for the first frame of that load.
  // The model copies only at a frame's copy point, and is told here.
  int load_snapshot = -1;

  function automatic void load_takes_set();
    snapshot taken;
    if (load_snapshot < 0) return;
    taken = models.env.find(load_snapshot);
    foreach (models.histories[k]) begin
      dmc_model history = models.histories[k];
      if (history.loads_seen == models.env.loads.size() && !history.planes_valid && history.set_id < load_snapshot && taken.drop == NEVER) begin
        history.set = taken.set;
        history.set_id = load_snapshot;
      end
    end
  endfunction

  function automatic void close_output_line(int cycle);
    if (out_line_first < 0) return;
    if (out_line_changed) lines_corrected++;
    else lines_unchanged++;
    if (measuring && out_line_changed) begin
      measured_pixels += longint'(out_line_cycles) * LANES;
      measured_cycles += longint'(out_line_last - out_line_first + 1);
      measured_lines++;
    end
    out_line_first = -1;
  endfunction

  always @(posedge clk_pix) begin
    int id;
    bit take;
    pix_edge++;
    id = pix_edge - 1;
    if (rst_pix_n !== 1'b1) pix_since_release = 0;
    else pix_since_release++;

    if (stash_valid === 1'b1) last_pixel_edge = pix_edge;
    take = stash_take && rst_pix_n === 1'b1 && pix_since_release >= 3;
    if (take) begin
      models.env.store.write(load_index, word_queue[0]);
      plane_words_taken++;
      load_index++;
      if (last_queue[0]) begin
        load_finished = 1;
        loads_completed++;
        loaded_cycle = id;
        models.env.load_done = id;
        status_set(ST_PLANES_LOADED, 1, pix_edge + 4);
      end
      void'(word_queue.pop_front());
      void'(last_queue.pop_front());
    end

    apply_events();

    input_id[id % 16] = id;
    input_taken[id % 16] = rst_pix_n === 1'b1 && pix_since_release >= 3;
    if (pix_since_release == 3 && stash_valid === 1'b1) first_pixels++;
    input_valid[id % 16] = stash_valid === 1'b1;
    input_line[id % 16] = stash_line === 1'b1;
    input_frame[id % 16] = stash_frame === 1'b1;
    input_slot[id % 16] = stash_slot === 1'b1;
    input_data[id % 16] = stash_data;
    if (input_taken[id % 16]) begin
      models.step(id, input_valid[id % 16], input_line[id % 16], input_frame[id % 16], input_slot[id % 16], stash_data);
      if (models.histories.size() > 48) fail($sformatf("the model holds %0d histories", models.histories.size()));
      if (input_valid[id % 16] && input_line[id % 16]) line_inputs.push_back(id);
      if (recording && input_valid[id % 16] && input_line[id % 16]) model_lines.push_back(model_line_state());
    end
    status_from_models();
    load_takes_set();

    plan_pixel_cycle();
    check_input_rules();
    pix_i_valid <= next_valid;
    pix_i_line <= next_line;
    pix_i_frame <= next_frame;
    pix_i_slot <= next_slot;
    pix_i_data <= next_data;

    if (!(plane_valid === 1'b1 && !take)) begin
      if (word_queue.size() > 0 && rst_pix_n === 1'b1 && !random.chance(stall_percent)) begin
        plane_valid <= 1;
        plane_data <= word_queue[0];
        plane_last <= last_queue[0];
      end else begin
        plane_valid <= 0;
        plane_data <= {random.next(), random.next()};
        plane_last <= random.chance(50);
      end
    end

    if (rise_expected && !rise_optional && pix_edge > rise_deadline) fail("pwr_sw_en did not rise after the CTRL write");
    if (rise_expected && rise_optional && pix_edge > rise_deadline) rise_expected = 0;
    if (power_state == PW_FAULT && pix_edge > fault_deadline) fail("pwr_sw_en did not fall after the supply fault");
    if (pix_edge % 32 == 0 && !models.deadlines(pix_edge)) fail(models.last_note);
  end

  always @(negedge clk_pix) begin
    int id;
    int source;
    id = pix_edge;
    source = id - LATENCY;

    if (checking) begin
      checked_cycles++;
      if (rst_pix_n !== 1'b1) begin
        reset_cycles_checked++;
        if ({pix_o_valid, pix_o_line, pix_o_frame, pix_o_slot} !== 4'b0 || pix_o_data !== '0)
          fail("pix_o is not low during rst_pix_n");
        if (plane_ready !== 1'b0) fail("plane_ready is not low during rst_pix_n");
        if (pwr_sw_en !== 1'b0) fail("pwr_sw_en is not low during rst_pix_n");
        line_inputs.delete();
        close_output_line(id);
      end else if (source >= 0 && input_id[source % 16] == source) begin
        int slot;
        bit valid;
        slot = source % 16;
        valid = input_taken[slot] && input_valid[slot];
        if (pix_o_valid !== valid || pix_o_line !== (valid && input_line[slot]) ||
            pix_o_frame !== (valid && input_frame[slot]) || pix_o_slot !== (valid && input_slot[slot]))
          fail($sformatf("markers %b%b%b%b, expected %b%b%b%b from input cycle %0d", pix_o_valid, pix_o_line, pix_o_frame, pix_o_slot,
                         valid, valid && input_line[slot], valid && input_frame[slot], valid && input_slot[slot], source));
        if (!valid) begin
          if (pix_o_data !== '0) fail($sformatf("pix_o_data is %h while pix_o_valid is low", pix_o_data));
        end else begin
          if ($isunknown(pix_o_data)) fail($sformatf("pix_o_data is unknown: %h", pix_o_data));
          checked_valid++;
          if (recording) record_output(pix_o_line, pix_o_frame, pix_o_slot, input_data[slot], pix_o_data);
          if (pix_o_line) begin
            close_output_line(id);
            if (line_inputs.size() == 0) fail("an output line has no input line");
            if (id - line_inputs[0] > latency_max) latency_max = id - line_inputs[0];
            if (id - line_inputs[0] != LATENCY) fail($sformatf("line latency %0d cycles", id - line_inputs[0]));
            void'(line_inputs.pop_front());
            latency_lines++;
            out_line_first = id;
            out_line_cycles = 0;
            out_line_changed = 0;
          end
          if (out_line_first >= 0) begin
            out_line_last = id;
            out_line_cycles++;
            if (pix_o_data != input_data[slot]) out_line_changed = 1;
          end
          if (id == fault_skip && source < fault_input_before) begin
            // mixed cycle of a late supply fault
          end else if (id >= fault_out_from && source < fault_input_before) begin
            checked_bypass_cycles++;
            if (pix_o_data !== input_data[slot])
              fail($sformatf("output %h after the supply fault, expected the bypass %h", pix_o_data, input_data[slot]));
          end else begin
            bit [DATA_BITS-1:0] expected;
            string where;
            int count;
            expected = models.predicted(source);
            where = models.histories[0].describe();
            count = models.histories.size();
            if (diagnose > 0 && !models.fits(source, pix_o_data)) begin
              diagnose--;
              for (int lane = 0; lane < LANES; lane++)
                if (pix_o_data[PIXEL_BITS*lane +: PIXEL_BITS] != expected[PIXEL_BITS*lane +: PIXEL_BITS])
                  $display("  mismatch: output %h expected %h, %s", pix_o_data[PIXEL_BITS*lane +: PIXEL_BITS], expected[PIXEL_BITS*lane +: PIXEL_BITS],
                           models.histories[0].explain(models.histories[0].predicted_x[source % 16] + lane, input_data[slot][PIXEL_BITS*lane +: PIXEL_BITS]));
              if (diagnose == 0) fail("diagnosis ended");
            end else if (!models.observe(source, pix_o_data)) begin
              if (held == "") begin
                for (int lane = 0; lane < LANES; lane++)
                  $display("  lane %0d: input %h output %h expected %h", lane, input_data[slot][PIXEL_BITS*lane +: PIXEL_BITS],
                           pix_o_data[PIXEL_BITS*lane +: PIXEL_BITS], expected[PIXEL_BITS*lane +: PIXEL_BITS]);
                for (int k = 1; k < count && k < 6; k++)
                  $display("  or %h from %s", models.histories[k].prediction[source % 16], models.histories[k].describe());
                for (int k = 0; k < count && k < 6; k++)
                  if (models.histories[k].predicted_x[source % 16] >= 0)
                    for (int lane = 0; lane < LANES; lane++)
                      $display("  history %0d lane %0d: %s", k, lane, models.histories[k].explain(models.histories[k].predicted_x[source % 16] + lane,
                               input_data[slot][PIXEL_BITS*lane +: PIXEL_BITS]));
              end
              fault($sformatf("pixel data of input cycle %0d fits none of %0d histories; first: %s", source, count, where));
            end else if (source >= watched_first && source <= watched_last) watched_checked++;
          end
        end
      end

      if (rst_pix_n === 1'b1) begin
        if (pwr_sw_en !== 1'b0 && pwr_sw_en !== 1'b1) fail("pwr_sw_en is unknown");
        if (plane_ready !== 1'b0 && plane_ready !== 1'b1) fail("plane_ready is unknown");
        if (pix_since_release < 2 && plane_ready !== 1'b0) fail("plane_ready is high while the loader is still in reset");
        if (load_finished && plane_ready !== 1'b0) fail("plane_ready is high after plane_last and before LOAD");
        if (!load_finished && !load_lost_allowed && pix_edge > ready_grace_until && plane_ready !== 1'b1)
          fail("plane_ready is low during a load outside the cycles after LOAD");
      end
    end

    stash_take = plane_valid === 1'b1 && plane_ready === 1'b1;
    stash_valid = pix_i_valid;
    stash_line = pix_i_line;
    stash_frame = pix_i_frame;
    stash_slot = pix_i_slot;
    stash_data = pix_i_data;
  end

  // ring clock

  always @(posedge clk_ring) begin
    ring_edge++;
    if (rst_ring_n !== 1'b1) ring_since_release = 0;
    else ring_since_release++;

    // the node's answer to the byte captured at this edge
    expect_ring_valid = 0;
    expect_ring_data = 8'h00;
    if (rst_ring_n !== 1'b1 || ring_since_release < 3) begin
      node_armed = 0;
      if (node_bytes.size() > 0) check_partial();
      if (node_bytes.size() > 0 && node_frame != null) node_frame.lost = 1;
      node_bytes.delete();
      node_out.delete();
      node_frame = null;
      if (stash_ring_frame != null) stash_ring_frame.lost = 1;
    end else if (!node_armed) begin
      if (stash_ring_valid === 1'b1) begin
        if (stash_ring_frame != null) stash_ring_frame.lost = 1;
      end else node_armed = 1;
    end else if (stash_ring_valid === 1'b1) begin
      expect_ring_valid = 1;
      expect_ring_data = stash_ring_data;
      if (node_bytes.size() == 0) node_frame = stash_ring_frame;
      node_bytes.push_back(stash_ring_data);
    end else if (node_bytes.size() > 0) begin
      finish_frame();
      node_bytes.delete();
      node_out.delete();
      node_frame = null;
    end
    if (stash_ring_valid === 1'b1) node_last = stash_ring_frame;
    else if (node_last != null) begin
      node_last.done = 1;
      node_last = null;
    end

    // drive the next byte
    ring_driven = null;
    if (ring_driving == null && ring_idle_left == 0 && ring_queue.size() > 0) begin
      ring_driving = ring_queue.pop_front();
      ring_position = 0;
    end
    if (ring_driving != null) begin
      ring_i_valid <= 1;
      ring_i_data <= ring_driving.bytes[ring_position];
      ring_driven = ring_driving;
      ring_position++;
      if (ring_position >= ring_driving.bytes.size()) begin
        ring_driving = null;
        ring_idle_left = ring_idle_cycles;
      end
    end else begin
      ring_i_valid <= 0;
      ring_i_data <= 8'(random.next());
      if (ring_idle_left > 0) ring_idle_left--;
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      if (rst_ring_n !== 1'b1) begin
        if (ring_o_valid !== 1'b0) fail("ring_o_valid is not low during rst_ring_n");
      end else begin
        if (ring_o_valid !== expect_ring_valid) fail($sformatf("ring_o_valid is %b, expected %b", ring_o_valid, expect_ring_valid));
        if (expect_ring_valid) begin
          if ($isunknown(ring_o_data)) fail("ring_o_data is unknown");
          node_out.push_back(ring_o_data);
        end
      end
    end
    stash_ring_valid = ring_i_valid;
    stash_ring_data = ring_i_data;
    stash_ring_frame = ring_i_valid === 1'b1 ? ring_driven : null;
  end

  // common steps

  task automatic reset_both();
    rst_pix_n = 0;
    rst_ring_n = 0;
    for (int position = 0; position < 8; position++) begin
      status_value[position] = position == ST_SUPPLY_GOOD ? 0 : -1;
      status_since[position] = 0;
    end
    work = reset_config();
    repeat (6) @(posedge clk_ring);
    power_checks = 1;
    checking = 1;
    status_clear_all(0);
    status_set(ST_COMMIT_PENDING, 0, 0);
    #(0.7 + 0.001 * real'(random.below(30000)));
    rst_ring_n = 1;
    #(0.3 + 0.001 * real'(random.below(7000)));
    rst_pix_n = 1;
    repeat (4) @(posedge clk_ring);
  endtask

  // CTRL=1 and the supply coming up; returns the pixel cycle of pwr_sw_good
  task automatic power_up(output int good);
    int limit;
    ring_write(REG_CTRL, 16'h0001);
    limit = pix_edge + ring_to_pix(40) + 200;
    while (power_state != PW_UP) begin
      @(posedge clk_pix);
      if (pix_edge > limit) fail("pwr_sw_en did not rise");
    end
    while (pwr_sw_good !== 1'b1) begin
      @(posedge clk_pix);
      if (pix_edge > limit + 1000) fail("pwr_sw_good did not rise");
    end
    good = pix_edge;
  endtask

  // first cycle at which a frame start must select the corrected path
  function automatic int corrected_from(int good, int delay);
    return good + delay + ON_SPREAD + DECODE_BOUND + 8;
  endfunction

  task automatic power_down();
    int limit;
    ring_write(REG_CTRL, 16'h0000);
    limit = pix_edge + 400000;
    while (power_state != PW_OFF) begin
      @(posedge clk_pix);
      if (pix_edge > limit) fail("the domain did not go off");
    end
  endtask

  task automatic load_planes(plane_image image, int words, int stalls, bit wait_done);
    int prior = loads_completed;
    queue_load(image, words, stalls);
    if (wait_done) wait_load(prior);
  endtask

  function automatic plane_image new_image(bit full_scale);
    plane_image image = new;
    image.generate_image(random, full_scale);
    return image;
  endfunction

  // lines seen corrected so far, the one still leaving included
  function automatic int corrected_lines();
    return lines_corrected + (out_line_first >= 0 && out_line_changed ? 1 : 0);
  endfunction

  task automatic expect_lines(int corrected_before, int minimum, string what);
    pix_cycles(LATENCY + 4);
    if (corrected_lines() - corrected_before < minimum)
      fail($sformatf("%s: %0d corrected lines, expected at least %0d", what, corrected_lines() - corrected_before, minimum));
  endtask

  // runs

  function automatic bit contains(string text, string word);
    for (int start = 0; start + word.len() <= text.len(); start++)
      if (text.substr(start, start + word.len() - 1) == word) return 1;
    return 0;
  endfunction

  // bypass traffic of any shape: short and long lines, holes, stray markers
  task automatic random_lines(int count);
    int id = frames_planned++;
    for (int number = 0; number < count; number++) begin
      line_plan plan = add_line(id, number, random.chance(20), random.chance(20), random.between(1, 900), random.between(0, 60));
      if (random.chance(20)) begin
        plan.hole_at = random.between(1, plan.cycles);
        plan.hole = random.between(1, 30);
      end
      if (random.chance(15)) plan.stray_at = random.between(1, plan.cycles);
    end
  endtask

  // keep filler frames coming until cycle, without starting one after last_start
  task automatic fillers_until(int cycle, int last_start);
    while (pix_edge < cycle) begin
      if (plans.size() == 0 && pix_edge + 600 < last_start) void'(add_filler_frame(3, random.between(8, 60)));
      @(posedge clk_pix);
    end
  endtask

  task automatic wait_power(bench_power_t state, int limit);
    int last = pix_edge + limit;
    while (power_state != state) begin
      @(posedge clk_pix);
      if (pix_edge > last) fail($sformatf("the supply did not reach state %s", state.name()));
    end
  endtask

  task automatic run_bypass();
    plane_image image = new_image(0);
    plane_image other = new_image(0);
    int prior;
    say("bypass with the domain off");
    expect_register(REG_ID, ID_VALUE);
    expect_status(8'hff, 8'h00);
    random_lines(30);
    prior = loads_completed;
    queue_load(image, 300, 30);
    wait_plans();
    wait_load(prior);
    pix_cycles(200);
    expect_status(8'hff, 8'h04);

    say("rst_pix_n in the middle of a line and of a plane load");
    random_lines(10);
    ring_write(REG_LOAD, 16'h0000);
    queue_load(image, STORE_WORDS, 30);
    wait_plans();
    void'(add_line(frames_planned++, 0, 1, 0, 4000, 30));
    pix_cycles(random.between(1500, 2500));
    prior = loads_completed;
    begin
      real spot = 0.5 + 0.001 * real'(random.below(7000));
      @(posedge clk_pix);
      #(spot);
      rst_pix_n = 0;
      pix_cycles(1);
      queue_load(image, 400, 0);
      repeat (random.between(39, 48)) @(posedge clk_pix);
      #(0.5 + 0.001 * real'(random.below(7000)));
      rst_pix_n = 1;
    end
    wait_load(prior);
    if (plane_words_taken < 1000) fail("the load was not under way at rst_pix_n");
    wait_plans();
    random_lines(10);
    wait_plans();
    expect_status(8'hff, 8'h04);

    say("LOAD and a short load");
    ring_write(REG_LOAD, 16'h1234);
    prior = loads_completed;
    queue_load(other, 100, 40);
    random_lines(10);
    wait_load(prior);
    wait_plans();

    say("ring reset alone and resets at their minimum length");
    random_lines(30);
    pix_cycles(random.between(200, 2000));
    ring_reset(random.between(4, 6));
    expect_register(REG_ID, ID_VALUE);
    pix_cycles(random.between(200, 2000));
    pix_reset(40);
    pix_cycles(random.between(100, 1500));
    ring_reset(4);
    pix_cycles(random.between(100, 1500));
    fork
      pix_reset(40);
      begin
        #(0.001 * real'(random.below(30000)));
        ring_reset(4);
      end
    join
    expect_register(REG_PWR_DELAY, 16'd256);
    wait_plans();
    if (lines_corrected != 0) fail("a line was corrected with the domain off");
    if (first_pixels == 0) fail("no pixel came in the third cycle after rst_pix_n");
    if (lines_unchanged < 60) fail("too few bypass lines");
  endtask

  // Taken at edge n, the last pixel leaves stage 0 at n + 1. idle_count
  // reaches 4,096 at n + 4,097, the bypass is selected for stage 0 at
  // n + 4,098, the last corrected-path flag leaves the ten bypass stages at
  // n + 4,108, DOWN follows at n + 4,109 and OFF at n + 4,110.
  localparam int DRAIN_IDLE_CYCLES = IDLE_FRAME_END + 14;

  task automatic run_power();
    config_t first_set = random_set(48, 256);
    config_t second_set = random_set(50, 2500);
    plane_image image = new_image(0);
    int risen;
    int asked;
    int good;
    int frame;
    int prior;
    int loaded = loads_completed;

    say("plane load and configuration with the domain off");
    program_set(first_set);
    commit();
    queue_load(image, STORE_WORDS, 30);
    while (loads_completed == loaded) begin
      if (plans.size() == 0) void'(add_filler_frame(4, random.between(10, 80)));
      @(posedge clk_pix);
    end
    wait_plans();
    pix_cycles(ring_to_pix(20));

    say("power-up during a touch slot, first corrected frame");
    power_up(good);
    wait_until(corrected_from(good, 256));
    prior = corrected_lines();
    frame = add_frame(48, MIN_GAP, '{0, 20, 37});
    wait_line(frame, 40);
    ring_write(REG_CTRL, 16'h0000);
    wait_plans();
    void'(add_filler_frame(4, 30));
    wait_power(PW_OFF, 20000);
    wait_plans();
    expect_lines(prior, 48, "first corrected frame");
    pix_cycles(ring_to_pix(24));
    expect_status(8'hcf, 8'h04);

    say("domain request cleared during the power-up");
    prior = corrected_lines();
    ring_write(REG_CTRL, 16'h0001);
    wait_power(PW_UP, 2000);
    ring_write(REG_CTRL, 16'h0000);
    fork
      fillers_until(pix_edge + 3000, NEVER);
      wait_power(PW_OFF, 20000);
    join
    wait_plans();
    if (corrected_lines() != prior) fail("a line was corrected although the request was cleared during the power-up");
    if (pix_edge - last_good_edge < 256) fail("pwr_sw_en fell before the power-up had ended");

    say("configuration committed while the domain is off");
    program_set(second_set);
    commit();
    pix_cycles(ring_to_pix(20));
    power_up(good);
    fillers_until(good + 2000, good + 2000);
    wait_plans();
    wait_until(corrected_from(good, 2500));
    prior = corrected_lines();
    frame = add_frame(50, MIN_GAP, '{3, 30});

    say("domain request set during the power-down");
    wait_line(frame, 10);
    ring_write(REG_CTRL, 16'h0000);
    wait_line(frame, 20);
    ring_write(REG_CTRL, 16'h0001);
    risen = rises_seen;
    asked = pix_edge;
    wait_plans();
    expect_lines(prior, 50, "first frame after the commit while off");
    void'(add_filler_frame(4, 30));
    while (rises_seen == risen) begin
      @(posedge clk_pix);
      if (pix_edge > asked + 60000) fail("the domain did not go off and on again");
    end
    if (last_fall_edge < asked) fail("pwr_sw_en rose again without falling");
    good = last_good_edge;
    fillers_until(good + 2000, good + 2000);
    wait_plans();
    wait_until(corrected_from(good, 2500));
    prior = corrected_lines();
    frame = add_frame(10, MIN_GAP, '{-1});
    wait_plans();
    expect_lines(prior, 10, "frame after the request during the power-down");

    say("stream stopped in the middle of a frame, then the domain request cleared");
    prior = corrected_lines();
    frame = add_frame(20, MIN_GAP, '{-1});
    wait_plans();
    pix_cycles(random.between(0, 2000));
    ring_write(REG_CTRL, 16'h0000);
    wait_power(PW_OFF, IDLE_FRAME_END + 2000);
    if (last_fall_edge - last_pixel_edge != DRAIN_IDLE_CYCLES)
      fail($sformatf("pwr_sw_en fell %0d cycles after the last pixel, expected %0d", last_fall_edge - last_pixel_edge, DRAIN_IDLE_CYCLES));
    expect_lines(prior, 16, "lines before the stream stopped");
  endtask

  task automatic run_fault();
    config_t set = random_set(48, 256);
    plane_image image = new_image(0);
    int good;
    int frame;
    int prior;
    program_set(set);
    commit();
    load_planes(image, STORE_WORDS, 10, 1);

    say("pwr_sw_good dropped in the middle of a corrected line");
    power_up(good);
    wait_until(corrected_from(good, 256));
    prior = corrected_lines();
    frame = add_frame(10, MIN_GAP, '{1});
    wait_line(frame, 6);
    pix_cycles(random.between(20, LINE_CYCLES - 40));
    supply_fault_now();
    wait_power(PW_OFF, 100);
    wait_plans();
    expect_lines(prior, 6, "corrected lines before the fault");
    if (checked_bypass_cycles == 0) fail("no output cycle was checked after the fault");
    pix_cycles(ring_to_pix(24));
    expect_status(8'hab, 8'h24);
    supply_fault = 0;
    expect_register(REG_CTRL, 16'h0001);

    say("no restart without a new CTRL write");
    prior = corrected_lines();
    fillers_until(pix_edge + 4000, NEVER);
    wait_plans();
    if (corrected_lines() != prior) fail("correction resumed without a CTRL write");
    ring_write(REG_CLEAR, 16'h0001);
    pix_cycles(ring_to_pix(24));
    expect_status(8'h20, 8'h00);

    say("pwr_sw_good dropped during the power-up");
    power_up(good);
    pix_cycles(random.between(20, 200));
    supply_fault_now();
    wait_power(PW_OFF, 100);
    pix_cycles(ring_to_pix(24));
    expect_status(8'h23, 8'h20);
    supply_fault = 0;
    ring_write(REG_CLEAR, 16'h0001);
    fillers_until(pix_edge + 1500, NEVER);
    wait_plans();
    if (corrected_lines() != prior) fail("a line was corrected after a fault during the power-up");

    say("restart after a new CTRL write");
    power_up(good);
    wait_until(corrected_from(good, 256));
    prior = corrected_lines();
    frame = add_frame(48, MIN_GAP, '{7, 30});
    wait_plans();
    expect_lines(prior, 48, "frame after the restart");
    expect_status(8'hef, 8'h4f);

    say("pwr_sw_good dropped within the last nanosecond before a clk_pix edge");
    prior = checked_bypass_cycles;
    frame = add_frame(10, MIN_GAP, '{2});
    wait_line(frame, 5);
    pix_cycles(random.between(20, LINE_CYCLES - 40));
    supply_fault_late();
    wait_power(PW_OFF, 100);
    wait_plans();
    if (checked_bypass_cycles - prior < 8) fail("too few output cycles were checked after the late fault");
    pix_cycles(ring_to_pix(24));
    expect_status(8'h23, 8'h20);
    supply_fault = 0;
    ring_write(REG_CLEAR, 16'h0001);
    pix_cycles(ring_to_pix(24));
    expect_status(8'h20, 8'h00);
  endtask

  task automatic run_config();
    int count;
    config_t set = random_set(48, 200);
    plane_image image = new_image(0);
    int good;
    int frame;
    int prior;
    bit [15:0] data;

    say("two commits while the domain is off, with a write between them");
    program_set(set);
    commit();
    ring_write(REG_PLANE_RANGE, 16'(random.next()));
    commit();
    ring_write(REG_ZONE_GAIN + 3, 16'(random.next()));
    load_planes(image, STORE_WORDS, 10, 1);
    power_up(good);
    wait_until(corrected_from(good, 200));
    prior = corrected_lines();
    frame = add_frame(48, MIN_GAP, '{2, 25});

    say("ranges and slot tables changed in the middle of a frame");
    wait_line(frame, 5);
    set = random_set(49, 200);
    program_set(set);
    commit();
    expect_status(8'h10, 8'h10);

    say("decay values written across a frame start without a commit");
    wait_line(frame, 47);
    pix_cycles(400);
    for (int k = 0; k < 16; k++) ring_write(REG_DECAY + 8'(k), 16'(random.next()));
    ring_write(REG_FRAME_LINES, 16'd20);
    wait_plans();
    expect_lines(prior, 48, "first frame");
    frame = add_frame(49, MIN_GAP, '{0, 17, 40});
    wait_line(frame, 2);
    expect_status(8'h10, 8'h00);

    say("the same values committed, then written over before the copy");
    wait_line(frame, 3);
    commit();
    wait_line(frame, 6);
    ring_write(REG_PLANE_RANGE, 16'(random.next()));
    for (int k = 0; k < 4; k++) ring_write(REG_ZONE_GAIN + 8'(k), 16'(random.next()));
    wait_plans();
    frame = add_frame(50, MIN_GAP, '{5, 30});

    say("commits in a burst around the copy point");
    wait_line(frame, 15);
    pix_cycles(500);
    for (int k = 0; k < 12; k++) begin
      ring_write(REG_PLANE_RANGE, 16'(random.next()));
      commit();
    end
    wait_plans();
    frame = add_frame(48, MIN_GAP, '{10});
    wait_plans();
    frame = add_frame(5, MIN_GAP, '{-1});
    wait_plans();
    expect_lines(prior, 48 + 49 + 48 + 48 + 5, "frames of the configuration run");
    read_notready(count);
  endtask

  task automatic run_reload();
    int count;
    config_t set = random_set(48, 128);
    plane_image first = new_image(0);
    plane_image second = new_image(0);
    plane_image third = new_image(0);
    plane_image fourth = new_image(0);
    bit [63:0] last;
    int good;
    int frame;
    int filler;
    int prior;
    int loaded;

    say("power-up before the planes are loaded");
    program_set(set);
    commit();
    power_up(good);
    loaded = loads_completed;
    queue_load(first, STORE_WORDS, 25);
    last = word_queue.pop_back();
    void'(last_queue.pop_back());
    filler = add_filler_frame(3, 40);
    while (word_queue.size() > 0) begin
      if (plans.size() == 0) filler = add_filler_frame(3, random.between(8, 60));
      @(posedge clk_pix);
    end
    wait_plans();

    // a frame of FRAME_LINES lines, so that the next one does not start
    // early. It starts before the load ends and keeps the bypass, and its
    // last line passes with rows 0 and 1 ready, so the gray level stored for
    // the slot that follows is that of the unchanged pixels.
    filler = frames_planned++;
    for (int number = 0; number < 48; number++)
      void'(add_line(filler, number, number == 0, 0, number == 47 ? LINE_CYCLES : random.between(8, 60), MIN_GAP + random.below(30)));
    wait_line(filler, 1);
    word_queue.push_back(last);
    last_queue.push_back(1);
    wait_load(loaded);
    wait_plans();
    if (driven_line_edge < models.env.load_done + DECODE_BOUND) fail("the last line before the slot came too early");
    wait_until(models.env.load_done + DECODE_BOUND + 100);
    prior = corrected_lines();
    frame = add_frame(48, MIN_GAP, '{0, 22});

    say("LOAD during a corrected frame");
    wait_line(frame, 10);
    pix_cycles(random.between(0, 500));
    ring_write(REG_LOAD, 16'h0000);
    load_planes(second, STORE_WORDS, 20, 0);
    wait_plans();
    frame = add_frame(48, MIN_GAP, '{3, 20});
    wait_line(frame, 5);
    read_notready(count);

    say("short load");
    wait_line(frame, 40);
    ring_write(REG_LOAD, 16'h0000);
    load_planes(third, 200, 30, 1);
    wait_plans();
    frame = add_frame(48, MIN_GAP, '{-1});

    say("load of words past the end of the store");
    wait_line(frame, 30);
    ring_write(REG_LOAD, 16'h0000);
    load_planes(fourth, STORE_WORDS + 5, 10, 1);
    wait_plans();
    frame = add_frame(6, MIN_GAP, '{-1});
    wait_plans();
    expect_lines(prior, 10 + 40 + 30 + 6, "frames of the reload run");
    read_notready(count);

    // frames of 48 lines read rows 0 to 3, all in macro 0, and this one
    // reads every macro
    say("frame of 1,080 short lines that reads every plane-store macro");
    set.frame_lines = 11'd1080;
    program_set(set);
    commit();
    frame = frames_planned++;
    for (int number = 0; number < 48; number++)
      void'(add_line(frame, number, number == 0, 0, number == 0 ? 300 : random.between(4, 12), MIN_GAP));
    wait_plans();
    prior = corrected_lines();
    frame = frames_planned++;
    for (int number = 0; number < 1080; number++)
      void'(add_line(frame, number, number == 0, 0, number == 0 ? LINE_CYCLES : random.between(4, 12), number == 0 ? 40 : MIN_GAP));
    wait_plans();
    expect_lines(prior, 1080, "frame of 1,080 lines");

    // correction starts again only at a frame start after row 0 of the new
    // load, so no line of this frame may be corrected
    say("frame start while node row 0 of a new load is decoded");
    ring_write(REG_LOAD, 16'h0000);
    load_held_back(first, 10);
    push_held_back();
    pix_cycles(100);
    frame = add_short_frame(20);
    wait_plans();
    read_notready(count);
  endtask

  task automatic run_ring();
    int count;
    bit [15:0] data;
    bit [15:0] value;
    ring_frame frame;
    config_t set;
    plane_image image = new_image(0);
    int good;
    int video;
    int prior;

    say("register map after reset");
    for (int address = 0; address < 256; address++)
      if (address != REG_STATUS && address != REG_NOTREADY) expect_register(8'(address), register_value(8'(address)));
      else ring_read(8'(address), data);

    say("writes to every address");
    for (int address = 0; address < 256; address++) begin
      value = 16'(random.next());
      if (address == REG_CTRL) value[0] = 0;
      if (address == REG_COMMIT) continue;
      ring_write(8'(address), value);
    end
    for (int address = 0; address < 256; address++)
      if (address != REG_STATUS && address != REG_NOTREADY) expect_register(8'(address), register_value(8'(address)));

    say("frames for other nodes and of the wrong length");
    ring_bytes('{8'h82, REG_CTRL, 8'h00, 8'h01}, frame);
    ring_bytes('{8'h7f, REG_ID, 8'h11, 8'h22}, frame);
    ring_bytes('{8'h00, REG_ID, 8'h33, 8'h44}, frame);
    ring_bytes('{8'h81, REG_CTRL, 8'h00, 8'h01, 8'h00}, frame);
    ring_bytes('{8'h81, REG_CTRL, 8'h00}, frame);
    ring_bytes('{8'h81, REG_ZONE_GAIN + 5, 8'h00, 8'h3c, 8'h3c}, frame);
    ring_bytes('{8'h81, REG_COMMIT, 8'h00}, frame);
    ring_bytes('{8'h01, REG_ID, 8'h00}, frame);
    ring_bytes('{8'h01, REG_ID, 8'h00, 8'h00, 8'h00}, frame);
    ring_bytes('{8'h81}, frame);
    ring_bytes('{8'h01, REG_PWR_DELAY}, frame);
    pix_cycles(ring_to_pix(30));
    expect_register(REG_ZONE_GAIN + 5, register_value(REG_ZONE_GAIN + 5));
    expect_register(REG_CTRL, 16'h0000);
    expect_status(8'h10, 8'h00);

    say("ring reset in the middle of a frame");
    frame = new;
    for (int k = 0; k < 16; k++) frame.bytes.push_back(k == 0 ? 8'h81 : 8'(random.next()));
    ring_queue.push_back(frame);
    while (ring_driving != frame || ring_position < 3) @(posedge clk_ring);
    ring_reset(4);
    while (!frame.done) @(posedge clk_ring);
    ring_write(REG_ZONE_GAIN + 7, 16'h00c3);
    expect_register(REG_ZONE_GAIN + 7, 16'h00c3);

    say("ring frame in the first cycle after the ring reset");
    @(posedge clk_ring);
    #(1.0 + 0.001 * real'(random.below(20000)));
    rst_ring_n = 0;
    repeat (4) @(posedge clk_ring);
    frame = new;
    frame.bytes = '{8'h81, REG_ZONE_GAIN + 9, 8'h00, 8'h5a};
    @(negedge clk_ring);
    ring_queue.push_back(frame);
    @(posedge clk_ring);
    #(1.0 + 0.001 * real'(random.below(20000)));
    rst_ring_n = 1;
    while (!frame.done) @(posedge clk_ring);
    if (!frame.lost) fail("a ring frame that began before the idle cycle was taken");
    expect_register(REG_ZONE_GAIN + 9, 16'h0000);
    ring_write(REG_ZONE_GAIN + 9, 16'h0077);
    expect_register(REG_ZONE_GAIN + 9, 16'h0077);

    say("corrected video across a ring reset");
    set = random_set(48, 100);
    program_set(set);
    commit();
    load_planes(image, STORE_WORDS, 10, 1);
    power_up(good);
    wait_until(corrected_from(good, 100));
    prior = corrected_lines();
    video = add_frame(48, MIN_GAP, '{4, 30});
    wait_line(video, 5);
    program_set(random_set(49, 300));
    commit();
    wait_line(video, 8);
    ring_reset(5);
    pix_cycles(ring_to_pix(24));
    expect_register(REG_CTRL, 16'h0000);
    expect_register(REG_FRAME_LINES, 16'd1080);
    expect_status(8'h13, 8'h03);
    read_notready(count);
    wait_plans();
    video = frames_planned++;
    for (int number = 0; number < 48; number++)
      void'(add_line(video, number, number == 0, number == 12, LINE_CYCLES, number == 20 || number == 21 ? MIN_GAP - 10 : MIN_GAP));
    wait_line(video, 5);
    program_set(random_set(48, 300));
    commit();
    wait_line(video, 30);
    read_notready(count);
    if (count == 0) fail("NOTREADY did not count the lines after short gaps");
    ring_write(REG_CLEAR, 16'h0002);
    pix_cycles(ring_to_pix(24));
    read_notready(count);
    if (count != 0) fail("NOTREADY was not cleared");
    wait_plans();
    video = add_frame(5, MIN_GAP, '{-1});
    wait_plans();
    expect_lines(prior, 48 + 46 + 5, "corrected frames across the ring reset");
  endtask

  // COMMIT, then rst_ring_n a given number of ring cycles after its idle cycle
  task automatic commit_then_reset(int offset);
    ring_frame frame = new;
    frame.bytes = '{{1'b1, RING_NODE}, REG_COMMIT, 8'h00, 8'h00};
    ring_send(frame);
    repeat (offset) @(posedge clk_ring);
    #(1.0 + 0.001 * real'(random.below(int'(ring_period * 1000.0) - 2000)));
    rst_ring_n = 0;
    repeat (4) @(posedge clk_ring);
    #(1.0 + 0.001 * real'(random.below(int'(ring_period * 1000.0) - 2000)));
    rst_ring_n = 1;
    repeat (6) @(posedge clk_ring);
  endtask

  // CTRL=1 and CTRL=0 at once: pwr_sw_en falls once PWR_DELAY has passed
  task automatic probe_delay();
    ring_write(REG_CTRL, 16'h0001);
    wait_power(PW_UP, 2000);
    ring_write(REG_CTRL, 16'h0000);
    wait_power(PW_OFF, 20000);
    pix_cycles(ring_to_pix(20));
  endtask

  task automatic run_resets();
    plane_image image = new_image(0);
    config_t set;
    int loaded;
    int good;
    int frame;
    int prior;
    int risen;

    say("rst_ring_n swept over the transfer of a snapshot");
    for (int offset = 0; offset < 12; offset++) begin
      set = reset_config();
      set.pwr_delay = offset % 2 == 0 ? 16'd3600 : 16'd300;
      set.plane_range = 12'(random.next());
      set.zone_gain[offset] = 8'(random.between(1, 255));
      set.decay[offset % 4] = 8'(random.between(1, 255));
      set.frame_lines = 11'd48;
      program_set(set);
      commit_then_reset(offset);
      expect_status(8'h10, 8'h00);
      expect_register(REG_PWR_DELAY, 16'd256);
      probe_delay();
    end
    say($sformatf("%0d histories after the sweep", models.histories.size()));

    say("rst_ring_n swept over the transfer of a CTRL write");
    set = reset_config();
    set.pwr_delay = 16'd64;
    set.frame_lines = 11'd48;
    set.plane_range = 12'(random.next());
    for (int k = 0; k < 16; k++) begin
      set.zone_gain[k] = 8'(random.next());
      set.decay[k] = 8'(random.next());
    end
    program_set(set);
    commit();
    pix_cycles(ring_to_pix(24));
    for (int offset = 0; offset < 8; offset++) begin
      risen = rises_seen;
      ring_write(REG_CTRL, 16'h0001);
      repeat (offset) @(posedge clk_ring);
      ring_reset(4);
      pix_cycles(ring_to_pix(24));
      if (rises_seen != risen) begin
        ring_write(REG_CTRL, 16'h0000);
        wait_power(PW_OFF, 20000);
      end
      say($sformatf("reset %0d ring cycles after the CTRL write: the request %s", offset, rises_seen != risen ? "went through" : "was lost"));
      pix_cycles(ring_to_pix(10));
    end
    program_set(set);
    commit();
    pix_cycles(ring_to_pix(24));

    say("rst_pix_n at its minimum length swept over the transfer of a CTRL write");
    // A write that the pixel side took before the reset is undone by it, and
    // one still waiting in the ring is lost with it, so a rise of pwr_sw_en
    // after the release fails at once.
    begin
      int taken_early = 0;
      int lost = 0;
      for (int offset = 0; offset < ring_to_pix(10); offset++) begin
        risen = rises_seen;
        ring_write(REG_CTRL, 16'h0001);
        pix_cycles(offset);
        rise_unexpected = $sformatf(" (the CTRL write %0d clk_pix cycles before rst_pix_n must be lost with it)", offset);
        pix_reset(40);
        if (rises_seen != risen) taken_early++;
        else lost++;
        pix_cycles(ring_to_pix(30));
        if (rises_seen - risen > 1) fail("a CTRL write powered the domain up twice");
        rise_unexpected = "";
        ring_write(REG_CTRL, 16'h0000);
        wait_power(PW_OFF, 20000);
      end
      say($sformatf("CTRL write across rst_pix_n: %0d taken before, %0d lost", taken_early, lost));
      if (taken_early == 0 || lost == 0) fail("the sweep of rst_pix_n did not cover the transfer of the CTRL write");
    end

    say("rst_ring_n swept over the transfer of a LOAD");
    load_planes(image, 200, 0, 1);
    for (int offset = 0; offset < 8; offset++) begin
      int taken = plane_words_taken;
      ring_frame frame = new;
      frame.bytes = '{{1'b1, RING_NODE}, REG_LOAD, 8'h00, 8'h00};
      ring_send(frame);
      loaded = loads_completed;
      queue_load(image, 60, 0);
      repeat (offset) @(posedge clk_ring);
      ring_reset(4);
      load_lost_allowed = 1;
      pix_cycles(ring_to_pix(24) + 80);
      load_lost_allowed = 0;
      if (plane_words_taken == taken) begin
        say($sformatf("reset %0d ring cycles after the LOAD write: the command was lost", offset));
        word_queue.delete();
        last_queue.delete();
        load_finished = 1;
        void'(models.env.loads.pop_back());
        models.env.load_done = loaded_cycle;
      end else begin
        wait_load(loaded);
        say($sformatf("reset %0d ring cycles after the LOAD write: the command went through", offset));
      end
    end
    ring_write(REG_LOAD, 16'h0000);

    say("rst_pix_n alone in the middle of corrected video");
    load_planes(image, STORE_WORDS, 10, 1);
    power_up(good);
    wait_until(corrected_from(good, 64));
    prior = corrected_lines();
    frame = add_frame(20, MIN_GAP, '{3});
    wait_line(frame, 12);
    pix_cycles(random.between(10, 700));
    begin
      ring_frame read = new;
      read.bytes = '{{1'b0, RING_NODE}, REG_ID, 8'h00, 8'h00};
      ring_queue.push_back(read);
      @(posedge clk_pix);
      #(0.5 + 0.001 * real'(random.below(7000)));
      rst_pix_n = 0;
      pix_cycles(1);
      loaded = loads_completed;
      queue_load(image, STORE_WORDS, 0);
      repeat (random.between(39, 50)) @(posedge clk_pix);
      #(0.5 + 0.001 * real'(random.below(7000)));
      rst_pix_n = 1;
      while (!read.done) @(posedge clk_ring);
      if (read.lost) fail("a ring read across rst_pix_n was lost");
      check_id(read.value, "ring read across rst_pix_n");
    end
    wait_plans();
    expect_lines(prior, 12, "corrected lines before rst_pix_n");
    wait_load(loaded);
    pix_cycles(ring_to_pix(24));
    expect_status(8'hcf, 8'h04);

    say("the snapshot is taken again after rst_pix_n");
    power_up(good);
    wait_until(corrected_from(good, 64));
    prior = corrected_lines();
    frame = add_frame(8, MIN_GAP, '{-1});
    wait_plans();
    expect_lines(prior, 8, "frame after rst_pix_n");
    power_down();

    say("resets at their minimum length, alone and together");
    random_lines(40);
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          bit [15:0] data;
          ring_read(REG_PWR_DELAY, data);
        end
      end
      begin
        pix_cycles(random.between(100, 800));
        pix_reset(40);
      end
    join
    ring_write(REG_ZONE_GAIN + 9, 16'h0011);
    fork
      begin
        ring_frame write = new;
        write.bytes = '{{1'b1, RING_NODE}, REG_ZONE_GAIN + 9, 8'h00, 8'h99};
        ring_send(write);
      end
      begin
        repeat (2) @(posedge clk_ring);
        ring_reset(4);
      end
    join
    repeat (6) @(posedge clk_ring);
    expect_register(REG_ZONE_GAIN + 9, 16'h0000);
    fork
      pix_reset(40);
      begin
        #(0.001 * real'(random.below(40000)));
        ring_reset(4);
      end
    join
    expect_register(REG_ID, ID_VALUE);
    wait_plans();
  endtask

  task automatic run_markers();
    int count;
    config_t set = random_set(48, 64);
    plane_image image = new_image(0);
    int good;
    int frame;
    int prior;
    line_plan plan;

    program_set(set);
    commit();
    load_planes(image, STORE_WORDS, 10, 1);
    power_up(good);
    wait_until(corrected_from(good, 64));
    prior = corrected_lines();

    say("early line, short gaps, long line, hole, stray markers, lines past FRAME_LINES");
    frame = frames_planned++;
    for (int number = 0; number < 52; number++) begin
      int cycles = LINE_CYCLES;
      int gap = number == 0 ? 40 : MIN_GAP;
      if (number == 5) cycles = 400;
      if (number == 6) gap = 0;
      if (number == 7) gap = MIN_GAP - 1;
      if (number == 12) cycles = LINE_CYCLES + 20;
      plan = add_line(frame, number, number == 0, number == 9 || number == 30, cycles, gap);
      if (number == 13) begin
        plan.hole_at = 300;
        plan.hole = 10;
      end
      if (number == 20) plan.stray_at = 100;
    end
    wait_plans();
    read_notready(count);

    say("pix_i_frame before FRAME_LINES lines");
    frame = add_frame(30, MIN_GAP, '{8});
    wait_plans();
    frame = add_frame(48, MIN_GAP, '{20});
    wait_plans();
    expect_lines(prior, 52 - 6 + 30 + 40, "frames of the marker run");
    read_notready(count);

    // line 64 frees the buffer of row 3 in the cycle in which the next frame
    // starts, so the row that the decoder claims next belongs to that frame
    say("frame start right after a one-cycle line at a band boundary past FRAME_LINES");
    prior = corrected_lines();
    frame = frames_planned++;
    for (int number = 0; number < 65; number++)
      void'(add_line(frame, number, number == 0, 0, number == 0 ? LINE_CYCLES : number == 64 ? 1 : random.between(6, 40), number == 0 ? 40 : MIN_GAP));
    frame = add_frame(48, MIN_GAP, '{-1}, 0);
    wait_plans();
    expect_lines(prior, 48 + 47, "frames around the gapless frame start");

    // each frame ends 4 to 160 cycles after its line 16 starts, while the
    // decoder still reads row 2 or 3
    say("frames cut short while the decoder reads node rows");
    prior = corrected_lines();
    for (int trial = 0; trial < 17; trial++) begin
      frame = frames_planned++;
      for (int number = 0; number < 17; number++) begin
        int cycles = random.between(1, 8);
        int gap = MIN_GAP;
        if (number == 0) begin
          cycles = trial == 0 ? LINE_CYCLES : random.between(150, 300);
          gap = trial == 0 ? 40 : random.between(0, 100);
        end
        if (number == 16) cycles = random.between(4, 60);
        void'(add_line(frame, number, number == 0, 0, cycles, gap));
      end
    end
    wait_plans();
    expect_lines(prior, 16, "frames cut short");

    // rows 0 to 2 of this frame are decoded while no pixel comes, and line 1
    // starts after the bound for an early frame
    // row 0 of the next frame is claimed at line 32, once the copy point has
    // passed, and each frame here ends a different time after that
    say("frames cut short while node row 0 of the next frame is decoded");
    prior = corrected_lines();
    for (int trial = 0; trial < 13; trial++) begin
      frame = frames_planned++;
      for (int number = 0; number < 33; number++) begin
        int cycles = random.between(6, 40);
        if (number == 0) cycles = LINE_CYCLES;
        if (number == 32) cycles = 1 + 24 * trial;
        void'(add_line(frame, number, number == 0, 0, cycles, number == 0 && trial == 0 ? 40 : MIN_GAP));
      end
    end
    frame = add_frame(48, MIN_GAP, '{-1});
    wait_plans();
    expect_lines(prior, 48, "frames cut short after line 32");

    say("frame cut short, then a pause after its first line");
    prior = corrected_lines();
    frame = frames_planned++;
    for (int number = 0; number < 48; number++)
      void'(add_line(frame, number, number == 0, 0, number == 0 ? 4 : random.between(6, 40), number == 1 ? EARLY_FRAME_BOUND + 200 : MIN_GAP));
    wait_plans();
    expect_lines(prior, 47, "frame after the pause");
    read_notready(count);

    // with a per-macro rule the slot would take the front of line 10 and
    // the rest of line 9
    say("slot right after a line cut short by an early pix_i_line");
    prior = corrected_lines();
    frame = frames_planned++;
    for (int number = 0; number < 48; number++)
      void'(add_line(frame, number, number == 0, number == 11, number == 10 ? random.between(100, 400) : LINE_CYCLES,
                     number == 0 ? 40 : MIN_GAP));
    wait_plans();
    expect_lines(prior, 48, "frame with the slot after the cut line");
  endtask

  // zone gains and decay values that all differ from the previous ones
  function automatic config_t next_slot_set(config_t previous);
    config_t set = previous;
    for (int k = 0; k < 16; k++) begin
      bit [7:0] gain = 8'(random.between(32, 254));
      bit [7:0] decay = 8'(random.between(32, 254));
      set.zone_gain[k] = gain == previous.zone_gain[k] ? gain + 8'd1 : gain;
      set.decay[k] = decay == previous.decay[k] ? decay + 8'd1 : decay;
    end
    return set;
  endfunction

  // 48 lines, short but for line 0, the pre-slot line and line 47, with the
  // slot rows lines before line 47 (no slot for rows of -1). A first slot
  // marks line 0 as well and makes line 1 full.
  function automatic int add_slot_frame(int rows, int last_cycles, int first_gap, bit first_slot = 0);
    int id = frames_planned++;
    for (int number = 0; number < 48; number++) begin
      int cycles = random.between(8, 16);
      bit slot = (rows >= 0 && number == 47 - rows) || (first_slot && number == 0);
      if (number == 0) cycles = 300;
      if (first_slot && number == 1) cycles = LINE_CYCLES;
      if (rows >= 0 && number == 46 - rows) cycles = LINE_CYCLES;
      if (number == 47) cycles = last_cycles;
      void'(add_line(id, number, number == 0, slot, cycles, number == 0 ? first_gap : MIN_GAP));
    end
    return id;
  endfunction

  function automatic void expect_slot_line(string what, int rows, config_t set);
    foreach (models.histories[k]) begin
      dmc_model history = models.histories[k];
      if (!history.line_ready || history.preslot == null || history.rows_since_slot != rows || history.set != set)
        fail($sformatf("%s is not slot-corrected with r = %0d and its own set: %s", what, rows, history.describe()));
    end
  endfunction

  // A request that is in before a complete last line ends drops pwr_sw_en
  // 14 cycles after the edge that took the last pixel, as DRAIN_IDLE_CYCLES
  // counts from the idle end. A request that comes later adds its delay.
  localparam int DRAIN_LINE_CYCLES = 14;
  localparam int OFF_GAP = 5;
  localparam int RESET_GAP = 6;

  // The last line of each trial frame is a slot row, and the next frame
  // starts 0 to 7 idle cycles after it with a set committed in the trial
  // frame. With the domain already on, FRAME_LINES in force must be 48. The
  // task ends with the domain on again after a pixel reset and a load of its
  // own.
  task automatic run_slot_frame();
    int rows_list[3] = '{0, 1, 15};
    int first_rows[2] = '{0, 15};
    int trial_rows[$];
    int trial_cycles[$];
    int trial_gap[$];
    bit trial_slot[$];
    int frames[$];
    config_t sets[$];
    config_t before_set;
    config_t after_set;
    plane_image reload = new_image(0);
    line_plan held;
    int lead;
    int expected = 0;
    int prior;
    int kept;
    int began;
    int frame;
    int following;
    int first;
    int ended;
    int reset_edge;
    int checked_before;
    int good;

    if (power_state == PW_OFF) begin
      plane_image image = new_image(0);
      program_set(random_set(48, 64));
      commit();
      load_planes(image, STORE_WORDS, 10, 1);
      power_up(good);
      wait_until(corrected_from(good, 64));
    end

    foreach (rows_list[i])
      for (int cut = 0; cut < 2; cut++)
        for (int gap = 0; gap < 8; gap++) begin
          trial_rows.push_back(rows_list[i]);
          trial_cycles.push_back(cut ? random.between(12, LINE_CYCLES - 1) : LINE_CYCLES);
          trial_gap.push_back(gap);
          trial_slot.push_back(0);
          expected += trial_cycles[$];
        end
    // gapless frame starts with a slot on the new frame's line 0
    foreach (first_rows[i])
      for (int cut = 0; cut < 2; cut++) begin
        trial_rows.push_back(first_rows[i]);
        trial_cycles.push_back(cut ? random.between(12, LINE_CYCLES - 1) : LINE_CYCLES);
        trial_gap.push_back(0);
        trial_slot.push_back(1);
        expected += trial_cycles[$] + LINE_CYCLES;
      end
    sets.push_back(next_slot_set(work));
    foreach (trial_rows[t]) sets.push_back(next_slot_set(sets[t]));

    say("frame starts 0 to 7 cycles after a line with r = 0, 1 and 15, with new zone gains and decay values, some with a slot on line 0");
    began = pix_edge;
    program_set(sets[0]);
    prior = corrected_lines();
    lead = add_slot_frame(-1, random.between(8, 16), MIN_GAP);
    foreach (trial_rows[t])
      frames.push_back(add_slot_frame(trial_rows[t], trial_cycles[t], t == 0 ? MIN_GAP : trial_gap[t - 1], t > 0 && trial_slot[t - 1]));
    frames.push_back(add_slot_frame(-1, random.between(8, 16), trial_gap[$], trial_slot[$]));

    fork
      // each set committed in the frame before the one it is in force for
      begin
        wait_line(lead, 1);
        commit();
        program_set(sets[1]);
        foreach (trial_rows[t]) begin
          wait_line(frames[t], 1);
          if (driven_frame != frames[t] || driven_line > 8) fail("the ring writes fell behind the frames");
          commit();
          if (t + 2 < sets.size()) program_set(sets[t + 2]);
        end
      end

      // state of the line before each frame start, then the set after it
      begin
        foreach (trial_rows[t]) begin
          wait_line(frames[t], 47);
          if (driven_frame != frames[t] || driven_line != 47) fail("line 47 of a trial frame was missed");
          first = driven_line_edge;
          watched_first = first;
          watched_last = first + trial_cycles[t] - 1;
          wait_until(first + 4);
          expect_slot_line($sformatf("trial %0d: the line before the frame start", t), trial_rows[t], sets[t]);
          wait_line(frames[t + 1], 0);
          wait_until(driven_line_edge + 4);
          foreach (models.histories[k])
            if (models.histories[k].set != sets[t + 1])
              fail($sformatf("trial %0d: the new set is not in force after the frame start: %s", t, models.histories[k].describe()));

          // line 0 is not ready, and r runs from it only after a whole line
          if (trial_slot[t]) begin
            bit whole = trial_cycles[t] == LINE_CYCLES;
            foreach (models.histories[k]) begin
              dmc_model history = models.histories[k];
              if (history.line_ready || history.rows_since_slot != (whole ? 0 : SLOT_ROWS) || (history.preslot != null) != whole)
                fail($sformatf("trial %0d: line 0 with the slot is ready or has the wrong r: %s", t, history.describe()));
            end
            wait_line(frames[t + 1], 1);
            if (driven_frame != frames[t + 1] || driven_line != 1) fail("line 1 after a slot on line 0 was missed");
            watched_first = driven_line_edge;
            watched_last = driven_line_edge + LINE_CYCLES - 1;
            wait_until(driven_line_edge + 4);
            if (whole) expect_slot_line($sformatf("trial %0d: line 1 after the slot", t), 1, sets[t + 1]);
            else foreach (models.histories[k]) begin
              dmc_model history = models.histories[k];
              if (!history.line_ready || history.rows_since_slot != SLOT_ROWS || history.set != sets[t + 1])
                fail($sformatf("trial %0d: line 1 after a slot behind a cut line is not ready or has r below 16: %s", t, history.describe()));
            end
          end
        end
      end

      // NOTREADY across each frame start with a slot on line 0
      begin
        foreach (trial_rows[t])
          if (trial_slot[t]) begin
            int count_before;
            int count_after;
            wait_line(frames[t], 2);
            read_notready(count_before);
            if (driven_frame != frames[t]) fail("NOTREADY was read after the frame start");
            // the count is at most 16 ring cycles old when read
            wait_line(frames[t + 1], 1);
            pix_cycles(ring_to_pix(24));
            read_notready(count_after);
            if (driven_frame != frames[t + 1]) fail("NOTREADY was read after the next frame start");
            if (count_after != count_before + 1)
              fail($sformatf("trial %0d: NOTREADY went from %0d to %0d over a frame start with a slot on line 0, expected one more", t, count_before, count_after));
          end
      end
    join

    wait_plans();
    pix_cycles(LATENCY + 4);
    watched_first = NEVER;
    watched_last = NEVER;
    say($sformatf("%0d output cycles checked on the lines around the frame starts, %0d expected, %0d trials in %0d pixel cycles",
                  watched_checked, expected, trial_rows.size(), pix_edge - began));
    if (watched_checked == 0 || watched_checked < expected)
      fail($sformatf("%0d output cycles of the lines around the frame starts were checked, expected %0d", watched_checked, expected));
    expect_lines(prior, 47 * frames.size(), "frames around the frame starts after slot rows");

    // The CTRL write is sent half a round trip after a round trip of the
    // transfer, so the round trip after next carries it. Line 47 holds its
    // last pixel in a hole until that round trip's ring edge. The step to
    // DRAIN then comes 3 cycles after the edge that takes the pixel, as the
    // rise of pwr_sw_en came after its own round trip's edge.
    say($sformatf("domain request cleared in the %0d idle cycles between a line with r = 2 and a frame start", OFF_GAP));
    began = pix_edge;
    if (transfer_edge < 0) fail("no rise of pwr_sw_en since the last reset gives the phase of the transfer");
    before_set = work;
    after_set = next_slot_set(work);
    program_set(after_set);
    prior = corrected_lines();
    frame = add_slot_frame(2, LINE_CYCLES, MIN_GAP);
    held = plans[$];
    held.hole_at = LINE_CYCLES - 1;
    held.hole_ring = NEVER;
    following = add_slot_frame(-1, random.between(8, 16), OFF_GAP);
    wait_line(frame, 1);
    commit();
    wait_line(frame, 47);
    first = driven_line_edge;
    watched_first = first;
    watched_last = NEVER;
    watched_checked = 0;
    wait_until(first + 4);
    expect_slot_line("the line before the request", 2, before_set);

    while (driving != held || drive_index != held.hole_at) @(negedge clk_pix);
    while (ring_queue.size() > 0 || ring_driving != null || ring_idle_left > 0) @(negedge clk_ring);
    do @(negedge clk_ring); while ((ring_edge - transfer_edge) % TRANSFER_RING != TRANSFER_RING / 2);
    held.hole_ring = ring_edge + TRANSFER_RING + TRANSFER_RING / 2;
    ring_write(REG_CTRL, 16'h0000);
    if (ctrl_edge <= held.hole_ring - TRANSFER_RING || ctrl_edge >= held.hole_ring)
      fail($sformatf("the CTRL write took effect at ring edge %0d, outside the round trip of edge %0d", ctrl_edge, held.hole_ring));

    while (driven_frame != following) @(negedge clk_pix);
    ended = last_pixel_edge;
    watched_last = ended - 1;
    wait_until(ended + LATENCY + 2);
    kept = corrected_lines();
    if (watched_checked < LINE_CYCLES)
      fail($sformatf("%0d output cycles of the line before the request were checked, expected %0d", watched_checked, LINE_CYCLES));
    if (kept - prior < 47) fail($sformatf("%0d corrected lines in the frame before the request, expected at least 47", kept - prior));
    wait_power(PW_OFF, 20000);
    say($sformatf("last pixel held %0d cycles and taken at edge %0d, frame start at edge %0d, pwr_sw_en fell at edge %0d",
                  ended - first - LINE_CYCLES, ended, ended + OFF_GAP + 1, last_fall_edge));
    if (last_fall_edge - ended <= DRAIN_LINE_CYCLES)
      fail("the request to go off reached the pixel domain before the last line had ended");
    if (last_fall_edge - ended >= DRAIN_LINE_CYCLES + OFF_GAP)
      fail("the request to go off reached the pixel domain after the frame start");
    wait_plans();
    pix_cycles(LATENCY + 4);
    watched_first = NEVER;
    watched_last = NEVER;
    if (corrected_lines() != kept) fail("a line of the frame after the request left corrected");

    power_up(good);
    wait_until(corrected_from(good, int'(work.pwr_delay)));
    say($sformatf("domain off in the gap and on again in %0d pixel cycles", pix_edge - began));

    // the set committed in the frame is the ring's last snapshot, and the
    // first corrected frame after the reset must use it
    say($sformatf("rst_pix_n of 40 cycles asserted in the %0d idle cycles between a line with r = 1 and a frame start", RESET_GAP));
    began = pix_edge;
    before_set = work;
    after_set = next_slot_set(work);
    program_set(after_set);
    prior = corrected_lines();
    frame = add_slot_frame(1, LINE_CYCLES, MIN_GAP);
    following = add_slot_frame(-1, random.between(8, 16), RESET_GAP);
    wait_line(frame, 1);
    commit();
    wait_line(frame, 47);
    first = driven_line_edge;
    watched_first = first;
    watched_last = first + LINE_CYCLES - 1;
    watched_checked = 0;
    wait_until(first + 4);
    expect_slot_line("the line before rst_pix_n", 1, before_set);

    ended = first + LINE_CYCLES;
    reset_edge = ended + random.between(0, RESET_GAP - 1);
    while (pix_edge < reset_edge) @(negedge clk_pix);
    checked_before = reset_cycles_checked;
    pix_reset(40);
    kept = corrected_lines();
    if (reset_cycles_checked - checked_before < 40)
      fail($sformatf("%0d output cycles were checked during rst_pix_n, expected 40", reset_cycles_checked - checked_before));
    if (watched_checked < LINE_CYCLES - LATENCY)
      fail($sformatf("%0d output cycles of the line before rst_pix_n were checked, expected %0d", watched_checked, LINE_CYCLES - LATENCY));
    // the first input taken after the release leaves LATENCY + 2 edges after it
    do begin
      @(negedge clk_pix);
      if (pix_o_valid !== 1'b0 || pix_o_data !== '0) fail("a cycle from before rst_pix_n left after its release");
    end while (pix_since_release <= LATENCY);
    watched_first = NEVER;
    watched_last = NEVER;

    load_planes(reload, STORE_WORDS, 0, 1);
    wait_plans();
    if (kept - prior < 47) fail($sformatf("%0d corrected lines in the frame before rst_pix_n, expected at least 47", kept - prior));
    if (corrected_lines() != kept) fail("a line after rst_pix_n left corrected before the power-up");
    power_up(good);
    wait_until(corrected_from(good, int'(work.pwr_delay)));
    prior = corrected_lines();
    frame = add_slot_frame(3, LINE_CYCLES, MIN_GAP);
    wait_line(frame, 47);
    wait_until(driven_line_edge + 4);
    expect_slot_line("line 47 of the first corrected frame after rst_pix_n", 3, after_set);
    wait_plans();
    expect_lines(prior, 48, "first corrected frame after rst_pix_n");
    say($sformatf("rst_pix_n in the gap, reload and power-up in %0d pixel cycles", pix_edge - began));
  endtask

  // Frames of 49 lines end on line 48, which reads row 3 alone, so rows 0
  // and 1 of the next frame are both decoded before the frame ends. The
  // buffers take the rows in turn, and in the second frame after a power-up
  // or a load row 1 goes into the first buffer. A LOAD in line 48 of that
  // frame leaves the claim behind, and the decoder claims the first buffer
  // again for row 0 of the new load once it has answered the copy. A frame
  // start in between finds the old row 1 still claimed for it. The frame
  // must pass unchanged, line 16, which reads row 1 alone, included.
  localparam int CLAIM_LINES = 49;

  function automatic int add_claim_frame(int full_line, int first_gap, output int watched);
    int id = frames_planned++;
    watched = 0;
    for (int number = 0; number < CLAIM_LINES; number++) begin
      int cycles = number == 0 || number == full_line ? LINE_CYCLES : random.between(6, 40);
      void'(add_line(id, number, number == 0, 0, cycles, number == 0 ? first_gap : MIN_GAP));
      if (number <= 16) watched += cycles;
    end
    return id;
  endfunction

  task automatic run_claim_window();
    int distances[$] = '{2, 3, 4, 5};
    plane_image images[2];
    int good;
    int frame;
    int window;
    int prior;
    int span;
    int count;
    int expected = 0;
    int began = pix_edge;

    images[0] = new_image(0);
    images[1] = new_image(0);
    say("LOAD in the last line of a frame of 49 lines, then a frame start 2 to 5 cycles after the last word of the load");
    power_down();
    program_set(random_set(CLAIM_LINES, 64));
    commit();
    pix_cycles(ring_to_pix(24));
    power_up(good);
    wait_until(corrected_from(good, 64));
    prior = corrected_lines();
    watched_checked = 0;
    void'(add_claim_frame(-1, 40, span));
    frame = add_claim_frame(CLAIM_LINES - 1, MIN_GAP, span);
    foreach (distances[t]) begin
      wait_line(frame, CLAIM_LINES - 1);
      if (driven_frame != frame) fail("the last line of the frame before the LOAD was missed");
      ring_write(REG_LOAD, 16'h0000);
      load_held_back(images[t % 2], 10);
      wait_plans();

      // without stalls the last word is taken at the second edge after it is
      // queued, and the frame start comes exactly its gap later
      @(negedge clk_pix);
      stall_percent = 0;
      word_queue.push_back(held_word);
      last_queue.push_back(1);
      window = add_claim_frame(16, distances[t], span);
      expected += span;
      wait_load(held_loads);
      wait_line(window, 0);
      if (driven_frame != window || driven_line_edge - models.env.load_done != distances[t])
        fail($sformatf("frame start %0d cycles after the last word of the load, expected %0d", driven_line_edge - models.env.load_done, distances[t]));
      watched_first = driven_line_edge;
      watched_last = NEVER;
      wait_line(window, 17);
      watched_last = driven_line_edge - MIN_GAP - 1;
      void'(add_claim_frame(-1, MIN_GAP, span));
      frame = add_claim_frame(CLAIM_LINES - 1, MIN_GAP, span);
    end
    wait_plans();
    pix_cycles(LATENCY + 4);
    watched_first = NEVER;
    watched_last = NEVER;
    say($sformatf("%0d output cycles checked on lines 0 to 16 after the frame starts, %0d expected, %0d trials in %0d pixel cycles",
                  watched_checked, expected, distances.size(), pix_edge - began));
    if (watched_checked == 0 || watched_checked < expected)
      fail($sformatf("%0d output cycles of lines 0 to 16 after the frame starts were checked, expected %0d", watched_checked, expected));
    expect_lines(prior, 2 * 48 * (distances.size() + 1), "corrected frames around the LOAD in line 48");
    read_notready(count);
  endtask

  // cases that break the input rules of the frame timing on purpose, with
  // their documented outcomes, and waits that involve the ring
  task automatic run_review();
    config_t quiet = random_set(80, 64);
    config_t slotted;
    plane_image image = new_image(0);
    plane_image other = new_image(0);
    int good;
    int frame;
    int prior;
    int count;
    int loaded;

    // the first set has no zone gain, so it never slot-corrects
    for (int k = 0; k < 16; k++) quiet.zone_gain[k] = 8'd0;
    program_set(quiet);
    commit();
    load_planes(image, STORE_WORDS, 10, 1);
    power_up(good);
    wait_until(corrected_from(good, 64));

    // frames of 48 lines stop before line 48, the copy line of 80
    say("frames shorter than FRAME_LINES with a COMMIT of FRAME_LINES while the domain is on");
    waive_short_frames = 1;
    frame = add_frame(48, MIN_GAP, '{-1});
    wait_line(frame, 5);
    quiet.frame_lines = 11'd48;
    program_set(quiet);
    commit();
    for (int k = 0; k < 3; k++) void'(add_frame(48, MIN_GAP, '{-1}));
    wait_plans();
    pix_cycles(ring_to_pix(24));
    expect_status(8'h10, 8'h10);
    if (short_frame_breaks == 0) fail("no short frame followed the COMMIT");
    waive_short_frames = 0;

    say("FRAME_LINES committed before the power-down is in force once the domain is off");
    power_down();
    pix_cycles(ring_to_pix(24));
    expect_status(8'h10, 8'h00);
    power_up(good);
    wait_until(corrected_from(good, 64));
    prior = corrected_lines();
    void'(add_frame(48, MIN_GAP, '{-1}));
    void'(add_frame(48, MIN_GAP, '{-1}));
    wait_plans();
    expect_lines(prior, 96, "frames of FRAME_LINES lines after the power-up");

    run_slot_frame();
    slotted = work;

    say("reload with a new PLANE_RANGE committed before the LOAD");
    frame = add_frame(48, MIN_GAP, '{-1});
    wait_line(frame, 40);
    slotted.plane_range = ~slotted.plane_range;
    program_set(slotted);
    commit();
    ring_write(REG_LOAD, 16'h0000);
    loaded = loads_completed;
    load_planes(other, STORE_WORDS, 10, 0);
    while (loads_completed == loaded) begin
      if (plans.size() == 0) void'(add_frame(48, MIN_GAP, '{-1}));
      @(posedge clk_pix);
    end
    wait_plans();
    wait_until(models.env.load_done + DECODE_BOUND);
    prior = corrected_lines();
    void'(add_frame(48, MIN_GAP, '{10}));
    wait_plans();
    expect_lines(prior, 48, "first frame of the new load");

    say("rst_ring_n held across a copy point while a snapshot waits");
    frame = add_frame(48, MIN_GAP, '{-1});
    wait_line(frame, 4);
    program_set(random_set(48, 64));
    commit();
    wait_line(frame, 10);
    @(posedge clk_ring);
    #(1.0 + 0.001 * real'(random.below(40000)));
    rst_ring_n = 0;
    wait_plans();
    pix_cycles(3000);
    @(posedge clk_ring);
    #(1.0 + 0.001 * real'(random.below(40000)));
    rst_ring_n = 1;
    repeat (6) @(posedge clk_ring);
    pix_cycles(ring_to_pix(24));
    expect_register(REG_FRAME_LINES, 16'd1080);
    expect_status(8'h13, 8'h03);
    prior = corrected_lines();
    void'(add_frame(48, MIN_GAP, '{20}));
    wait_plans();
    expect_lines(prior, 48, "frame after the ring ran again");
    read_notready(count);

    // Row 0 of the next frame is decoded after the copy point and waits in its
    // buffer through the load. Each frame start comes after row 0 of the new
    // load and while its row 1 is decoded, so that the rows of both loads are
    // in the buffers at once.
    say("LOAD after the copy point, then a frame start while the new load's row 1 is decoded");
    power_down();
    program_set(random_set(64, 64));
    commit();
    pix_cycles(ring_to_pix(24));
    power_up(good);
    wait_until(corrected_from(good, 64));
    prior = corrected_lines();
    frame = add_short_frame(64);
    for (int trial = 0; trial < 3; trial++) begin
      wait_line(frame, 50);
      expect_lines(prior, 49, "lines before the LOAD");
      ring_write(REG_LOAD, 16'h0000);
      load_held_back(trial % 2 == 0 ? image : other, 10);
      wait_plans();
      push_held_back();
      pix_cycles(240 + 60 * trial);
      prior = corrected_lines();
      frame = add_short_frame(64);
    end
    wait_plans();
    expect_lines(prior, 64, "frame after the last LOAD");

    // here the frame starts while row 0 of the new load is decoded, so its
    // lines must all pass unchanged
    say("LOAD after the copy point, then a frame start while the new load's row 0 is decoded");
    frame = add_short_frame(64);
    wait_line(frame, 50);
    ring_write(REG_LOAD, 16'h0000);
    load_held_back(other, 10);
    wait_plans();
    push_held_back();
    pix_cycles(150);
    frame = add_short_frame(64);
    wait_plans();

    run_claim_window();
  endtask

  // The planes hold one code each, so that every ready pixel takes the same
  // gain and offset, and the readiness and r of each line are read back from
  // its pixels and judged against the rows-since-slot rule of the interface.
  config_t flat_set;
  int flat_gain[3];
  int flat_offset[3];

  // rows -1: not ready; 16: ready without slot correction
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
    foreach (item.pixels_in[c]) begin
      bit [DATA_BITS-1:0] data_in = item.pixels_in[c];
      bit [DATA_BITS-1:0] data_out = item.pixels_out[c];
      for (int lane = 0; lane < LANES; lane++) begin
        int x = LANES * c + lane;
        if (x < LINE_PIXELS && flat_pixel(data_in[PIXEL_BITS*lane +: PIXEL_BITS], x, rows, preslot) != data_out[PIXEL_BITS*lane +: PIXEL_BITS])
          return 0;
      end
    end
    return 1;
  endfunction

  // gray levels that the line leaves in the pre-slot store
  function automatic gray_line flat_grays(line_record item, bit ready);
    gray_line grays = new;
    foreach (item.pixels_in[c]) begin
      bit [DATA_BITS-1:0] data_in = item.pixels_in[c];
      for (int lane = 0; lane < LANES; lane++) begin
        int x = LANES * c + lane;
        bit [PIXEL_BITS-1:0] pixel = data_in[PIXEL_BITS*lane +: PIXEL_BITS];
        int level [3];
        if (x >= LINE_PIXELS) continue;
        level[0] = int'(pixel[29:20]);
        level[1] = int'(pixel[19:10]);
        level[2] = int'(pixel[9:0]);
        if (ready)
          for (int k = 0; k < 3; k++) level[k] = apply_gain(level[k], flat_gain[k], flat_offset[k]);
        grays.level[x] = 8'(gray_level(level[0], level[1], level[2]));
        grays.written = x + 1;
      end
    end
    return grays;
  endfunction

  function automatic string rows_text(int state);
    if (state == -1) return "not ready";
    if (state == -2) return "histories that differ";
    if (state == SLOT_ROWS) return "no slot correction (r = 16)";
    return $sformatf("r = %0d", state);
  endfunction

  // Every line is checked in order against r as the rule counts it: 0 after
  // a slot marker behind a complete line, 16 after one behind a cut line and
  // at a frame start without a marker, else one more, up to 16. Returns the
  // ready lines whose r differs from a count carried across frame starts.
  function automatic int judge_frame_starts(line_plan lines[$]);
    int rows = SLOT_ROWS;
    int carried = SLOT_ROWS;
    int differing = 0;
    string start = "";
    gray_line preslot = null;
    gray_line previous = null;

    if (records.size() != lines.size() || model_lines.size() != lines.size())
      fail($sformatf("frame start rule: %0d lines driven, %0d left and %0d seen by the model", lines.size(), records.size(), model_lines.size()));
    foreach (lines[i]) begin
      line_plan plan = lines[i];
      line_record item = records[i];
      // only a short gap leaves a line of these frames not ready
      bit ready = i == 0 || plan.gap >= MIN_GAP;
      bit whole = 0;
      int expected;
      int found[$];
      string fitted = "";

      // nested, because one simulator evaluates both sides of &&
      if (previous != null) whole = previous.written >= LINE_PIXELS;

      if (item.frame != plan.frame || item.slot != plan.slot || item.pixels_in.size() != plan.cycles)
        fail($sformatf("frame start rule: output line %0d does not match its input line", i));
      if (plan.frame)
        start = $sformatf("%s, %0d idle cycles after a %s line with r = %0d", plan.slot ? "slot marker" : "no slot marker",
                          plan.gap, whole ? "complete" : "cut", rows);

      if (plan.slot) begin
        rows = whole ? 0 : SLOT_ROWS;
        carried = rows;
        if (whole) preslot = previous;
      end else begin
        rows = plan.frame || rows == SLOT_ROWS ? SLOT_ROWS : rows + 1;
        carried = carried == SLOT_ROWS ? SLOT_ROWS : carried + 1;
      end
      expected = ready ? rows : -1;
      if (ready && rows != carried) differing++;

      // r below 16 is tried only once a slot has left a pre-slot line
      for (int state = -1; state <= SLOT_ROWS; state++)
        if (state < 0 || state == SLOT_ROWS || preslot != null)
          if (flat_fits(item, state, preslot)) found.push_back(state);
      foreach (found[k]) fitted = {fitted, k == 0 ? "" : " or ", rows_text(found[k])};
      if (found.size() == 0) fitted = "nothing";
      if (found.size() != 1 || found[0] != expected || model_lines[i] != expected)
        fail($sformatf("frame start rule: line %0d of frame %0d (%s): the output fits %s, the model has %s, the rule gives %s",
                       plan.number, plan.frame_id, start, fitted, rows_text(model_lines[i]), rows_text(expected)));
      previous = flat_grays(item, ready);
    end
    return differing;
  endfunction

  // 48 lines: line 0 of 300 cycles, lines 1 to 16 and those from the slot on
  // of 40 to 80, the pre-slot line complete and line 47 complete or cut
  function automatic int add_rows_frame(bit first_slot, int first_gap, int slot_line, bit last_whole);
    int id = frames_planned++;
    for (int number = 0; number < 48; number++) begin
      int cycles = random.between(8, 16);
      if (number <= 16 || (slot_line >= 0 && number >= slot_line)) cycles = random.between(40, 80);
      if (number == 0) cycles = 300;
      if (number == slot_line - 1) cycles = LINE_CYCLES;
      if (number == 47) cycles = last_whole ? LINE_CYCLES : random.between(100, 400);
      void'(add_line(id, number, number == 0, (number == 0 && first_slot) || number == slot_line, cycles, number == 0 ? first_gap : MIN_GAP));
    end
    return id;
  endfunction

  task automatic run_frame_start(bit reload);
    plane_image image = new;
    line_plan lines[$];
    int good;
    int began;
    int differing;
    int starts = 0;

    flat_set = reset_config();
    flat_set.frame_lines = 11'd48;
    flat_set.pwr_delay = 16'd64;
    // decay values about 13 apart, so that the pixels tell r
    for (int k = 0; k < 16; k++) begin
      flat_set.zone_gain[k] = 8'(random.between(96, 255));
      flat_set.decay[k] = 8'(40 + 13 * k + random.below(6));
    end
    for (int c = 0; c < 3; c++) begin
      flat_gain[c] = random.between(-100, 100);
      flat_offset[c] = random.chance(50) ? random.between(32, 100) : -random.between(32, 100);
    end
    for (int row = 0; row < NODE_ROWS; row++)
      for (int p = 0; p < PLANES; p++) image.first[row][p] = 8'(p < 3 ? flat_gain[p] : flat_offset[p - 3]);
    program_set(flat_set);
    commit();
    if (reload) begin
      int loaded = loads_completed;
      ring_write(REG_LOAD, 16'h0000);
      queue_load(image, STORE_WORDS, 10);
      while (loads_completed == loaded) begin
        if (plans.size() == 0) void'(add_filler_frame(4, random.between(10, 80)));
        @(posedge clk_pix);
      end
      wait_plans();
    end else begin
      load_planes(image, STORE_WORDS, 10, 1);
    end
    power_up(good);
    wait_until(corrected_from(good, 64));

    say("frame starts after a last line with r = 0 to 16, with and without a slot marker, ready or not");
    began = pix_edge;
    records.delete();
    model_lines.delete();
    recording = 1;

    // slot on the last row, then 15 to 0 rows before it, then r reaching 16
    for (int slot_line = 47; slot_line >= 31; slot_line--)
      void'(add_rows_frame(0, slot_line == 47 ? 40 : MIN_GAP + random.below(20), slot_line, 1));
    // slot markers on line 0, behind a complete and a cut line
    void'(add_rows_frame(0, MIN_GAP, 44, 1));
    void'(add_rows_frame(1, MIN_GAP, 44, 0));
    void'(add_rows_frame(1, MIN_GAP, 45, 1));
    // frame starts on lines that are not ready
    void'(add_rows_frame(0, 5, 40, 1));
    void'(add_rows_frame(0, 0, 34, 1));
    void'(add_rows_frame(0, MIN_GAP - 1, 44, 1));
    void'(add_rows_frame(1, 3, 46, 1));
    void'(add_rows_frame(0, MIN_GAP, -1, 1));
    lines = plans;
    foreach (lines[i])
      if (lines[i].frame) starts++;

    wait_plans();
    pix_cycles(LATENCY + 4);
    recording = 0;
    differing = judge_frame_starts(lines);
    say($sformatf("%0d lines of %0d frames judged in %0d pixel cycles, %0d of them ready with an r that a count carried across frame starts gives differently",
                  lines.size(), starts, pix_edge - began, differing));
    if (differing == 0) fail("frame start rule: no line tells the rule from a count carried across frame starts");
  endtask

  // pwr_sw_good high over a number of rising clk_pix edges during a
  // power-up, then low for good. It rises rise_at of a cycle after an edge
  // and falls fall_at of a cycle after the last edge that it spans.
  localparam int PULSE_END_CYCLES = 8;

  task automatic supply_pulse(int edges, real rise_at, real fall_at);
    bit [15:0] value;
    int fell;
    int good;
    trial_name = $sformatf("pwr_sw_good high over %0d rising clk_pix edge%s during a power-up, from %0.2f of a cycle after an edge to %0.2f after the last",
                           edges, edges == 1 ? "" : "s", rise_at, fall_at);
    supply_fault = 1;
    ring_write(REG_CTRL, 16'h0001);
    wait_power(PW_UP, ring_to_pix(40) + 200);
    pix_cycles(40);
    #(rise_at * pix_period);
    supply_fault = 0;
    repeat (edges) @(posedge clk_pix);
    #(fall_at * pix_period);
    supply_fault = 1;
    fell = pix_edge;
    power_state = PW_FAULT;
    fault_deadline = NEVER;
    post(EV_FAULT, pix_edge, pix_edge, 0);
    status_set(ST_POWER_ERROR, 1, pix_edge + 40);

    #(PULSE_END_CYCLES * pix_period);
    if (pwr_sw_en !== 1'b0) begin
      wait_until(fell + ring_to_pix(STATUS_LAG_RING));
      ring_read(REG_STATUS, value);
      fail($sformatf("pwr_sw_en still high %0d clk_pix cycles after pwr_sw_good fell, expected low (STATUS %h)", PULSE_END_CYCLES, value));
    end
    wait_until(fell + PULSE_END_CYCLES + ring_to_pix(STATUS_LAG_RING));
    ring_read(REG_STATUS, value);
    if (!value[ST_POWER_ERROR] || value[ST_SEQ_BUSY] || value[ST_DOMAIN_ON])
      fail($sformatf("STATUS reads %h once pwr_sw_en has fallen, expected power_error set, seq_busy and domain_on clear", value));

    // the switch output must be off before the supply is let through again
    while (switch_state !== 1'b0) @(posedge clk_pix);
    supply_fault = 0;
    ring_write(REG_CLEAR, 16'h0001);
    pix_cycles(ring_to_pix(24));
    expect_status(8'h20, 8'h00);
    power_up(good);
    wait_until(good + int'(work.pwr_delay) + ON_SPREAD + ring_to_pix(24));
    expect_status(8'ha1, 8'h01);
    power_down();
    trial_name = "";
  endtask

  task automatic run_supply_pulse();
    int widths[4] = '{1, 2, 3, 10};
    real phases[3] = '{0.1, 0.5, 0.9};
    config_t set = work;
    set.pwr_delay = 16'd4;
    program_set(set);
    commit();
    if (loads_completed == 0) load_planes(new_image(0), STORE_WORDS, 10, 1);
    pix_cycles(ring_to_pix(24));
    say("pwr_sw_good high over 1, 2, 3 and 10 rising clk_pix edges during a power-up, then lost");
    foreach (widths[w])
      foreach (phases[p])
        supply_pulse(widths[w], phases[p] + 0.001 * real'(random.below(50)), phases[2 - p] + 0.001 * real'(random.below(50)));
  endtask

  // pwr_sw_en must fall within 16 clk_ring and 8 clk_pix cycles of the edge
  // at which the CTRL write takes effect
  task automatic run_supply_abort();
    bit [15:0] value;
    real deadline;
    int good;
    int prior;
    if (loads_completed == 0) begin
      program_set(random_set(48, 256));
      commit();
      load_planes(new_image(0), STORE_WORDS, 10, 1);
    end

    say("domain request cleared while the power-up waits for a supply that never comes good");
    trial_name = "CTRL = 0 written 5,000 cycles into a power-up whose pwr_sw_good stays low";
    supply_fault = 1;
    ring_write(REG_CTRL, 16'h0001);
    wait_power(PW_UP, ring_to_pix(40) + 200);
    pix_cycles(5000);
    ring_write(REG_CTRL, 16'h0000);
    deadline = executed_at + 16.0 * ring_period + 8.0 * pix_period;
    if (deadline > $realtime) #(deadline - $realtime);
    if (pwr_sw_en !== 1'b0) begin
      ring_read(REG_STATUS, value);
      fail($sformatf("pwr_sw_en still high 16 clk_ring and 8 clk_pix cycles after the CTRL write took effect, expected low (STATUS %h)", value));
    end
    pix_cycles(ring_to_pix(STATUS_LAG_RING + 2));
    ring_read(REG_STATUS, value);
    if (value[ST_DOMAIN_ON] || value[ST_SEQ_BUSY] || value[ST_POWER_ERROR])
      fail($sformatf("STATUS reads %h after the request ended the power-up, expected domain_on, seq_busy and power_error clear", value));

    while (switch_state !== 1'b0) @(posedge clk_pix);
    supply_fault = 0;
    trial_name = "power-up with a good supply after one ended by the request";
    power_up(good);
    wait_until(corrected_from(good, int'(work.pwr_delay)));
    expect_status(8'ha1, 8'h01);
    prior = corrected_lines();
    void'(add_frame(10, MIN_GAP, '{2}));
    wait_plans();
    expect_lines(prior, 10, "frame after the power-up");
    power_down();
    trial_name = "";
  endtask

  // rst_pix_n asserted lead ring cycles after the edge at which the last ring
  // write took effect, and held for length clk_pix cycles. A load queued here
  // is offered from the release on.
  task automatic reset_after_write(real lead, int length, plane_image image = null);
    if (executed_at + lead * ring_period > $realtime) #(executed_at + lead * ring_period - $realtime);
    rst_pix_n = 0;
    @(posedge clk_pix);
    if (image != null) queue_load(image, STORE_WORDS, 0);
    repeat (length - 1) @(posedge clk_pix);
    #(0.5 + 0.001 * real'(random.below(int'(pix_period * 1000.0) - 1000)));
    rst_pix_n = 1;
  endtask

  // power-up, one corrected frame of 48 lines and power-down, with lines 1
  // to 47 short unless full is set
  task automatic corrected_frame(bit full, string what);
    int good;
    int prior;
    power_up(good);
    wait_until(corrected_from(good, int'(work.pwr_delay)));
    prior = corrected_lines();
    if (full) void'(add_frame(48, MIN_GAP, '{6, 30}));
    else void'(add_short_frame(48));
    wait_plans();
    expect_lines(prior, full ? 48 : 1, what);
    power_down();
  endtask

  task automatic run_lost_commands();
    real load_leads[2] = '{1.2, 1.8};
    real ctrl_leads[4] = '{1.1, 1.4, 1.7, 1.95};
    plane_image images[3];
    config_t set = random_set(48, 64);
    int loaded;
    int count;
    int asserted;
    int waiting = 0;

    foreach (images[k]) images[k] = new_image(0);
    if (power_state != PW_OFF) power_down();
    program_set(set);
    commit();
    load_planes(images[2], STORE_WORDS, 10, 1);
    pix_cycles(ring_to_pix(24));

    say("LOAD written 1 to 2 clk_ring cycles before rst_pix_n, then a full load from the release");
    foreach (load_leads[t]) begin
      real lead = load_leads[t] + 0.001 * real'(random.below(100));
      trial_name = $sformatf("LOAD written %0.2f clk_ring cycles before rst_pix_n, then a load whose word n must land at address n", lead);
      loaded = loads_completed;
      ring_write(REG_LOAD, 16'h0000);
      reset_after_write(lead, 40, images[t]);
      wait_load(loaded);
      pix_cycles(ring_to_pix(24));
      expect_status(8'h04, 8'h04);
      corrected_frame(t == 0, "frame after the load");
    end

    say("CTRL = 1 written 1 to 2 clk_ring cycles before rst_pix_n, and one whose frame ends during it");
    foreach (ctrl_leads[t]) begin
      real lead = ctrl_leads[t] + 0.001 * real'(random.below(40));
      int risen = rises_seen;
      trial_name = $sformatf("CTRL = 1 written %0.2f clk_ring cycles before rst_pix_n", lead);
      rise_unexpected = " (a CTRL write from before rst_pix_n must be lost with it)";
      ring_write(REG_CTRL, 16'h0001);
      reset_after_write(lead, 40);
      if (rises_seen == risen) waiting++;
      say($sformatf("CTRL write %0.2f clk_ring cycles before rst_pix_n: %s", lead, rises_seen == risen ? "not taken before it" : "taken before it"));
      pix_cycles(2000);
      expect_register(REG_CTRL, 16'h0001);
      rise_unexpected = "";
      ring_write(REG_CTRL, 16'h0000);
    end
    if (waiting == 0) fail("stimulus: every CTRL write reached the pixel side before rst_pix_n");
    trial_name = "CTRL = 1 whose ring frame ends while rst_pix_n is asserted";
    rise_unexpected = " (a CTRL write during rst_pix_n must be lost with it)";
    @(posedge clk_pix);
    #(0.5 + 0.001 * real'(random.below(7000)));
    rst_pix_n = 0;
    asserted = pix_edge;
    ring_write(REG_CTRL, 16'h0001);
    while (pix_edge < asserted + 40) @(posedge clk_pix);
    #(0.5 + 0.001 * real'(random.below(7000)));
    rst_pix_n = 1;
    pix_cycles(2000);
    expect_register(REG_CTRL, 16'h0001);
    rise_unexpected = "";
    ring_write(REG_CTRL, 16'h0000);

    // both effects of CLEAR are undone by the reset itself
    trial_name = "CLEAR = 3 written 1 to 2 clk_ring cycles before rst_pix_n";
    ring_write(REG_CLEAR, 16'h0003);
    reset_after_write(1.0 + 0.001 * real'(random.below(1000)), 40);
    pix_cycles(ring_to_pix(30));
    expect_status(8'h20, 8'h00);
    read_notready(count);
    if (count != 0) fail($sformatf("NOTREADY reads %0d after rst_pix_n, expected 0", count));

    // the 100 words before the LOAD carry no plane_last, so a LOAD that was
    // not taken leaves the load at word 100
    say("LOAD written 30 clk_ring cycles after the release of rst_pix_n");
    trial_name = "LOAD written 30 clk_ring cycles after the release of rst_pix_n, with 100 words taken before it";
    pix_reset(40);
    pix_cycles(1);
    queue_load(images[0], 100, 0);
    last_queue[$] = 0;
    while (ring_edge - pix_release_ring < COMMAND_RELEASE_RING - 4) @(posedge clk_ring);
    ring_write(REG_LOAD, 16'h0000);
    if (word_queue.size() > 0) fail("stimulus: the 100 words were not taken before the LOAD");
    say($sformatf("LOAD took effect %0d clk_ring cycles after the release", executed_edge - pix_release_ring));
    pix_cycles(ring_to_pix(24));
    load_planes(images[1], STORE_WORDS, 10, 1);
    corrected_frame(0, "frame after the load that the LOAD restarted");
    trial_name = "";
  endtask

  // STATUS read back to back until delay cycles after good. A value taken
  // STATUS_LAG_RING ring cycles or more after the domain went off at off_from
  // must show domain_on 0 until then, and 1 once the sequencer can have
  // reached ON.
  task automatic expect_settle(int good, int delay, int off_from);
    bit [15:0] value;
    int reads = 0;
    while (pix_edge < good + delay) begin
      ring_read(REG_STATUS, value);
      if (pix_edge - ring_to_pix(2) < off_from + ring_to_pix(STATUS_LAG_RING)) continue;
      reads++;
      if (value[ST_DOMAIN_ON] && pix_edge < good + delay)
        fail($sformatf("STATUS reads %h, domain_on 1 %0d cycles after pwr_sw_good was good, expected 0 for PWR_DELAY = %0d cycles",
                       value, pix_edge - good, delay));
    end
    wait_until(good + delay + ON_SPREAD + ring_to_pix(STATUS_LAG_RING + 2));
    ring_read(REG_STATUS, value);
    if (!value[ST_DOMAIN_ON])
      fail($sformatf("STATUS reads %h, domain_on 0 %0d cycles after pwr_sw_good was good, expected 1 after PWR_DELAY = %0d cycles",
                     value, pix_edge - good, delay));
    say($sformatf("%0d STATUS reads with the clamps closed for PWR_DELAY = %0d", reads, delay));
    if (reads == 0) fail("no STATUS read was taken with the clamps closed");
  endtask

  // Each trial frame asks for the domain to go off in line 4, and commits a
  // new PWR_DELAY and asks for it to come on again after the copy point. The
  // next trial frame comes once the domain is on again, so that each
  // power-down ends at another phase of the transfer.
  task automatic run_down_commit();
    int delays[3] = '{3000, 2000, 2600};
    int write_lines[3] = '{36, 38, 40};
    config_t set = work;
    int good;
    int frame;
    int prior;
    int risen;
    int limit;

    if (power_state != PW_OFF) power_down();
    set.frame_lines = 11'd48;
    set.pwr_delay = 16'd20;
    program_set(set);
    commit();
    if (loads_completed == 0) load_planes(new_image(0), STORE_WORDS, 10, 1);
    pix_cycles(ring_to_pix(24));
    power_up(good);
    wait_until(corrected_from(good, 20));

    say("PWR_DELAY committed during a power-down, after the copy point of the last frame, then CTRL = 1");
    prior = corrected_lines();
    frame = add_frame(48, MIN_GAP, '{5, 30});
    foreach (delays[t]) begin
      trial_name = $sformatf("COMMIT of PWR_DELAY = %0d in line %0d of the last frame before a power-down, followed by CTRL = 1",
                             delays[t], write_lines[t]);
      wait_line(frame, 4);
      ring_write(REG_CTRL, 16'h0000);
      wait_line(frame, write_lines[t]);
      set.pwr_delay = 16'(delays[t]);
      program_set(set);
      commit();
      risen = rises_seen;
      ring_write(REG_CTRL, 16'h0001);
      if (driven_frame != frame || driven_line > 42) fail($sformatf("stimulus: the writes after the copy point ran into line %0d", driven_line));
      limit = pix_edge + 60000;
      while (rises_seen == risen || pwr_sw_good !== 1'b1) begin
        @(posedge clk_pix);
        if (pix_edge > limit) fail("the domain did not go off and on again");
      end
      // pwr_sw_good can rise on this edge, before its own process has
      // recorded it
      @(negedge clk_pix);
      good = last_good_edge;
      say($sformatf("pwr_sw_en fell at edge %0d and rose at edge %0d", last_fall_edge, last_rise_edge));
      fork
        expect_settle(good, delays[t], last_fall_edge);
        fillers_until(good + delays[t], good + delays[t]);
      join
      wait_plans();
      wait_until(corrected_from(good, delays[t]));
      frame = add_frame(48, MIN_GAP, '{-1});
    end
    wait_plans();
    expect_lines(prior, 4 * 48, "frames before and after the power-downs");

    say("PWR_DELAY of 1,200 committed while the domain is off, then CTRL = 1");
    trial_name = "COMMIT of PWR_DELAY = 1200 while the domain is off, followed by CTRL = 1";
    power_down();
    set.pwr_delay = 16'd1200;
    program_set(set);
    commit();
    power_up(good);
    expect_settle(good, 1200, last_fall_edge);
    trial_name = "";
  endtask

  // STATUS read back to back over the frames left in the plans, which must
  // show planes_valid from the start of the given frame on
  task automatic watch_planes_valid(int frame, string what);
    bit reading = 1;
    int checked = planes_valid_checked;
    planes_valid_what = what;
    fork
      while (reading) begin
        bit [15:0] value;
        ring_read(REG_STATUS, value);
      end
      begin
        wait_line(frame, 0);
        planes_valid_from = driven_line_edge + 1;
        wait_plans();
        pix_cycles(LATENCY + 4);
        planes_valid_until = pix_edge;
        reading = 0;
      end
    join
    planes_valid_from = NEVER;
    planes_valid_until = NEVER;
    say($sformatf("%0d STATUS reads checked for planes_valid", planes_valid_checked - checked));
    if (planes_valid_checked - checked < 100)
      fail($sformatf("%s: %0d STATUS reads checked for planes_valid, expected 100 or more", what, planes_valid_checked - checked));
  endtask

  // Line 47 has only cut valid cycles and no input follows it. Such a line
  // keeps its node-row buffers until the next line start, which here is the
  // first frame start after the load.
  task automatic reload_after_cut_line(plane_image image, int cut);
    string what = $sformatf("LOAD after line 47 cut short to %0d of %0d valid cycles", cut, LINE_CYCLES);
    int frame;
    int first;
    int prior;

    say(what);
    trial_name = what;
    prior = corrected_lines();
    frame = frames_planned++;
    for (int number = 0; number < 48; number++)
      void'(add_line(frame, number, number == 0, number == 12, number == 47 ? cut : LINE_CYCLES, number == 0 ? 800 : MIN_GAP));
    wait_plans();
    pix_cycles(100);
    ring_write(REG_LOAD, 16'h0000);
    load_planes(image, STORE_WORDS, 0, 1);
    expect_lines(prior, 47, {what, ", lines 0 to 46 before the LOAD"});

    wait_until(models.env.load_done + 3000);
    prior = corrected_lines();
    first = add_frame(48, MIN_GAP, '{7, 30}, 800);
    void'(add_frame(48, MIN_GAP, '{-1}));
    watch_planes_valid(first, {"first frame after a ", what});
    expect_lines(prior, 2 * 48, {"frames after a ", what});
  endtask

  // Without stalls the held word is taken at the second edge after it is
  // queued, so the frame start comes exactly distance cycles after the edge
  // that takes the last word. The frame before the LOAD ends on a full line.
  task automatic reload_frame_start(plane_image image, int distance);
    string what = $sformatf("LOAD between frames, frame start %0d cycles after the last word", distance);
    int frame;
    int prior;

    say(what);
    trial_name = what;
    wait_plans();
    pix_cycles(LATENCY + 4);
    prior = corrected_lines();
    ring_write(REG_LOAD, 16'h0000);
    load_held_back(image, 10);
    @(negedge clk_pix);
    stall_percent = 0;
    word_queue.push_back(held_word);
    last_queue.push_back(1);
    frame = add_frame(48, MIN_GAP, '{9}, distance);
    fork
      watch_planes_valid(frame, what);
      begin
        wait_load(held_loads);
        wait_line(frame, 0);
        if (driven_frame != frame || driven_line_edge - models.env.load_done != distance)
          fail($sformatf("stimulus: frame start %0d cycles after the last word of the load, expected %0d",
                         driven_line_edge - models.env.load_done, distance));
      end
    join
    expect_lines(prior, 47, what);
  endtask

  task automatic run_planes_valid();
    int cuts[3] = '{1, 9, 300};
    int distances[4] = '{250, 275, 305, 330};
    config_t set = work;
    plane_image images[2];
    int good;
    int frame;
    int first;
    int prior;
    int loaded;
    int count_before;
    int count_after;

    images[0] = new_image(0);
    images[1] = new_image(0);
    if (power_state != PW_OFF) power_down();
    set.frame_lines = 11'd48;
    program_set(set);
    commit();
    if (loads_completed == 0) load_planes(images[1], STORE_WORDS, 10, 1);
    pix_cycles(ring_to_pix(24));
    power_up(good);
    wait_until(corrected_from(good, int'(set.pwr_delay)));

    say("LOAD after the last line of a corrected frame, then two frames 3,000 cycles after the load");
    trial_name = "LOAD after the last line of a corrected frame";
    prior = corrected_lines();
    void'(add_frame(48, MIN_GAP, '{0, 20}));
    wait_plans();
    pix_cycles(LATENCY + 4);
    ring_write(REG_LOAD, 16'h0000);
    load_planes(images[0], STORE_WORDS, 20, 1);
    wait_until(models.env.load_done + 3000 - 800);
    first = add_frame(48, MIN_GAP, '{3, 25}, 800);
    void'(add_frame(48, MIN_GAP, '{-1}));
    watch_planes_valid(first, "first frame after a LOAD between frames");
    expect_lines(prior, 3 * 48, "frames before and after the LOAD between frames");

    say("LOAD in the middle of line 10 of a corrected frame, then two frames after the load");
    trial_name = "LOAD in the middle of line 10 of a corrected frame";
    prior = corrected_lines();
    frame = add_frame(48, MIN_GAP, '{2});
    wait_line(frame, 5);
    read_notready(count_before);
    wait_line(frame, 10);
    wait_until(driven_line_edge + 200);
    loaded = loads_completed;
    ring_write(REG_LOAD, 16'h0000);
    if (driven_frame != frame || driven_line != 10) fail($sformatf("stimulus: the LOAD took effect in line %0d", driven_line));
    load_planes(images[1], STORE_WORDS, 20, 0);
    wait_plans();
    if (loads_completed == loaded) fail("stimulus: the load had not ended with the frame");
    pix_cycles(LATENCY + 4);
    if (corrected_lines() - prior != 11)
      fail($sformatf("%0d corrected lines in the frame of the LOAD, expected 11, lines 0 to 10", corrected_lines() - prior));
    pix_cycles(ring_to_pix(24));
    read_notready(count_after);
    if (count_after - count_before != 37)
      fail($sformatf("NOTREADY went from %0d to %0d over the lines after the LOAD, expected 37 more, lines 11 to 47", count_before, count_after));
    prior = corrected_lines();
    first = add_frame(48, MIN_GAP, '{4}, 800);
    void'(add_frame(48, MIN_GAP, '{-1}));
    watch_planes_valid(first, "first frame after a load that a LOAD in line 10 started");
    expect_lines(prior, 2 * 48, "frames after the load that a LOAD in line 10 started");

    foreach (cuts[t]) reload_after_cut_line(images[t % 2], cuts[t]);

    // rows 0 and 1 of the new load are decoded 194 and 383 cycles after the
    // edge that takes its last word, and each frame start falls between them
    foreach (distances[t]) reload_frame_start(images[(t + 1) % 2], distances[t]);
    trial_name = "";
  endtask

  // first frame after a reload or a power-up, its start swept cycle by cycle

  function automatic string line_list(bit changed[$]);
    string text = "";
    int count = 0;
    int first = -1;
    for (int index = 0; index <= changed.size(); index++) begin
      bit on = index < changed.size() && changed[index];
      if (on) count++;
      if (on && first < 0) first = index;
      if (!on && first >= 0) begin
        if (text != "") text = {text, ","};
        text = {text, first == index - 1 ? $sformatf("%0d", first) : $sformatf("%0d-%0d", first, index - 1)};
        first = -1;
      end
    end
    if (count == 0) return "none";
    if (count == changed.size()) return $sformatf("all %0d", count);
    return text;
  endfunction

  // A frame of 48 full lines whose pix_i_frame is taken at edge start, with
  // STATUS read back to back through it. The frame must be corrected in
  // full with planes_valid 1, or left unchanged in full with planes_valid 0,
  // as corrected says, and NOTREADY must grow by notready_added.
  task automatic watch_first_frame(string what, int start, bit corrected, int notready_before, int notready_added);
    bit reading = 1;
    bit changed[$];
    int frame;
    int count = 0;
    int zeros = 0;
    int ones = 0;
    int notready_after;
    string seen;
    string verdict = "";

    @(negedge clk_pix);
    while (pix_edge < start - 2) @(negedge clk_pix);
    if (pix_edge != start - 2 || plans.size() > 0 || driving != null || pix_edge - last_pixel_edge < 2 * MIN_GAP)
      fail($sformatf("stimulus: no frame start can be taken at edge %0d (now edge %0d, last pixel at edge %0d)", start, pix_edge, last_pixel_edge));
    holding = 1;
    held = "";
    records.delete();
    model_lines.delete();
    status_taken.delete();
    status_values.delete();
    recording = 1;
    status_logging = 1;
    frame = add_frame(48, MIN_GAP, '{-1}, 0);
    fork
      while (reading) begin
        bit [15:0] value;
        ring_read(REG_STATUS, value);
      end
      begin
        wait_line(frame, 0);
        if (driven_frame != frame || driven_line_edge + 1 != start)
          fail($sformatf("stimulus: frame start taken at edge %0d, expected %0d", driven_line_edge + 1, start));
        wait_plans();
        pix_cycles(LATENCY + 4);
        reading = 0;
      end
    join
    recording = 0;
    status_logging = 0;
    pix_cycles(ring_to_pix(STATUS_LAG_RING + 8));
    read_notready(notready_after);

    if (records.size() != 48 || !records[0].frame)
      fail($sformatf("%s: %0d output lines recorded from the frame start, expected 48", what, records.size()));
    foreach (records[index]) begin
      bit differs = 0;
      if (records[index].pixels_out.size() != LINE_CYCLES)
        fail($sformatf("%s: output line %0d has %0d valid cycles, expected %0d", what, index, records[index].pixels_out.size(), LINE_CYCLES));
      for (int cycle = 0; cycle < records[index].pixels_out.size(); cycle++)
        if (records[index].pixels_out[cycle] != records[index].pixels_in[cycle]) differs = 1;
      changed.push_back(differs);
      if (differs) count++;
    end
    foreach (status_taken[index])
      if (status_taken[index] >= start + ring_to_pix(STATUS_LAG_RING)) begin
        if (status_values[index][ST_PLANES_VALID]) ones++;
        else zeros++;
      end
    if (zeros > 0 && ones > 0) seen = $sformatf("0 in %0d reads and 1 in %0d", zeros, ones);
    else seen = $sformatf("%0d in all %0d reads", ones > 0, zeros + ones);
    say($sformatf("%s: lines corrected %s, planes_valid %s, NOTREADY %0s%0d", what, line_list(changed), seen,
                  notready_after >= notready_before ? "+" : "", notready_after - notready_before));

    if (zeros + ones < 100) verdict = $sformatf("%0d STATUS reads taken in the frame, expected 100 or more", zeros + ones);
    else if (ones > 0 && count < 48) begin
      bit unchanged[$];
      foreach (changed[index]) unchanged.push_back(!changed[index]);
      verdict = $sformatf("planes_valid 1 in %0d reads while these lines leave unchanged: %s", ones, line_list(unchanged));
    end else if (zeros > 0 && count > 0) verdict = $sformatf("planes_valid 0 in %0d reads while these lines are corrected: %s", zeros, line_list(changed));
    else if (corrected && (count < 48 || zeros > 0))
      verdict = $sformatf("lines corrected %s with planes_valid %s, expected all 48 with planes_valid 1", line_list(changed), seen);
    else if (!corrected && (count > 0 || ones > 0))
      verdict = $sformatf("lines corrected %s with planes_valid %s, expected none with planes_valid 0", line_list(changed), seen);
    else if (notready_after - notready_before != notready_added)
      verdict = $sformatf("NOTREADY went from %0d to %0d, expected %0d more", notready_before, notready_after, notready_added);
    holding = 0;
    if (verdict != "" && held != "") say({"the model also fails: ", held});
    if (verdict != "") fail({"first frame rule: ", what, ": ", verdict});
    if (held != "") fail(held);
  endtask

  // Line 47 of the frame before the LOAD is whole, cut short, or paused
  // until after the load, and no input follows it. The load has no stalls,
  // and the frame start is taken k edges after the edge that takes its last
  // word. From 198 edges on the frame must be corrected, and before that it
  // passes unchanged with all its lines counted.
  task automatic reload_first_frame(plane_image image, int k, int variant, int cut);
    string line47;
    string what;
    line_plan plan;
    int frame;
    int prior;
    int notready_before;
    int last_valid;
    int written;
    int loaded;
    int last_word;
    int pause = random.between(500, 560);

    case (variant)
      0: line47 = "whole";
      1: line47 = $sformatf("cut to %0d cycles", cut);
      default: line47 = $sformatf("paused after %0d cycles", pause);
    endcase
    trial_name = $sformatf("frame start %0d edges after the last word of a load, line 47 before the LOAD %s", k, line47);
    prior = corrected_lines();
    frame = frames_planned++;
    for (int number = 0; number < 48; number++) begin
      plan = add_line(frame, number, number == 0, 0, number == 47 && variant == 1 ? cut : LINE_CYCLES, number == 0 ? 800 : MIN_GAP);
      if (number == 47 && variant == 2) begin
        plan.hole_at = pause;
        plan.hole = NEVER;
      end
    end
    wait_line(frame, 2);
    read_notready(notready_before);
    wait_line(frame, 47);
    @(negedge clk_pix);
    while (pix_i_valid === 1'b1) @(negedge clk_pix);
    last_valid = pix_edge;

    pix_cycles(random.between(0, 160));
    ring_write(REG_LOAD, 16'h0000);
    written = executed_pix - last_valid;
    if (corrected_lines() - prior < 47)
      fail($sformatf("%0d corrected lines in the frame before the LOAD, expected 47 or more", corrected_lines() - prior));
    @(negedge clk_pix);
    while (plane_ready !== 1'b1) @(negedge clk_pix);
    loaded = loads_completed;
    queue_load(image, STORE_WORDS, 0);
    @(negedge clk_pix);
    while (!(word_queue.size() == 1 && plane_valid === 1'b1 && plane_last === 1'b1 && plane_ready === 1'b1)) @(negedge clk_pix);
    last_word = pix_edge + 1;
    wait_load(loaded);
    if (models.env.load_done != last_word - 1) fail($sformatf("stimulus: the last word was taken at edge %0d, expected %0d", models.env.load_done + 1, last_word));

    if (variant == 2) begin
      @(negedge clk_pix);
      while (pix_edge < last_word + random.between(1, 60)) @(negedge clk_pix);
      if (driving == null || driving.frame_id != frame || driving.number != 47 || drive_index != pause)
        fail("stimulus: line 47 was not paused across the load");
      drive_hole = 0;
    end

    what = $sformatf("reload k=%0d, line 47 %s, LOAD %0d cycles after its last pixel", k, line47, written);
    watch_first_frame(what, last_word + k, k >= 198, notready_before, k >= 198 ? 0 : 48);
    trial_name = "";
  endtask

  // The supply comes good 40 cycles after pwr_sw_en, a third of a cycle
  // after an edge, and the clamps open at edge PWR_DELAY + 6 after that.
  // From 196 edges on the frame must take the corrected path, and before
  // that the bypass.
  task automatic power_first_frame(int k, int delay);
    config_t set = work;
    string what = $sformatf("power-up k=%0d, PWR_DELAY %0d", k, delay);
    int rise;
    int good;
    int notready_before;

    trial_name = $sformatf("frame start %0d edges after the clamps open, PWR_DELAY %0d", k, delay);
    set.pwr_delay = 16'(delay);
    program_set(set);
    commit();
    pix_cycles(ring_to_pix(40));
    read_notready(notready_before);
    while (switch_state !== 1'b0) @(posedge clk_pix);
    supply_fault = 1;
    ring_write(REG_CTRL, 16'h0001);
    wait_power(PW_UP, ring_to_pix(40) + 200);
    rise = last_rise_edge;
    @(negedge clk_pix);
    while (pix_edge < rise + 39) @(negedge clk_pix);
    @(posedge clk_pix);
    #(pix_period / 3.0);
    supply_fault = 0;
    good = rise + 40;
    @(negedge clk_pix);
    if (last_good_edge != good) fail($sformatf("stimulus: pwr_sw_good rose after edge %0d, expected %0d", last_good_edge, good));

    watch_first_frame(what, good + delay + 6 + k, k >= 196, notready_before, 0);
    power_down();
    trial_name = "";
  endtask

  // +sweep_k and +sweep_case (reload or power) run one trial alone
  task automatic run_first_frame();
    config_t set = work;
    plane_image images[2];
    int sweep_k = -1;
    string sweep_case = "";
    int good;
    int cuts = 0;

    void'($value$plusargs("sweep_k=%d", sweep_k));
    void'($value$plusargs("sweep_case=%s", sweep_case));
    images[0] = new_image(0);
    images[1] = new_image(0);
    if (power_state != PW_OFF) power_down();
    set.frame_lines = 11'd48;
    set.pwr_delay = 16'd24;
    program_set(set);
    commit();
    if (loads_completed == 0) load_planes(images[1], STORE_WORDS, 10, 1);
    pix_cycles(ring_to_pix(24));

    if (sweep_case != "power") begin
      say("first frame after a reload, its start swept from 184 to 202 edges after the last word of the load");
      power_up(good);
      wait_until(corrected_from(good, int'(set.pwr_delay)));
      for (int k = 184; k <= 202; k++) begin
        int variant = (k - 184) % 3;
        int cut = 0;
        if (sweep_k >= 0 && k != sweep_k) continue;
        if (variant == 1) begin
          cut = cuts == 0 ? 1 : cuts == 1 ? LINE_CYCLES - 17 : random.between(2, LINE_CYCLES - 18);
          cuts++;
        end
        reload_first_frame(images[k % 2], k, variant, cut);
      end
      power_down();
    end

    if (sweep_case != "reload") begin
      say("first frame after a power-up, its start swept from 182 to 200 edges after the clamps open");
      for (int k = 182; k <= 200; k++)
        if (sweep_k < 0 || k == sweep_k) power_first_frame(k, 1 + (7 * (k - 182)) % 40);
    end
  endtask

  task automatic run_workload();
    config_t set = reset_config();
    plane_image image = new_image(1);
    int good;
    int frame;
    int prior;
    real idle_from;
    real idle_to;

    set.frame_lines = 11'd64;
    set.plane_range = 12'hfff;
    set.pwr_delay = 16'd64;
    for (int k = 0; k < 16; k++) begin
      set.zone_gain[k] = 8'(random.between(128, 255));
      set.decay[k] = 8'(255 - 15 * k);
    end
    stray_markers = 0;
    extreme_percent = 2;
    program_set(set);
    commit();
    load_planes(image, STORE_WORDS, 0, 1);
    power_up(good);
    wait_until(corrected_from(good, 64));

    say("sustained workload: full-rate random frames, full-scale planes, slots every 16 lines");
    prior = corrected_lines();
    measuring = 1;
    for (int k = 0; k < 3; k++) begin
      frame = add_frame(64, MIN_GAP, '{0, 16, 32, 48}, MIN_GAP);
      if (k == 1) begin
        wait_line(frame, 16);
        mark_from = $realtime + LATENCY * pix_period;
        wait_line(frame, 20);
        mark_to = $realtime + LATENCY * pix_period;
      end
      wait_line(frame, 60);
    end
    wait_plans();
    pix_cycles(40);
    measuring = 0;
    expect_status(8'hef, 8'h4f);
    expect_lines(prior, 3 * 64, "workload frames");
    if (measured_cycles == 0) fail("no corrected line was measured");
    $display("FIGURE lane_throughput_pct %0.2f", 100.0 * real'(measured_pixels) / real'(LANES * measured_cycles));
    $display("FIGURE peak_from_ns %0.1f", mark_from);
    $display("FIGURE peak_to_ns %0.1f", mark_to);

    // touch slot after the frames: the domain stays on, no line arrives and
    // the root gate closes once the partition's work has drained
    say("slot pause with the domain on");
    pix_cycles(200);
    idle_from = $realtime;
    pix_cycles(2000);
    idle_to = $realtime;
    if (power_state != PW_UP) fail("the domain went off during the slot pause");
    $display("FIGURE idle_from_ns %0.1f", idle_from);
    $display("FIGURE idle_to_ns %0.1f", idle_to);
  endtask

  // one process for each run, so that each is compiled on its own
  event start_run;

  initial begin
    #1;
    say($sformatf("test %s, seed %0d, clk_pix %0.3f ns, clk_ring %0.3f ns from %0.3f ns", test, seed, pix_period, ring_period, ring_phase));
    fork
      begin
        #(40_000_000.0);
        fail("watchdog: the run did not end");
      end
    join_none
    reset_both();
    if (selected() == "") fail($sformatf("no run named %s", test));
    begin
      bit [15:0] id;
      ring_read(REG_ID, id);
      check_id(id, $sformatf("first read after reset (the design has %0d lanes)", int'(id[3:0])));
    end
    -> start_run;
  end

  function automatic string selected();
    string names[18] = '{"workload", "bypass", "power", "fault", "config", "reload", "ring", "resets", "markers", "review", "slot_frame",
                         "frame_start", "supply_pulse", "supply_abort", "lost_commands", "down_commit", "planes_valid",
                         "first_frame"};
    foreach (names[k])
      if (contains(test, names[k])) return names[k];
    return "";
  endfunction

  initial begin
    @(start_run);
    if (selected() == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "bypass") begin
      run_bypass();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "power") begin
      run_power();
      run_supply_abort();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "fault") begin
      run_fault();
      run_supply_pulse();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "config") begin
      run_config();
      run_down_commit();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "reload") begin
      run_reload();
      run_planes_valid();
      run_first_frame();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "ring") begin
      run_ring();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "resets") begin
      run_resets();
      run_lost_commands();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "markers") begin
      run_markers();
      // the frame-start trials of release 1.3 share this run, since
      // sign-off takes twelve runs at most
      power_down();
      run_frame_start(1);
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "review") begin
      run_review();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "slot_frame") begin
      run_slot_frame();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "frame_start") begin
      run_frame_start(0);
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "supply_pulse") begin
      random_lines(20);
      wait_plans();
      run_supply_pulse();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "supply_abort") begin
      run_supply_abort();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "lost_commands") begin
      run_lost_commands();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "down_commit") begin
      run_down_commit();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "planes_valid") begin
      run_planes_valid();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "first_frame") begin
      run_first_frame();
      finish_run();
    end
  end

  task automatic finish_run();
    close_output_line(pix_edge);
    say($sformatf("%0d output cycles checked, %0d valid, %0d after a supply fault; %0d lines corrected, %0d unchanged",
                  checked_cycles, checked_valid, checked_bypass_cycles, lines_corrected, lines_unchanged));
    say($sformatf("%0d ring bytes and %0d reads checked, %0d STATUS bits, %0d NOTREADY reads, %0d plane words, at most %0d histories",
                  ring_bytes_checked, ring_reads_checked, status_bits_checked, notready_reads, plane_words_taken, models.most));
    if (checked_valid < 1000) fail("fewer than 1000 valid output cycles were checked");
    if (latency_lines == 0) fail("no line latency was measured");
    if (ring_reads_checked == 0) fail("no ring read was checked");
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
