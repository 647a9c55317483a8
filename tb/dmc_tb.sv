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

  bit failed = 0;
  int diagnose = 0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s (at %0.1f ns, pixel cycle %0d, test %s, seed %0d)", message, $realtime, pix_edge, test, seed);
    $finish;
  endfunction

  function automatic void say(string message);
    $display("[%0.1f ns] %s", $realtime, message);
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
      else if (drive_index == driving.hole_at && drive_hole > 0) drive_hole--;
      else begin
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

  always @(posedge pwr_sw_en) if (power_checks) begin
    if (pwr_sw_en !== 1'b1) fail("pwr_sw_en is unknown");
    if (!rise_expected) fail("pwr_sw_en rose without a CTRL write that asks for the domain");
    rise_expected = 0;
    rise_optional = 0;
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
      if (rise_after_fall) begin
        rise_after_fall = 0;
        rise_expected = 1;
        rise_deadline = pix_edge + 64;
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

  // input rules of the frame timing, checked on the stimulus while the
  // domain is on. A run that breaks one on purpose waives it for that case.
  localparam int SLOT_FRAME_GAP = 6;

  int rule_idle = NEVER;
  int rule_rows = SLOT_ROWS;
  int rule_line_rows = SLOT_ROWS;
  int rule_lines = 0;
  int rule_frame_lines = 0;
  bit commit_waiting = 0;
  bit commit_armed = 0;
  bit commit_covered = 0;
  bit waive_slot_gap = 0;
  bit waive_short_frames = 0;
  int slot_gap_breaks = 0;
  int late_first = NEVER;
  int late_last = NEVER;
  int late_rows = 0;
  config_t late_set = '0;
  int late_cycles_new = 0;
  int short_frame_breaks = 0;

  function automatic void check_input_rules();
    bit domain = power_state != PW_OFF;
    int copy_first;
    int copy_last;
    if (next_valid && next_line) begin
      if (next_frame) begin
        if (domain && rule_line_rows < SLOT_ROWS && rule_idle < SLOT_FRAME_GAP) begin
          slot_gap_breaks++;
          late_last = pix_edge - rule_idle - 1;
          late_first = late_last - SLOT_FRAME_GAP;
          late_rows = rule_line_rows;
          if (!waive_slot_gap)
            fail($sformatf("stimulus: frame start %0d idle cycles after a line with r = %0d", rule_idle, rule_line_rows));
        end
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
      if (next_slot) rule_rows = 0;
      else if (rule_rows < SLOT_ROWS) rule_rows++;
      rule_line_rows = rule_rows;
    end
    if (next_valid) rule_idle = 0;
    else if (rule_idle < NEVER) rule_idle++;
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

  function automatic void status_check(bit [15:0] value);
    int stale = ring_to_pix(STATUS_STALE_RING);
    if (value[15:8] != 0) fail($sformatf("STATUS reads %h, with bits above 7 set", value));
    for (int position = 0; position < 8; position++)
      if (status_value[position] >= 0 && pix_edge - status_since[position] >= stale) begin
        status_bits_checked++;
        if (value[position] != status_value[position][0])
          fail($sformatf("STATUS bit %0d reads %0d, expected %0d (STATUS %h)", position, value[position], status_value[position], value));
      end
  endfunction

  // ring node: working copy of the register file and the frames on the wire

  config_t work = '0;
  bit domain_request = 0;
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

  function automatic void execute_write(bit [7:0] address, bit [15:0] data);
    int first = pix_edge;
    int last = pix_edge + ring_to_pix(17) + 6;
    case (address)
      REG_CTRL: begin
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
    for (int index = 0; index < count; index++) begin
      bit [7:0] replaced = index == 2 ? value[15:8] : value[7:0];
      ring_bytes_checked++;
      if (ours && !write && (index == 2 || index == 3)) begin
        if (count == 4) begin
          if (!special && node_out[index] != replaced)
            fail($sformatf("read of register %h: byte %0d is %h, expected %h", address, index, node_out[index], replaced));
        end else if (!special && node_out[index] != node_bytes[index] && node_out[index] != replaced)
          fail($sformatf("read frame of %0d bytes: byte %0d left as %h, neither %h nor %h", count, index, node_out[index], node_bytes[index], replaced));
      end else if (node_out[index] != node_bytes[index])
        fail($sformatf("ring byte %0d of a frame left as %h, expected %h unchanged", index, node_out[index], node_bytes[index]));
    end
    if (count == 4 && ours) begin
      if (write) execute_write(address, {node_bytes[2], node_bytes[3]});
      else begin
        bit [15:0] read = {node_out[2], node_out[3]};
        ring_reads_checked++;
        if (address == REG_STATUS) status_check(read);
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

  task automatic ring_send(ring_frame frame);
    int limit = ring_edge + 20000;
    ring_queue.push_back(frame);
    while (!frame.done) begin
      @(posedge clk_ring);
      if (ring_edge > limit) fail("a ring frame was never sent");
    end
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
    ready_grace_until = pix_edge + 6;
    for (int position = 0; position < 8; position++)
      if (status_value[position] >= 0 && status_since[position] < pix_edge + 3) status_since[position] = pix_edge + 3;
  end

  always @(negedge rst_ring_n) if (power_checks) begin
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

  // The last pixels of a line that a frame start follows within 6 idle cycles
  // are slot-corrected with the new frame's zone gains and decay values. The
  // old set of that case has no zone gain, so the model's output is a_c.
  function automatic bit late_pixels_fit(int source, bit [DATA_BITS-1:0] data);
    dmc_model history = models.histories[0];
    bit [DATA_BITS-1:0] expected = history.prediction[source % 16];
    if (data == expected) return 1;
    for (int lane = 0; lane < LANES; lane++) begin
      int x = history.predicted_x[source % 16] + lane;
      int color [3];
      int delta;
      if (x < 0 || x >= LINE_PIXELS || history.preslot == null) continue;
      color[0] = int'(expected[PIXEL_BITS*lane + 20 +: 10]);
      color[1] = int'(expected[PIXEL_BITS*lane + 10 +: 10]);
      color[2] = int'(expected[PIXEL_BITS*lane +: 10]);
      delta = slot_delta(int'(history.preslot.level[x]), gray_level(color[0], color[1], color[2]),
                         int'(late_set.zone_gain[x / ZONE_PIXELS]), int'(late_set.decay[late_rows]));
      expected[PIXEL_BITS*lane +: PIXEL_BITS] = {10'(clamp(color[0] + delta, 0, 1023)), 10'(clamp(color[1] + delta, 0, 1023)),
                                                 10'(clamp(color[2] + delta, 0, 1023))};
    end
    if (data != expected) return 0;
    late_cycles_new++;
    return 1;
  endfunction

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
          if (!models.notready_read(item.value, item.first, window)) fail(models.last_note);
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
          end else if (source >= late_first && source <= late_last) begin
            if (!late_pixels_fit(source, pix_o_data))
              fail($sformatf("output %h of input cycle %0d fits neither the old nor the new slot set", pix_o_data, source));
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
              fail($sformatf("pixel data of input cycle %0d fits none of %0d histories; first: %s", source, count, where));
            end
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
    // A write that the pixel side took before the reset is undone by it. One
    // still waiting in the ring is delivered after the release, and no write
    // may power the domain up twice.
    begin
      int taken_early = 0;
      int taken_late = 0;
      int lost = 0;
      for (int offset = 0; offset < ring_to_pix(10); offset++) begin
        bit early;
        risen = rises_seen;
        ring_write(REG_CTRL, 16'h0001);
        pix_cycles(offset);
        pix_reset(40);
        early = rises_seen != risen;
        if (!early) begin
          rise_expected = 1;
          rise_optional = 1;
          rise_deadline = pix_edge + ring_to_pix(24);
        end
        pix_cycles(ring_to_pix(30));
        if (rises_seen - risen > 1) fail("a CTRL write powered the domain up twice");
        if (early) taken_early++;
        else if (rises_seen != risen) taken_late++;
        else lost++;
        ring_write(REG_CTRL, 16'h0000);
        wait_power(PW_OFF, 20000);
      end
      say($sformatf("CTRL write across rst_pix_n: %0d taken before, %0d delivered after, %0d lost", taken_early, taken_late, lost));
      if (taken_early == 0 || taken_late + lost == 0) fail("the sweep of rst_pix_n did not cover the transfer of the CTRL write");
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
      if (read.lost || read.value != ID_VALUE) fail("a ring read across rst_pix_n failed");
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

    say("frame start 5 cycles after the last pixel of a line inside the 16 rows after a slot");
    slotted = quiet;
    for (int k = 0; k < 16; k++) begin
      slotted.zone_gain[k] = 8'(random.between(64, 255));
      slotted.decay[k] = 8'(random.between(64, 255));
    end
    late_set = slotted;
    waive_slot_gap = 1;
    prior = corrected_lines();
    frame = add_frame(48, MIN_GAP, '{40});
    wait_line(frame, 5);
    program_set(slotted);
    commit();
    frame = add_frame(48, MIN_GAP, '{-1}, 4);
    wait_plans();
    waive_slot_gap = 0;
    expect_lines(prior, 48 + 40, "frames around the early frame start");
    say($sformatf("%0d of the last cycles of the line took the new slot set", late_cycles_new));
    if (slot_gap_breaks != 1) fail($sformatf("%0d frame starts broke the slot rule, expected 1", slot_gap_breaks));
    if (late_cycles_new == 0) fail("no pixel of the line before the early frame start took the new slot set");
    late_first = NEVER;
    late_last = NEVER;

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
      if (id != ID_VALUE) fail($sformatf("ID reads %h: the design has %0d lanes, the model %0d", id, int'(id[7:0]), LANES));
    end
    -> start_run;
  end

  function automatic string selected();
    string names[10] = '{"workload", "bypass", "power", "fault", "config", "reload", "ring", "resets", "markers", "review"};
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
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "fault") begin
      run_fault();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "config") begin
      run_config();
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "reload") begin
      run_reload();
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
      finish_run();
    end
  end

  initial begin
    @(start_run);
    if (selected() == "markers") begin
      run_markers();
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
