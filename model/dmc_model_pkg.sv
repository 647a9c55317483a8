package dmc_model_pkg;

  // the default of dmc_top, which the testbench instantiates
  localparam int LANES = 5;
  localparam int PIXEL_BITS = 30;
  localparam int DATA_BITS = PIXEL_BITS * LANES;
  localparam int LINE_PIXELS = 2880;
  localparam int LINE_CYCLES = (LINE_PIXELS + LANES - 1) / LANES;
  localparam int NODE_COLUMNS = 181;
  localparam int NODE_ROWS = 69;
  localparam int ROW_WORDS = 69;
  localparam int STORE_WORDS = 5120;
  localparam int PLANES = 6;
  localparam int ZONE_PIXELS = 180;
  localparam int SLOT_ROWS = 16;
  localparam int LATENCY = 12;
  localparam int MIN_GAP = 24;
  localparam int NEVER = 32'h3fff_ffff;

  // Bounds that the specification does not state as numbers, in clk_pix
  // cycles. Two node rows are decoded within line 0 of a frame (576 cycles at
  // five lanes), so row 0 decoded anew after a frame start that came too early
  // takes well under DECODE_BOUND, and the not-ready lines of an early frame
  // end within EARLY_FRAME_BOUND of its start.
  localparam int DECODE_BOUND = 1500;
  localparam int EARLY_FRAME_BOUND = 1500;
  localparam int DRAIN_BOUND = 3000;
  localparam int IDLE_FRAME_END = 4096;
  localparam int ON_SPREAD = 12;
  localparam int COPY_MARGIN = 40;
  // from a rise of pwr_sw_good to the sequencer leaving SUPPLY, with margin
  localparam int SUPPLY_SEEN = 8;
  localparam int ABORT_BOUND = 32;

  // A frame start finds row 0 and line 0's nodes ready from edge 196 after the
  // clamps open, or edge 198 after the edge that takes the last word of a load
  // that ends while the domain is on. A COMMIT waiting in the ring adds up to
  // one transfer wait, 9 clk_ring and 10 clk_pix cycles at 20 and 125 MHz.
  localparam int READY_AFTER_OPEN = 196;
  localparam int READY_AFTER_LOAD = 198;
  localparam int TRANSFER_WAIT = 68;

  // register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h01;
  localparam bit [7:0] REG_LOAD = 8'h02;
  localparam bit [7:0] REG_COMMIT = 8'h03;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_NOTREADY = 8'h05;
  localparam bit [7:0] REG_CLEAR = 8'h06;
  localparam bit [7:0] REG_FRAME_LINES = 8'h10;
  localparam bit [7:0] REG_PLANE_RANGE = 8'h11;
  localparam bit [7:0] REG_PWR_DELAY = 8'h12;
  localparam bit [7:0] REG_ZONE_GAIN = 8'h20;
  localparam bit [7:0] REG_DECAY = 8'h30;
  localparam bit [6:0] RING_NODE = 7'h01;
  // revision of the function in bits 7 to 4
  localparam bit [3:0] REVISION = 4'd4;
  localparam bit [15:0] ID_VALUE = 16'hDC00 + 16 * REVISION + LANES;

  localparam int ST_DOMAIN_ON = 0;
  localparam int ST_CORRECTED = 1;
  localparam int ST_PLANES_LOADED = 2;
  localparam int ST_PLANES_VALID = 3;
  localparam int ST_COMMIT_PENDING = 4;
  localparam int ST_POWER_ERROR = 5;
  localparam int ST_SUPPLY_GOOD = 6;
  localparam int ST_SEQ_BUSY = 7;

  typedef struct packed {
    bit [10:0] frame_lines;
    bit [11:0] plane_range;
    bit [15:0] pwr_delay;
    bit [15:0][7:0] zone_gain;
    bit [15:0][7:0] decay;
  } config_t;

  function automatic config_t reset_config();
    config_t c = '0;
    c.frame_lines = 11'd1080;
    c.pwr_delay = 16'd256;
    return c;
  endfunction

  function automatic int frame_lines_of(config_t c);
    if (c.frame_lines < 48) return 48;
    if (c.frame_lines > 1080) return 1080;
    return int'(c.frame_lines);
  endfunction

  function automatic int range_of(config_t c, int plane);
    int r = int'(c.plane_range[2*plane +: 2]);
    return r == 3 ? 2 : r;
  endfunction

  function automatic bit [11:0] normal_ranges(config_t c);
    bit [11:0] r = '0;
    for (int p = 0; p < PLANES; p++) r[2*p +: 2] = 2'(range_of(c, p));
    return r;
  endfunction

  function automatic int last_node_row(int lines);
    return (lines - 1 + 15) / 16;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // pixel arithmetic

  function automatic int apply_gain(int pixel, int gain, int offset);
    int sum = pixel * (2048 + gain) + 128 * offset + 1024;
    return clamp(sum >>> 11, 0, 1023);
  endfunction

  function automatic int gray_level(int red, int green, int blue);
    return (red + 2 * green + blue) >> 4;
  endfunction

  function automatic int slot_delta(int preslot, int gray, int zone_gain, int decay);
    int product = (preslot - gray) * zone_gain * decay;
    return product >>> 12;
  endfunction

  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // plane store and node rows

  class plane_store;
    bit [63:0] word [STORE_WORDS];
    int version = 0;

    function void write(int index, bit [63:0] data);
      if (index < STORE_WORDS) begin
        word[index] = data;
        version++;
      end
    endfunction
  endclass

  class node_table;
    shortint value [NODE_ROWS][NODE_COLUMNS][PLANES];
    int version = 0;
    bit [11:0] ranges = '0;

    function void build(plane_store store, bit [11:0] plane_ranges);
      version = store.version;
      ranges = plane_ranges;
      for (int row = 0; row < NODE_ROWS; row++) begin
        int base = ROW_WORDS * row;
        bit [7:0] code [PLANES];
        for (int p = 0; p < PLANES; p++) begin
          code[p] = store.word[base][8*p +: 8];
          value[row][0][p] = node_value(code[p], p);
        end
        for (int column = 1; column < NODE_COLUMNS; column++) begin
          for (int p = 0; p < PLANES; p++) begin
            int position = 24 * (column - 1) + 4 * p;
            bit [63:0] stream = store.word[base + 1 + position / 64];
            bit [3:0] delta = stream[position % 64 +: 4];
            code[p] = code[p] + {{4{delta[3]}}, delta};
            value[row][column][p] = node_value(code[p], p);
          end
        end
      end
    endfunction

    function shortint node_value(bit [7:0] code, int plane);
      int shift = int'(ranges[2*plane +: 2]);
      int signed_code = int'($signed(code));
      return shortint'(signed_code <<< shift);
    endfunction

    function int interpolate(int x, int y, int plane);
      int jx = x / 16;
      int fx = x % 16;
      int iy = y / 16;
      int fy = y % 16;
      int sum = (16 - fx) * (16 - fy) * value[iy][jx][plane];
      if (fx != 0) sum += fx * (16 - fy) * value[iy][jx + 1][plane];
      if (fy != 0) begin
        sum += (16 - fx) * fy * value[iy + 1][jx][plane];
        if (fx != 0) sum += fx * fy * value[iy + 1][jx + 1][plane];
      end
      return (sum + 128) >>> 8;
    endfunction
  endclass

  // bench-side plane image: node-0 codes and 4-bit deltas, coded into words

  class plane_image;
    bit [7:0] first [NODE_ROWS][PLANES];
    bit [3:0] delta [NODE_ROWS][NODE_COLUMNS][PLANES];
    bit [63:0] filler_seed = '0;

    function void generate_image(rng source, bit full_scale);
      filler_seed = {source.next(), source.next()};
      for (int row = 0; row < NODE_ROWS; row++)
        for (int p = 0; p < PLANES; p++) begin
          first[row][p] = full_scale ? (source.chance(50) ? 8'h7f : 8'h80) ^ 8'(source.below(4)) : 8'(source.next());
          for (int column = 1; column < NODE_COLUMNS; column++)
            if (full_scale) delta[row][column][p] = source.chance(50) ? 4'h7 : 4'h8;
            else delta[row][column][p] = 4'(source.next());
        end
    endfunction

    // ignored bits and unused words carry a fixed pattern of the image
    function bit [63:0] filler(int index);
      bit [63:0] value = filler_seed ^ (64'(index) * 64'hD6E8_FEB8_6659_FD93);
      value ^= value >> 29;
      return value * 64'hBF58_476D_1CE4_E5B9;
    endfunction

    function bit [63:0] encode(int index);
      int row = index / ROW_WORDS;
      int offset = index % ROW_WORDS;
      bit [63:0] word = filler(index);
      if (row >= NODE_ROWS) return word;
      if (offset == 0) begin
        for (int p = 0; p < PLANES; p++) word[8*p +: 8] = first[row][p];
        return word;
      end
      for (int slot = 0; slot < 16; slot++) begin
        int position = 64 * (offset - 1) + 4 * slot;
        int column = position / 24 + 1;
        int p = (position % 24) / 4;
        if (column < NODE_COLUMNS) word[4*slot +: 4] = delta[row][column][p];
      end
      return word;
    endfunction
  endclass

  class gray_line;
    byte unsigned level [LINE_PIXELS];
    int written = 0;

    function gray_line copy();
      gray_line other = new;
      for (int x = 0; x < LINE_PIXELS; x++) other.level[x] = level[x];
      other.written = written;
      return other;
    endfunction

    function bit equals(gray_line other);
      if (written != other.written) return 0;
      for (int x = 0; x < written; x++)
        if (level[x] != other.level[x]) return 0;
      return 1;
    endfunction
  endclass

  class snapshot;
    int id = 0;
    config_t set = '0;
    int arrive_min = 0;
    int arrive_max = 0;
    int drop = NEVER;
  endclass

  class clear_command;
    int arrive_min = 0;
    int arrive_max = 0;
  endclass

  class load_command;
    int arrive_min = 0;
    int arrive_max = 0;
  endclass

  // facts shared by every history: commands, snapshots and the plane store

  class model_env;
    plane_store store;
    node_table tables[$];
    snapshot snapshots[$];
    clear_command clears[$];
    load_command loads[$];
    int load_done;
    int outcome[$];

    function new();
      store = new;
      load_done = NEVER;
    endfunction

    function node_table table_for(config_t set);
      bit [11:0] ranges = normal_ranges(set);
      node_table made;
      foreach (tables[i])
        if (tables[i].version == store.version && tables[i].ranges == ranges) return tables[i];
      made = new;
      made.build(store, ranges);
      tables.push_front(made);
      if (tables.size() > 6) void'(tables.pop_back());
      return made;
    endfunction

    function snapshot find(int id);
      foreach (snapshots[i])
        if (snapshots[i].id == id) return snapshots[i];
      return null;
    endfunction

    function void add_outcome(int id);
      foreach (outcome[i])
        if (outcome[i] == id) return;
      outcome.push_back(id);
    endfunction

    // Snapshots that a copy, made once at some cycle between first and last,
    // can have delivered to a history whose set is snapshot current.
    function void copy_outcomes(int current, int settled, int first, int last, bit may_skip);
      int points[$];
      outcome.delete();
      points.push_back(first);
      points.push_back(last);
      foreach (snapshots[k]) begin
        snapshot s = snapshots[k];
        if (s.id <= current || s.id <= settled) continue;
        if (s.arrive_min >= first && s.arrive_min <= last) points.push_back(s.arrive_min);
        if (s.arrive_max >= first && s.arrive_max <= last) points.push_back(s.arrive_max);
        if (s.drop >= first && s.drop <= last) points.push_back(s.drop);
      end
      foreach (points[i]) begin
        int when = points[i];
        int certain = current;
        foreach (snapshots[k])
          if (snapshots[k].id > certain && snapshots[k].id > settled && snapshots[k].arrive_max <= when && when <= snapshots[k].drop)
            certain = snapshots[k].id;
        add_outcome(certain);
        foreach (snapshots[k])
          if (snapshots[k].id > certain && snapshots[k].id > settled && snapshots[k].arrive_min <= when && when <= snapshots[k].drop + COPY_MARGIN)
            add_outcome(snapshots[k].id);
      end
      if (may_skip) add_outcome(current);
    endfunction

    // Snapshots that can be in force when the domain leaves OFF at cycle now.
    // One committed before the CTRL write is in force, unless a ring reset
    // met its transfer. Snapshots up to settled were decided before.
    function void off_outcomes(int current, int settled, int now);
      int certain = current;
      outcome.delete();
      foreach (snapshots[k])
        if (snapshots[k].id > settled && snapshots[k].arrive_min <= now && snapshots[k].drop > snapshots[k].arrive_max + COPY_MARGIN)
          certain = snapshots[k].id;
      add_outcome(certain);
      foreach (snapshots[k])
        if (snapshots[k].id > settled && snapshots[k].id > certain && snapshots[k].arrive_min <= now && snapshots[k].drop >= snapshots[k].arrive_min)
          add_outcome(snapshots[k].id);
    endfunction

    function int last_snapshot(int now);
      int id = -1;
      foreach (snapshots[k])
        if (snapshots[k].arrive_min <= now) id = snapshots[k].id;
      return id;
    endfunction
  endclass

  // P_UP: pwr_sw_en is high, from the request to the power-down
  typedef enum int {P_OFF, P_UP} power_t;

  // One admissible history of the pixel clock domain.

  class dmc_model;
    model_env env;

    config_t set = '0;
    int set_id = 0;
    int settled_id = 0;

    power_t power = P_OFF;
    int good_at = 0;
    int on_min = 0;
    int on_max = 0;
    bit down_pending = 0;
    int down_min = 0;
    int down_max = 0;
    bit down_taken = 0;
    int bypass_from = 0;
    bit corrected = 0;

    bit planes_valid = 0;
    int loads_seen = 0;
    int request_at = 0;
    int restart_at = 0;
    int load_set_id = 0;

    bit in_frame = 0;
    int line_count = 0;
    int frame_lines = 0;
    int frame_start = 0;
    bit frame_eligible = 0;
    int copy_first = 0;
    int copy_last = 0;
    int copy_min = NEVER;
    int copy_max = NEVER;
    int frame_done = NEVER;
    bit early_pending = 0;
    int early_until = 0;
    bit early_block = 0;
    bit switched = 0;
    bit seen_any = 0;
    int seen_lines = 0;

    bit line_open = 0;
    int column = 0;
    bit line_ready = 0;
    int line_start = 0;
    int idle_run = 0;
    int line_gap = 0;
    node_table nodes;

    int rows_since_slot = 0;
    gray_line preslot;
    gray_line previous;
    gray_line current;

    int notready_low = 0;
    int notready_high = 0;
    int notready_fresh = 0;
    bit clearing = 0;
    int clears_done = 0;
    int history_time[$];
    int history_low[$];
    int history_high[$];

    bit [DATA_BITS-1:0] prediction [16] = '{default: '0};
    int predicted_x [16] = '{default: -1};
    int options_list[$];
    string note = "";

    function new(model_env shared);
      env = shared;
      set = reset_config();
      set_id = -1;
      settled_id = -1;
      power = P_OFF;
      good_at = NEVER;
      on_min = NEVER;
      on_max = NEVER;
      down_min = NEVER;
      down_max = NEVER;
      bypass_from = NEVER;
      idle_run = NEVER;
      rows_since_slot = SLOT_ROWS;
      loads_seen = env.loads.size();
      request_at = NEVER;
      restart_at = NEVER;
      load_set_id = NEVER;
      clears_done = env.clears.size();
      history_time.push_back(0);
      history_low.push_back(0);
      history_high.push_back(0);
    endfunction

    function dmc_model clone();
      dmc_model other = new this;
      if (current != null) other.current = current.copy();
      return other;
    endfunction

    function void domain_reset();
      rows_since_slot = SLOT_ROWS;
      preslot = null;
      previous = null;
      current = null;
      planes_valid = 0;
      corrected = 0;
      down_pending = 0;
      down_taken = 0;
      bypass_from = NEVER;
      good_at = NEVER;
      on_min = NEVER;
      on_max = NEVER;
      down_min = NEVER;
      down_max = NEVER;
      early_pending = 0;
      seen_any = 0;
      seen_lines = 0;
      restart_at = NEVER;
      load_set_id = NEVER;
    endfunction

    // Edges at which the clamps can open: D + 6 after a rise of pwr_sw_good
    // in SUPPLY, or D + 2 after the rise of pwr_sw_en if the supply was good
    // then, held up to edge 23 by a transfer. A rise in the setup window adds
    // an edge, and the testbench's switch rises exactly at an edge, so its
    // recorded edge may be one short.
    function int open_first();
      int delay = set.pwr_delay == 0 ? 1 : int'(set.pwr_delay);
      if (good_at == NEVER) return NEVER;
      if (good_at == request_at) return request_at + delay + 2;
      return good_at + delay + 5;
    endfunction

    function int open_last();
      int delay = set.pwr_delay == 0 ? 1 : int'(set.pwr_delay);
      int last;
      if (good_at == NEVER) return NEVER;
      last = good_at == request_at ? request_at + delay + 3 : good_at + delay + 7;
      return last > request_at + 23 ? last : request_at + 23;
    endfunction

    // Cycles that a COMMIT waiting in the ring adds. A history sets the
    // snapshot of a LOAD in force before the load ends, so the set it had
    // when it took the LOAD counts as well. A snapshot lost to a ring reset
    // can hold the copy until the ring answers, so no bound is taken then.
    function int commit_wait(int cycle);
      int wait_cycles = 0;
      int since = load_set_id < set_id ? load_set_id : set_id;
      foreach (env.snapshots[k])
        if (env.snapshots[k].id > since && env.snapshots[k].arrive_min <= cycle) begin
          if (env.snapshots[k].drop != NEVER) return DECODE_BOUND;
          wait_cycles = TRANSFER_WAIT;
        end
      return wait_cycles;
    endfunction

    // first frame-start cycle that finds the rows ready, for clamps that open
    // at the given edge
    function int ready_at(int open);
      if (env.load_done == NEVER) return NEVER;
      if (env.load_done + 1 > open) return env.load_done + READY_AFTER_LOAD;
      return open + READY_AFTER_OPEN - 1;
    endfunction

    function int c_allowed_from();
      int first = NEVER;
      if (env.load_done == NEVER || good_at == NEVER) return NEVER;
      for (int open = open_first(); open <= open_last(); open++)
        if (ready_at(open) < first) first = ready_at(open);
      return first;
    endfunction

    function int c_required_from(int cycle);
      int last = 0;
      if (env.load_done == NEVER || good_at == NEVER) return NEVER;
      for (int open = open_first(); open <= open_last(); open++)
        if (ready_at(open) > last) last = ready_at(open);
      last += commit_wait(cycle);
      if (restart_at != NEVER && restart_at + DECODE_BOUND > last) last = restart_at + DECODE_BOUND;
      return last;
    endfunction

    function int load_required_from(int cycle);
      int last = env.load_done + READY_AFTER_LOAD + commit_wait(cycle);
      if (restart_at != NEVER && restart_at + DECODE_BOUND > last) last = restart_at + DECODE_BOUND;
      return last;
    endfunction

    // A frame that starts before the last one reached FRAME_LINES passes
    // uncorrected until rows 0 and 1 are decoded again. At the first corrected
    // frame this counts the lines that the domain may have seen.
    function bit early_applies(int cycle, bit frame);
      if (frame && switched) return seen_any && seen_lines < frame_lines_of(set);
      if (frame) return corrected && planes_valid && frame_eligible && in_frame && line_count + 1 < frame_lines;
      return early_pending && cycle < early_until;
    endfunction

    // choice points at a line start: 0 configuration, 1 load command,
    // 2 source, 3 planes valid, 4 early frame

    function int options(int point, int cycle, bit frame);
      options_list.delete();
      case (point)
        0: begin
          if (frame && power != P_OFF && corrected && frame_eligible && planes_valid && copy_min != NEVER) begin
            env.copy_outcomes(set_id, settled_id, copy_min, copy_max == NEVER ? cycle : copy_max, copy_max == NEVER);
            foreach (env.outcome[i]) options_list.push_back(env.outcome[i]);
          end else options_list.push_back(set_id);
        end
        1: begin
          options_list.push_back(0);
          if (loads_seen < env.loads.size() && power != P_OFF) begin
            load_command command = env.loads[loads_seen];
            if (cycle > command.arrive_max) options_list[0] = 1;
            else if (cycle >= command.arrive_min) options_list.push_back(1);
          end
        end
        2: begin
          if (!frame) options_list.push_back(corrected);
          else if (!corrected) begin
            bit allowed = power != P_OFF && cycle >= c_allowed_from() && cycle <= down_max && !down_taken;
            bit required = allowed && cycle >= c_required_from(cycle) && cycle < down_min;
            if (required) options_list.push_back(1);
            else begin
              options_list.push_back(0);
              if (allowed) options_list.push_back(1);
            end
          end else begin
            if (down_pending && cycle > down_max) options_list.push_back(0);
            else if (down_pending && cycle >= down_min) begin
              options_list.push_back(1);
              options_list.push_back(0);
            end else options_list.push_back(1);
          end
        end
        3: begin
          if (frame && corrected && !planes_valid) begin
            if (env.load_done == NEVER || cycle < env.load_done + READY_AFTER_LOAD) options_list.push_back(0);
            else if (cycle >= load_required_from(cycle)) options_list.push_back(1);
            else begin
              options_list.push_back(0);
              options_list.push_back(1);
            end
          end else options_list.push_back(planes_valid);
        end
        4: begin
          options_list.push_back(0);
          if (early_applies(cycle, frame)) options_list.push_back(1);
        end
        default: options_list.push_back(0);
      endcase
      return options_list.size();
    endfunction

    function void apply(int point, int choice, int cycle, bit frame);
      int value = options_list[choice];
      case (point)
        0: begin
          if (value != set_id) begin
            snapshot s = env.find(value);
            set = s.set;
            set_id = value;
          end
        end
        1: if (value) begin
          loads_seen++;
          planes_valid = 0;
          restart_at = NEVER;
          load_set_id = set_id;
        end
        2: begin
          if (frame && value && !corrected) begin
            corrected = 1;
            planes_valid = 1;
            early_pending = 0;
            switched = 1;
            restart_at = NEVER;
          end else if (frame && !value && !corrected && power != P_OFF && good_at != NEVER && env.load_done != NEVER &&
                       cycle >= open_first() - 1 && cycle > env.load_done) begin
            // a frame start before the point restarts row 0
            restart_at = cycle;
          end else if (frame && !value && corrected) begin
            corrected = 0;
            down_taken = 1;
            bypass_from = cycle;
          end
        end
        3: if (frame && corrected && !planes_valid) begin
          if (value) begin
            planes_valid = 1;
            early_pending = 0;
            restart_at = NEVER;
          end else if (env.load_done != NEVER && cycle > env.load_done) restart_at = cycle;
        end
        4: begin
          bit applies = early_applies(cycle, frame);
          if (frame) begin
            early_pending = applies;
            early_until = cycle + EARLY_FRAME_BOUND;
          end
          early_block = value;
          if (!value) early_pending = 0;
        end
        default: ;
      endcase
    endfunction

    // configuration chosen when the sequencer leaves OFF
    function int power_options(int cycle);
      options_list.delete();
      env.off_outcomes(set_id, settled_id, cycle);
      foreach (env.outcome[i]) options_list.push_back(env.outcome[i]);
      return options_list.size();
    endfunction

    function bit power_apply(int choice, int cycle);
      int value = options_list[choice];
      if (power != P_OFF) begin
        note = "the supply switch turned on while the domain was on";
        return 0;
      end
      if (value != set_id) begin
        snapshot s = env.find(value);
        set = s.set;
        set_id = value;
      end
      settled_id = env.last_snapshot(cycle);
      loads_seen = env.loads.size();
      domain_reset();
      request_at = cycle;
      power = P_UP;
      frame_done = NEVER;
      return 1;
    endfunction

    function void power_good(int cycle);
      if (power != P_UP || on_min != NEVER) return;
      good_at = cycle;
      on_min = cycle + int'(set.pwr_delay);
      on_max = on_min + ON_SPREAD;
    endfunction

    function void down_request(int first, int last);
      if (power == P_OFF) return;
      down_pending = 1;
      down_min = first;
      down_max = last;
    endfunction

    // A request to go off that may have arrived before the sequencer saw the
    // supply ends the power-up at once.
    function bit supply_waiting();
      return power == P_UP && down_pending && (good_at == NEVER || good_at + SUPPLY_SEEN >= down_min);
    endfunction

    // pwr_sw_en fell after a request to go off. A corrected frame that has
    // had its last line, or no pixel for IDLE_FRAME_END cycles, has ended.
    function bit power_off(int cycle);
      if (power == P_OFF || !down_pending) begin
        note = "pwr_sw_en fell without a request";
        return 0;
      end
      if (corrected && (frame_done == NEVER || cycle < down_min)) begin
        note = "pwr_sw_en fell while a corrected frame was running";
        return 0;
      end
      if (cycle < on_min && !supply_waiting()) begin
        note = $sformatf("pwr_sw_en fell at cycle %0d, before the power-up could end (%0d)", cycle, on_min);
        return 0;
      end
      power = P_OFF;
      domain_reset();
      return 1;
    endfunction

    function void fault(int cycle);
      power = P_OFF;
      domain_reset();
    endfunction

    // latest cycle by which pwr_sw_en must have fallen
    function int off_deadline();
      int base;
      if (power == P_OFF || !down_pending) return NEVER;
      if (good_at == NEVER) return down_max + ABORT_BOUND;
      if (corrected && frame_done == NEVER) return NEVER;
      base = bypass_from != NEVER ? bypass_from : down_max;
      if (corrected && frame_done > base) base = frame_done;
      if (on_max != NEVER && on_max > base) base = on_max;
      if (on_max == NEVER) return NEVER;
      return base + DRAIN_BOUND;
    endfunction

    // NOTREADY bookkeeping

    function void apply_clears(int cycle);
      while (clears_done < env.clears.size()) begin
        clear_command command = env.clears[clears_done];
        if (!clearing) begin
          if (cycle < command.arrive_min) return;
          clearing = 1;
          notready_low = 0;
          notready_fresh = 0;
          record(command.arrive_min);
        end
        if (cycle < command.arrive_max) return;
        clearing = 0;
        notready_high = notready_fresh;
        clears_done++;
        record(command.arrive_max);
      end
    endfunction

    function void record(int cycle);
      history_time.push_back(cycle);
      history_low.push_back(notready_low);
      history_high.push_back(notready_high);
      if (history_time.size() > 64) begin
        void'(history_time.pop_front());
        void'(history_low.pop_front());
        void'(history_high.pop_front());
      end
    endfunction

    function void count(int cycle, bit certain);
      apply_clears(cycle);
      if (certain && !clearing && notready_low < 16'hffff) notready_low++;
      if (notready_high < 16'hffff) notready_high++;
      if (clearing && notready_fresh < 16'hffff) notready_fresh++;
      record(cycle);
    endfunction

    // whether a NOTREADY value read at cycle now, up to window cycles old, fits
    function bit notready_fits(int value, int now, int window);
      int low = NEVER;
      int high = 0;
      int prior = -1;
      apply_clears(now);
      foreach (history_time[i]) begin
        if (history_time[i] <= now - window) prior = i;
        else begin
          if (history_low[i] < low) low = history_low[i];
          if (history_high[i] > high) high = history_high[i];
        end
      end
      if (prior >= 0) begin
        if (history_low[prior] < low) low = history_low[prior];
        if (history_high[prior] > high) high = history_high[prior];
      end
      if (value < low || value > high) begin
        note = $sformatf("NOTREADY %0d outside %0d to %0d", value, low, high);
        return 0;
      end
      return 1;
    endfunction

    // line start, after the choices

    function void start_line(int cycle, bit frame, bit slot);
      bit gap_ok = idle_run >= MIN_GAP;
      bit seen = power != P_OFF && on_max != NEVER && cycle >= on_max;
      line_gap = idle_run;

      if (current != null) previous = current;
      current = null;

      if (frame) begin
        in_frame = 1;
        line_count = 0;
        frame_start = cycle;
        frame_lines = frame_lines_of(set);
        copy_first = 16 * (last_node_row(frame_lines) - 2);
        copy_last = 16 * (last_node_row(frame_lines) - 1);
        copy_min = NEVER;
        copy_max = NEVER;
        frame_done = NEVER;
        frame_eligible = corrected && planes_valid;
        nodes = env.table_for(set);
      end else if (in_frame) line_count++;

      if (in_frame && line_count == copy_first) copy_min = cycle;
      if (in_frame && line_count == copy_last) copy_max = cycle;
      if (!(corrected && planes_valid)) frame_eligible = 0;

      if (power != P_OFF && on_min != NEVER && cycle >= on_min) begin
        seen_lines = frame ? 1 : seen_lines + 1;
        seen_any = 1;
      end

      if (seen) begin
        if (slot) begin
          preslot = null;
          rows_since_slot = SLOT_ROWS;
          if (previous != null)
            if (previous.written >= LINE_PIXELS) begin
              preslot = previous;
              rows_since_slot = 0;
            end
        end else if (frame) begin
          // the blanking lines never pass the block, so a frame start
          // without a slot ends the count, whether its line is ready or not
          rows_since_slot = SLOT_ROWS;
        end else if (rows_since_slot < SLOT_ROWS) rows_since_slot++;
        current = new;
      end else begin
        previous = null;
      end

      line_ready = corrected && planes_valid && in_frame && line_count < frame_lines && gap_ok && !early_block;
      // a line past the end of a frame may come after the power-down has
      // already selected the bypass
      if (corrected && !line_ready) count(cycle, !(down_pending && frame_done != NEVER && cycle >= down_min));

      line_open = 1;
      column = 0;
      line_start = cycle;
      early_block = 0;
      switched = 0;
    endfunction

    function void step(int cycle, bit valid, bit line, bit frame, bit slot, bit [DATA_BITS-1:0] data);
      bit [DATA_BITS-1:0] out = '0;
      if (valid && line) start_line(cycle, frame, slot);
      if (valid) begin
        out = data;
        if (line_open) begin
          for (int lane = 0; lane < LANES; lane++) begin
            int x = LANES * column + lane;
            bit [PIXEL_BITS-1:0] pixel = data[PIXEL_BITS*lane +: PIXEL_BITS];
            int color [3];
            int result [3];
            int gray;
            color[0] = int'(pixel[29:20]);
            color[1] = int'(pixel[19:10]);
            color[2] = int'(pixel[9:0]);
            if (x >= LINE_PIXELS) continue;
            if (line_ready) begin
              int adjusted [3];
              for (int c = 0; c < 3; c++)
                adjusted[c] = apply_gain(color[c], nodes.interpolate(x, line_count, c), nodes.interpolate(x, line_count, c + 3));
              gray = gray_level(adjusted[0], adjusted[1], adjusted[2]);
              if (rows_since_slot < SLOT_ROWS && preslot != null) begin
                int delta = slot_delta(int'(preslot.level[x]), gray, int'(set.zone_gain[x / ZONE_PIXELS]), int'(set.decay[rows_since_slot]));
                for (int c = 0; c < 3; c++) result[c] = clamp(adjusted[c] + delta, 0, 1023);
              end else result = adjusted;
            end else begin
              gray = gray_level(color[0], color[1], color[2]);
              result = color;
            end
            if (current != null) begin
              current.level[x] = 8'(gray);
              current.written = x + 1;
            end
            if (corrected)
              out[PIXEL_BITS*lane +: PIXEL_BITS] = {10'(result[0]), 10'(result[1]), 10'(result[2])};
          end
          column++;
          if (column == LINE_CYCLES && in_frame && line_count + 1 >= frame_lines && frame_done == NEVER) frame_done = cycle;
        end
        idle_run = 0;
      end else if (idle_run < NEVER) begin
        idle_run++;
        if (idle_run == IDLE_FRAME_END && frame_done == NEVER) frame_done = cycle;
      end
      prediction[cycle % 16] = out;
      predicted_x[cycle % 16] = valid && line_open ? LANES * (column - 1) : -1;
    endfunction

    // the steps of the arithmetic for one pixel of the open line
    function string explain(int x, bit [PIXEL_BITS-1:0] pixel);
      int color [3];
      int adjusted [3];
      int gray;
      string text;
      if (x < 0 || x >= LINE_PIXELS || nodes == null) return "";
      color[0] = int'(pixel[29:20]);
      color[1] = int'(pixel[19:10]);
      color[2] = int'(pixel[9:0]);
      text = $sformatf("x=%0d y=%0d p=%0d,%0d,%0d", x, line_count, color[0], color[1], color[2]);
      for (int c = 0; c < 3; c++) begin
        int gain = nodes.interpolate(x, line_count, c);
        int offset = nodes.interpolate(x, line_count, c + 3);
        adjusted[c] = apply_gain(color[c], gain, offset);
        text = $sformatf("%s G%0d=%0d O%0d=%0d a=%0d", text, c, gain, c, offset, adjusted[c]);
      end
      gray = gray_level(adjusted[0], adjusted[1], adjusted[2]);
      text = $sformatf("%s g=%0d", text, gray);
      if (rows_since_slot < SLOT_ROWS && preslot != null)
        text = $sformatf("%s q=%0d Z=%0d K[%0d]=%0d d=%0d", text, preslot.level[x], set.zone_gain[x / ZONE_PIXELS], rows_since_slot,
                         set.decay[rows_since_slot], slot_delta(int'(preslot.level[x]), gray, int'(set.zone_gain[x / ZONE_PIXELS]), int'(set.decay[rows_since_slot])));
      return text;
    endfunction

    function string describe();
      string source = "bypass";
      string readiness = "not ready";
      string planes = "invalid";
      if (corrected) source = "corrected path";
      if (line_ready) readiness = "ready";
      if (planes_valid) planes = "valid";
      return $sformatf("line %0d of frame at %0d (%s, %s, r=%0d, set %0d, planes %s, frame of %0d lines, gap %0d)%s",
                       line_count, frame_start, source, readiness, rows_since_slot, set_id, planes, frame_lines, line_gap, note);
    endfunction

    // state that decides every later output, for merging equal histories
    function bit same_as(dmc_model other);
      if (set_id != other.set_id || power != other.power || corrected != other.corrected) return 0;
      if (planes_valid != other.planes_valid || loads_seen != other.loads_seen || restart_at != other.restart_at) return 0;
      if (on_min != other.on_min || down_pending != other.down_pending || down_taken != other.down_taken) return 0;
      if (early_pending != other.early_pending || line_ready != other.line_ready) return 0;
      if (line_count != other.line_count || rows_since_slot != other.rows_since_slot) return 0;
      if (preslot != other.preslot || previous != other.previous) return 0;
      if (notready_low != other.notready_low || notready_high != other.notready_high) return 0;
      if ((current == null) != (other.current == null)) return 0;
      if (current != null)
        if (!current.equals(other.current)) return 0;
      return 1;
    endfunction
  endclass

  // Where the specification leaves a choice open (the cycle a command
  // arrives, the frame at which the corrected path starts, the snapshot that a
  // copy takes), one history is kept for each outcome, and every history that
  // an output contradicts is dropped.

  class model_set;
    model_env env;
    dmc_model histories[$];
    string last_note = "";
    int most = 0;

    function new();
      env = new;
      restart();
    endfunction

    // rst_pix_n: the domain is off and the last snapshot is reloaded
    function void restart();
      dmc_model first = new(env);
      snapshot last = env.snapshots.size() > 0 ? env.snapshots[$] : null;
      env.load_done = NEVER;
      if (last != null)
        if (last.drop == NEVER) begin
          first.set = last.set;
          first.set_id = last.id;
        end
      if (last != null) first.settled_id = last.id;
      histories.delete();
      histories.push_back(first);
    endfunction

    function void expand(int point, int cycle, bit frame);
      dmc_model next[$];
      foreach (histories[i]) begin
        int count = histories[i].options(point, cycle, frame);
        for (int choice = 1; choice < count; choice++) begin
          dmc_model other = histories[i].clone();
          other.apply(point, choice, cycle, frame);
          next.push_back(other);
        end
        histories[i].apply(point, 0, cycle, frame);
        next.push_back(histories[i]);
      end
      histories = next;
    endfunction

    function void merge();
      dmc_model kept[$];
      foreach (histories[i]) begin
        bit twin = 0;
        foreach (kept[k])
          if (kept[k].same_as(histories[i])) twin = 1;
        if (!twin) kept.push_back(histories[i]);
      end
      histories = kept;
      if (histories.size() > most) most = histories.size();
    endfunction

    function void step(int cycle, bit valid, bit line, bit frame, bit slot, bit [DATA_BITS-1:0] data);
      if (valid && line) begin
        for (int point = 0; point < 5; point++) expand(point, cycle, frame);
        if (histories.size() > 1) merge();
      end
      foreach (histories[i]) histories[i].step(cycle, valid, line, frame, slot, data);
      if (histories.size() > most) most = histories.size();
    endfunction

    // keep the histories that predicted data for input cycle; 0 if none did
    function bit observe(int cycle, bit [DATA_BITS-1:0] data);
      dmc_model kept[$];
      foreach (histories[i])
        if (histories[i].prediction[cycle % 16] == data) kept.push_back(histories[i]);
      if (kept.size() == 0) return 0;
      histories = kept;
      return 1;
    endfunction

    function bit fits(int cycle, bit [DATA_BITS-1:0] data);
      foreach (histories[i])
        if (histories[i].prediction[cycle % 16] == data) return 1;
      return 0;
    endfunction

    function bit [DATA_BITS-1:0] predicted(int cycle);
      return histories[0].prediction[cycle % 16];
    endfunction

    function bit power_request(int cycle);
      dmc_model next[$];
      foreach (histories[i]) begin
        int count = histories[i].power_options(cycle);
        for (int choice = 0; choice < count; choice++) begin
          dmc_model other = choice == count - 1 ? histories[i] : histories[i].clone();
          if (other.power_apply(choice, cycle)) next.push_back(other);
          else last_note = other.note;
        end
      end
      if (next.size() == 0) return 0;
      histories = next;
      merge();
      return 1;
    endfunction

    function void power_good(int cycle);
      foreach (histories[i]) histories[i].power_good(cycle);
    endfunction

    function void down_request(int first, int last);
      foreach (histories[i]) histories[i].down_request(first, last);
    endfunction

    function bit power_off(int cycle);
      dmc_model kept[$];
      foreach (histories[i])
        if (histories[i].power_off(cycle)) kept.push_back(histories[i]);
        else last_note = histories[i].note;
      if (kept.size() == 0) return 0;
      histories = kept;
      merge();
      return 1;
    endfunction

    function void fault(int cycle);
      foreach (histories[i]) histories[i].fault(cycle);
      merge();
    endfunction

    // histories by which pwr_sw_en must have fallen are dropped
    function bit deadlines(int cycle);
      dmc_model kept[$];
      foreach (histories[i])
        if (cycle <= histories[i].off_deadline()) kept.push_back(histories[i]);
        else last_note = "pwr_sw_en did not fall in time after the request to go off";
      if (kept.size() == 0) return 0;
      histories = kept;
      return 1;
    endfunction

    function bit notready_read(int value, int now, int window);
      dmc_model kept[$];
      foreach (histories[i])
        if (histories[i].notready_fits(value, now, window)) kept.push_back(histories[i]);
        else last_note = histories[i].note;
      if (kept.size() == 0) return 0;
      histories = kept;
      return 1;
    endfunction

    // what every history agrees on, for STATUS: 0, 1 or -1 when they differ
    function int agreed(int what);
      int value = -2;
      foreach (histories[i]) begin
        int mine;
        case (what)
          ST_DOMAIN_ON: mine = histories[i].power == P_OFF ? 0 : (histories[i].corrected && !histories[i].down_pending) ? 1 : -1;
          ST_CORRECTED: mine = histories[i].corrected;
          // a LOAD is taken at a line start here, so one that waits for a line leaves the bit open
          ST_PLANES_VALID: mine = histories[i].power == P_OFF ? 0 : !histories[i].corrected ? -1 :
                                  histories[i].loads_seen < env.loads.size() ? -1 : int'(histories[i].planes_valid);
          ST_SEQ_BUSY: mine = (histories[i].corrected && !histories[i].down_pending) ? 0 : -1;
          default: mine = -1;
        endcase
        if (value == -2) value = mine;
        else if (value != mine) value = -1;
      end
      return value;
    endfunction
  endclass

endpackage
