`timescale 1ns/1ps

module isolation_tb;

  import dmc_model_pkg::model_set;
  // register map
  import dmc_model_pkg::REG_ID, dmc_model_pkg::REG_CTRL, dmc_model_pkg::REG_LOAD, dmc_model_pkg::REG_COMMIT,
    dmc_model_pkg::REG_STATUS, dmc_model_pkg::REG_FRAME_LINES, dmc_model_pkg::REG_PWR_DELAY,
    dmc_model_pkg::REG_ZONE_GAIN, dmc_model_pkg::REG_DECAY;

  localparam real RING_PHASE = 21.3;
  localparam int LATENCY = 12;
  localparam int MIN_GAP = 24;
  localparam int REPORTED = 20;
  localparam logic [6:0] OTHER_NODE = 7'h05;

  `include "bench_common.svh"

  localparam int LINE_CYCLES = 2880 / LANES;
  localparam logic [15:0] ID_VALUE = 16'hDC00 + 16'(16 * `CHECK_REVISION) + 16'(LANES);

  // registers, macro pins, clamp enables and outputs of the netlists
  `include "isolation_watch.svh"

  // the switched domain off
  `include "isolation_force.svh"

  int first_load = 700;
  int second_load = 5125;
  int frames = 1;
  int frame_lines = 48;

  // the load switch reports good only while it is enabled
  always @(posedge clk_pix) begin
    pwr_sw_good <= pwr_sw_en === 1'b1;
  end

  // resets, the ring's first, so that pixels enter from the first cycle
  // after the pixel reset
  int pix_edge = 0;
  int release_edge = 0;

  always @(posedge clk_pix) begin
    pix_edge <= pix_edge + 1;
  end

  initial begin
    pulse_ring_reset();
    pulse_pix_reset();
    release_edge = pix_edge;
  end

  // findings, each printed once as a line for the script
  int unknowns = 0;
  int open_clamps = 0;
  int domain_faults = 0;
  int ring_faults = 0;

  function automatic void unknown(string kind, string name);
    unknowns++;
    $display("UNKNOWN %s %s %0.1f", kind, name, $realtime);
  endfunction

  // pixels
  typedef struct packed {
    logic valid;
    logic line;
    logic frame;
    logic slot;
    logic [PIXEL_BITS-1:0] data;
  } pixel_t;

  pixel_t sent [int];
  bit pixels_done = 0;
  int line_number = 0;

  task automatic pixel_cycle(bit valid, bit line, bit frame, bit slot);
    pix_i_valid = valid;
    pix_i_line = line;
    pix_i_frame = frame;
    pix_i_slot = slot;
    pix_i_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    @(negedge clk_pix);
  endtask

  // Full lines with stray markers and data in the gaps, and stalls and stray
  // markers within the line. Markers with valid low or without a line marker
  // must not reach the output.
  task automatic pixel_line(bit frame, bit slot, int gap);
    for (int i = 0; i < gap; i++) begin
      pixel_cycle(0, $urandom_range(0, 3) == 0, $urandom_range(0, 3) == 0, $urandom_range(0, 3) == 0);
    end
    pixel_cycle(1, 1, frame, slot);
    for (int i = 1; i < LINE_CYCLES; i++) begin
      if ($urandom_range(0, 31) == 0) begin
        pixel_cycle(0, 1, frame, slot);
      end
      pixel_cycle(1, 0, $urandom_range(0, 7) == 0, $urandom_range(0, 7) == 0);
    end
  endtask

  // plane loads
  int plane_words = 0;
  int plane_taken = 0;
  logic ready_seen = 0;
  bit load_running = 0;
  bit load_ended = 0;
  int load_length = 0;

  always @(negedge clk_pix) begin
    if (checking) begin
      if (plane_valid & ready_seen) begin
        plane_taken++;
        plane_words++;
        if (plane_words == load_length) begin
          load_running = 0;
          load_ended = 1;
        end
      end
      if (load_running) begin
        if (!plane_valid | ready_seen) begin
          plane_valid = $urandom_range(0, 7) != 0;
          plane_data = {$urandom, $urandom};
          plane_last = plane_words == load_length - 1;
        end
      end else begin
        plane_valid = 0;
        plane_last = 0;
      end
      ready_seen = plane_ready;
    end
  end

  task automatic plane_load(int words);
    plane_words = 0;
    load_length = words;
    load_ended = 0;
    load_running = 1;
    wait (load_ended);
  endtask

  // ring writes of this node, with the pixel edge at which each took effect
  int write_edge [$];
  int ring_reads = 0;

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    ring_frame(1, RING_NODE, address, value);
    write_edge.push_back(pix_edge);
  endtask

  // read results of this node: ID whole, CTRL and STATUS with the domain off
  logic [7:0] ring_out [$];

  function automatic void ring_fault(string message);
    ring_faults++;
    $display("RING %s at %0.1f ns", message, $realtime);
  endfunction

  always @(negedge clk_ring) begin
    if (checking & !$isunknown(ring_o_valid)) begin
      if (ring_o_valid) begin
        ring_out.push_back(ring_o_data);
      end else if (ring_out.size() > 0) begin
        if (ring_out.size() == 4 && ring_out[0] == {1'b0, RING_NODE}) begin
          ring_reads++;
          case (ring_out[1])
            REG_ID: if ({ring_out[2], ring_out[3]} !== ID_VALUE) begin
              ring_fault($sformatf("ID reads %h", {ring_out[2], ring_out[3]}));
            end
            REG_CTRL: if (ring_out[3][0] !== 1'b0) begin
              ring_fault($sformatf("CTRL reads %h with domain_req set", {ring_out[2], ring_out[3]}));
            end
            REG_STATUS: if (ring_out[3][0] !== 1'b0) begin
              ring_fault($sformatf("STATUS reads %h with domain_on set", {ring_out[2], ring_out[3]}));
            end
            default: ;
          endcase
        end
        ring_out.delete();
      end
    end
  end

  // stimulus
  bit traffic_done = 0;

  initial begin
    void'($value$plusargs("first_load=%d", first_load));
    void'($value$plusargs("second_load=%d", second_load));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("frame_lines=%d", frame_lines));
    wait (checking);
    fork
      begin
        for (int frame = 0; frame < frames; frame++) begin
          for (int line = 0; line < frame_lines; line++) begin
            pixel_line(line == 0, line % 16 == 5, line_number == 0 ? 30 : MIN_GAP + $urandom_range(0, 12));
            line_number++;
          end
        end
        // the next frame's first line closes the last full one
        pixel_line(1, 0, MIN_GAP);
        pixel_cycle(0, 0, 0, 0);
        pixels_done = 1;
      end
      begin
        plane_load(first_load);
        wait (ring_frames >= 9);
        plane_load(second_load);
      end
      begin
        repeat (8) @(negedge clk_ring);
        ring_frame(0, RING_NODE, REG_ID, 16'h0000);
        ring_write(REG_CTRL, 16'h0000);
        ring_frame(0, RING_NODE, REG_CTRL, 16'h0000);
        ring_write(REG_FRAME_LINES, 16'(frame_lines));
        ring_write(REG_PWR_DELAY, 16'd16);
        ring_write(REG_ZONE_GAIN + 8'd3, 16'h0055);
        ring_write(REG_DECAY, 16'h00aa);
        ring_write(REG_COMMIT, 16'h0000);
        wait (load_ended);
        ring_write(REG_LOAD, 16'h0000);
        ring_frame(0, OTHER_NODE, REG_STATUS, 16'h1234);
        ring_frame(1, OTHER_NODE, REG_CTRL, 16'h0001);
        ring_frame(0, RING_NODE, REG_STATUS, 16'h0000);
        wait (line_number >= frame_lines / 2);
        ring_write(REG_ZONE_GAIN + 8'd7, 16'h0033);
        ring_write(REG_COMMIT, 16'h0000);
      end
    join_none
    wait (pixels_done);
    fork
      wait (ring_frames >= 14 && plane_taken >= first_load + second_load);
      repeat (20000) @(negedge clk_pix);
    join_any
    traffic_done = ring_frames >= 14 && plane_taken >= first_load + second_load;
    repeat (2 * LATENCY) @(negedge clk_pix);
    report();
    $finish;
  end

  // unknowns after the resets, in every pixel cycle
  bit [OUTPUT_BITS-1:0] output_flagged = '0;
  bit [REGISTERS-1:0] register_known = '0;
  bit [REGISTERS-1:0] register_flagged = '0;
  bit [SRAM_PINS-1:0] sram_flagged = '0;
  bit [CLAMPS-1:0] clamp_flagged = '0;
  bit [CLAMPS-1:0] clamp_opened = '0;
  bit [CLAMPS-1:0] clamp_input_flagged = '0;
  bit domain_flagged = 0;

  always @(negedge clk_pix) begin
    bit [OUTPUT_BITS-1:0] output_fine;
    bit [REGISTERS-1:0] register_fine;
    bit [REGISTERS-1:0] register_bad;
    bit [SRAM_PINS-1:0] sram_fine;
    bit [CLAMPS-1:0] clamp_fine;
    bit [CLAMPS-1:0] clamp_input_known;
    if (checking) begin
      // x ^ x is x, which a bit vector takes as 0
      output_fine = ~(output_bit ^ output_bit);
      if (~&output_fine) begin
        for (int i = 0; i < OUTPUT_BITS; i++) begin
          if (!output_fine[i] && !output_flagged[i]) begin
            output_flagged[i] = 1;
            unknown("output", output_name[i]);
          end
        end
      end

      // a register without a reset may stay unknown until it is first loaded
      register_fine = ~(register_q ^ register_q);
      register_bad = ~register_fine & (REGISTER_RESET | register_known) & ~register_flagged;
      if (|register_bad) begin
        for (int i = 0; i < REGISTERS; i++) begin
          if (register_bad[i]) begin
            register_flagged[i] = 1;
            unknown("register", register_name[i]);
          end
        end
      end
      register_known |= register_fine;

      sram_fine = ~(sram_pin ^ sram_pin);
      if (~&sram_fine) begin
        for (int i = 0; i < SRAM_PINS; i++) begin
          if (!sram_fine[i] && !sram_flagged[i]) begin
            sram_flagged[i] = 1;
            unknown("macro", sram_pin_name[i]);
          end
        end
      end

      // the clamps pass their input only while the enable pin is high
      if (clamp_enable !== '0) begin
        clamp_fine = ~(clamp_enable ^ clamp_enable);
        for (int i = 0; i < CLAMPS; i++) begin
          if (!clamp_fine[i] && !clamp_flagged[i]) begin
            clamp_flagged[i] = 1;
            unknown("clamp", clamp_name[i]);
          end else if (clamp_enable[i] === 1'b1 && !clamp_opened[i]) begin
            clamp_opened[i] = 1;
            open_clamps++;
            $display("OPEN %s %0.1f", clamp_name[i], $realtime);
          end
        end
      end

      // a known clamp input means that the forces did not hold
      clamp_input_known = ~(clamp_input ^ clamp_input) & ~clamp_input_flagged;
      if (|clamp_input_known) begin
        for (int i = 0; i < CLAMPS; i++) begin
          if (clamp_input_known[i]) begin
            clamp_input_flagged[i] = 1;
            $display("KNOWN %s %0.1f", clamp_name[i], $realtime);
          end
        end
      end

      if (pwr_sw_en !== 1'b0 && !domain_flagged) begin
        domain_flagged = 1;
        domain_faults++;
        $display("DOMAIN pwr_sw_en is %b with domain_req clear at %0.1f ns", pwr_sw_en, $realtime);
      end
    end
  end

  // bypass: the output sampled at edge pix_edge equals the reference model's
  // output for the input LATENCY edges before, and its markers the input
  // markers masked with valid
  model_set model = new;

  int compared_cycles = 0;
  int compared_pixels = 0;
  int data_mismatches = 0;
  int valid_mismatches = 0;
  int line_mismatches = 0;
  int frame_mismatches = 0;
  int slot_mismatches = 0;
  int mismatch_cycles = 0;

  always @(posedge clk_pix) begin
    sent[pix_edge] = {pix_i_valid, pix_i_line, pix_i_frame, pix_i_slot, pix_i_data};
    if (pix_released) begin
      model.step(pix_edge, pix_i_valid, pix_i_line, pix_i_frame, pix_i_slot, pix_i_data);
    end
  end

  // full frames: from a frame marker to the next, at least frame_lines lines
  // of LINE_CYCLES valid cycles, a slot marker and a ring write
  int frames_full = 0;
  bit frame_open = 0;
  int frame_first = 0;
  int frame_line_count = 0;
  int frame_short_lines = 0;
  int frame_slots = 0;
  int line_valid = 0;

  function automatic void close_frame(int last);
    int writes = 0;
    bit full;
    if (frame_line_count > 0 && line_valid < LINE_CYCLES) begin
      frame_short_lines++;
    end
    foreach (write_edge[i]) begin
      writes += write_edge[i] >= frame_first && write_edge[i] < last;
    end
    full = frame_line_count >= frame_lines && frame_short_lines == 0 && frame_slots > 0 && writes > 0;
    frames_full += full;
    $display("FRAME input cycles %0d to %0d: %0d lines, %0d short, %0d slot markers, %0d ring writes%s",
             frame_first - release_edge, last - release_edge, frame_line_count, frame_short_lines, frame_slots, writes,
             full ? ", full" : "");
  endfunction

  always @(negedge clk_pix) begin
    int source;
    pixel_t expected;
    logic [PIXEL_BITS-1:0] predicted;
    bit mismatch;
    source = pix_edge - LATENCY;
    if (checking && source >= release_edge + 2 && sent.exists(source)) begin
      expected = sent[source];
      expected.line &= expected.valid;
      expected.frame &= expected.valid;
      expected.slot &= expected.valid;
      predicted = model.predicted(source);
      compared_cycles++;
      compared_pixels += expected.valid ? LANES : 0;

      mismatch = 0;
      if (pix_o_valid !== expected.valid) begin
        valid_mismatches++;
        mismatch = 1;
      end
      if (pix_o_line !== expected.line) begin
        line_mismatches++;
        mismatch = 1;
      end
      if (pix_o_frame !== expected.frame) begin
        frame_mismatches++;
        mismatch = 1;
      end
      if (pix_o_slot !== expected.slot) begin
        slot_mismatches++;
        mismatch = 1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (pix_o_data[30*lane +: 30] !== predicted[30*lane +: 30]) begin
          data_mismatches++;
          mismatch = 1;
        end
      end
      if (mismatch) begin
        mismatch_cycles++;
        if (mismatch_cycles <= REPORTED) begin
          $display("MISMATCH input cycle %0d: valid %b line %b frame %b slot %b data %h, expected %b %b %b %b %h",
                   source - release_edge, pix_o_valid, pix_o_line, pix_o_frame, pix_o_slot, pix_o_data,
                   expected.valid, expected.line, expected.frame, expected.slot, predicted);
        end
      end

      if (expected.line) begin
        if (frame_open && line_valid < LINE_CYCLES) begin
          frame_short_lines++;
        end
        if (expected.frame) begin
          if (frame_open) begin
            close_frame(source);
          end
          frame_open = 1;
          frame_first = source;
          frame_line_count = 0;
          frame_short_lines = 0;
          frame_slots = 0;
        end
        frame_line_count += frame_open;
        frame_slots += frame_open & expected.slot;
        line_valid = 0;
      end
      line_valid += expected.valid;
      sent.delete(source);
    end
  end

  // results, one per line for the script
  task automatic report();
    int never_loaded = 0;
    for (int i = 0; i < REGISTERS; i++) begin
      if (!register_known[i]) begin
        never_loaded++;
        $display("NEVER %s", register_name[i]);
      end
    end
    $display("RESULT pixel_cycles %0d", pix_edge - release_edge);
    $display("RESULT compared_cycles %0d", compared_cycles);
    $display("RESULT compared_pixels %0d", compared_pixels);
    $display("RESULT data_mismatches %0d", data_mismatches);
    $display("RESULT valid_mismatches %0d", valid_mismatches);
    $display("RESULT line_mismatches %0d", line_mismatches);
    $display("RESULT frame_mismatches %0d", frame_mismatches);
    $display("RESULT slot_mismatches %0d", slot_mismatches);
    $display("RESULT frames_full %0d", frames_full);
    $display("RESULT frame_lines %0d", frame_lines);
    $display("RESULT ring_writes %0d", write_edge.size());
    $display("RESULT ring_reads %0d", ring_reads);
    $display("RESULT ring_faults %0d", ring_faults);
    $display("RESULT plane_words %0d", plane_taken);
    $display("RESULT traffic_done %0d", traffic_done);
    $display("RESULT unknowns %0d", unknowns);
    $display("RESULT open_clamps %0d", open_clamps);
    $display("RESULT domain_faults %0d", domain_faults);
    $display("RESULT registers %0d", REGISTERS);
    $display("RESULT never_loaded %0d", never_loaded);
    $display("RESULT sram_pins %0d", SRAM_PINS);
    $display("RESULT clamps %0d", CLAMPS);
    $display("RESULT output_bits %0d", OUTPUT_BITS);
    $display("RESULT done 1");
  endtask

endmodule
