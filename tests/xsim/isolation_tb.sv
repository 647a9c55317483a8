`timescale 1ns/1ps

module isolation_tb;

  localparam int LANES = `CHECK_LANES;
  localparam int PIXEL_BITS = 30 * LANES;
  localparam int CHAINS = 20;
  localparam int LATENCY = 12;
  localparam int OUTPUTS = 10;
  localparam int REPORTED = 20;
  localparam logic [6:0] RING_NODE = 7'h01;
  localparam logic [6:0] OTHER_NODE = 7'h05;
  localparam logic [15:0] ID_VALUE = 16'hDC00 + 16'(LANES);

  // register addresses
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] LOAD = 8'h02;
  localparam logic [7:0] COMMIT = 8'h03;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] FRAME_LINES = 8'h10;
  localparam logic [7:0] PWR_DELAY = 8'h12;
  localparam logic [7:0] ZONE_GAIN = 8'h20;
  localparam logic [7:0] DECAY = 8'h30;

  real pix_period = 8.0;
  real ring_period = 50.0;
  real ring_phase = 21.3;
  int first_load = 700;
  int second_load = 5125;

  logic clk_pix = 0;
  logic clk_ring = 0;
  logic rst_pix_n = 1;
  logic rst_ring_n = 1;
  logic [PIXEL_BITS-1:0] pix_i_data = '0;
  logic pix_i_valid = 0;
  logic pix_i_line = 0;
  logic pix_i_frame = 0;
  logic pix_i_slot = 0;
  logic plane_valid = 0;
  logic [63:0] plane_data = '0;
  logic plane_last = 0;
  logic ring_i_valid = 0;
  logic [7:0] ring_i_data = '0;
  logic pwr_sw_good = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [CHAINS-1:0] scan_in = '0;

  wire [PIXEL_BITS-1:0] pix_o_data;
  wire pix_o_valid;
  wire pix_o_line;
  wire pix_o_frame;
  wire pix_o_slot;
  wire plane_ready;
  wire ring_o_valid;
  wire [7:0] ring_o_data;
  wire pwr_sw_en;
  wire [CHAINS-1:0] scan_out;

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

  // registers, macro pins and clamps of the netlist under test
  `include "isolation_watch.svh"

  // clocks
  initial begin
    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #(ring_phase);
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // the external load switch reports good only while it is enabled
  always @(posedge clk_pix) begin
    pwr_sw_good <= pwr_sw_en === 1'b1;
  end

  // resets at their minimum lengths, the ring's first, so that pixels enter
  // from the first cycle after the pixel reset and the bypass is checked from
  // the third
  logic pix_released = 0;
  logic ring_released = 0;
  int pix_edge = 0;
  int release_edge = 0;

  always @(posedge clk_pix) begin
    pix_edge <= pix_edge + 1;
  end

  initial begin
    @(negedge clk_ring);
    rst_ring_n = 0;
    repeat (4) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1;
    ring_released = 1;
  end

  initial begin
    wait (ring_released);
    @(negedge clk_pix);
    rst_pix_n = 0;
    repeat (4) @(posedge clk_pix);
    @(negedge clk_pix);
    rst_pix_n = 1;
    release_edge = pix_edge;
    pix_released = 1;
  end

  wire checking = pix_released & ring_released;

  // failures, the first of each kind as a verdict line
  int failures = 0;
  int reported = 0;
  bit kind_reported [string];

  function automatic void fail(string kind, string message);
    failures++;
    if (!kind_reported.exists(kind)) begin
      kind_reported[kind] = 1;
      $display("CHECK FAIL %s: %s at %0.1f ns", kind, message, $realtime);
    end else if (reported < REPORTED) begin
      $display("  also %s: %s at %0.1f ns", kind, message, $realtime);
    end
    reported++;
  endfunction

  function automatic string unknown_bits(logic [PIXEL_BITS-1:0] value, int width);
    string text = "";
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%0d", i)};
      end
    end
    return text;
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
  int bypass_checked = 0;
  int bypass_valid = 0;

  task automatic pixel_cycle(bit valid, bit line, bit frame, bit slot);
    pix_i_valid = valid;
    pix_i_line = line;
    pix_i_frame = frame;
    pix_i_slot = slot;
    pix_i_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    @(negedge clk_pix);
  endtask

  // lines of random length with gaps of at least 24 cycles (none before the
  // first), stray markers and data in the gaps, and short stalls within lines
  task automatic pixel_line(bit frame, bit slot, int gap);
    int length = $urandom_range(40, 120);
    for (int i = 0; i < gap; i++) begin
      pixel_cycle(0, $urandom_range(0, 3) == 0, $urandom_range(0, 3) == 0, $urandom_range(0, 3) == 0);
    end
    pixel_cycle(1, 1, frame, slot);
    for (int i = 1; i < length; i++) begin
      if ($urandom_range(0, 15) == 0) begin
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

  // ring
  int ring_frames = 0;
  int ring_reads = 0;

  task automatic ring_frame(bit write, logic [6:0] node, logic [7:0] address, logic [15:0] value);
    logic [7:0] bytes [4] = '{{write, node}, address, value[15:8], value[7:0]};
    @(negedge clk_ring);
    foreach (bytes[i]) begin
      ring_i_valid = 1;
      ring_i_data = bytes[i];
      @(negedge clk_ring);
    end
    ring_i_valid = 0;
    ring_i_data = 8'h00;
    ring_frames++;
  endtask

  // read results of this node: ID whole, CTRL and STATUS with the domain off
  logic [7:0] ring_out [$];

  always @(negedge clk_ring) begin
    if (checking & !$isunknown(ring_o_valid)) begin
      if (ring_o_valid) begin
        ring_out.push_back(ring_o_data);
      end else if (ring_out.size() > 0) begin
        if (ring_out.size() == 4 && ring_out[0] == {1'b0, RING_NODE}) begin
          ring_reads++;
          case (ring_out[1])
            ID: if ({ring_out[2], ring_out[3]} !== ID_VALUE) begin
              fail("ring", $sformatf("ID reads %h", {ring_out[2], ring_out[3]}));
            end
            CTRL: if (ring_out[3][0] !== 1'b0) begin
              fail("ring", $sformatf("CTRL reads %h with domain_req set", {ring_out[2], ring_out[3]}));
            end
            STATUS: if (ring_out[3][0] !== 1'b0) begin
              fail("ring", $sformatf("STATUS reads %h with domain_on set", {ring_out[2], ring_out[3]}));
            end
            default: ;
          endcase
        end
        ring_out.delete();
      end
    end
  end

  // registers seen known at least once
  bit [REGISTERS-1:0] register_known = '0;
  bit [REGISTERS-1:0] register_unknown = '0;

  function automatic int never_loaded();
    int count = 0;
    for (int i = 0; i < REGISTERS; i++) begin
      count += !register_known[i];
    end
    return count;
  endfunction

  // the run must end well within this many pixel cycles
  int max_cycles = 40000;

  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    wait (checking);
    repeat (max_cycles) @(posedge clk_pix);
    fail("time", $sformatf("the traffic did not end within %0d pixel cycles: %0d of %0d plane words taken, %0d ring frames sent",
                           max_cycles, plane_taken, first_load + second_load, ring_frames));
    $finish;
  end

  // stimulus
  initial begin
    void'($value$plusargs("first_load=%d", first_load));
    void'($value$plusargs("second_load=%d", second_load));
    wait (checking);
    fork
      begin
        int line_number;
        line_number = 0;
        while (!pixels_done) begin
          pixel_line(line_number % 6 == 0, line_number % 6 == 3, line_number == 0 ? 0 : 24 + $urandom_range(0, 12));
          line_number++;
        end
        pixel_cycle(0, 0, 0, 0);
      end
      begin
        plane_load(first_load);
        wait (ring_frames >= 9);
        plane_load(second_load);
      end
      begin
        repeat (8) @(negedge clk_ring);
        ring_frame(0, RING_NODE, ID, 16'h0000);
        ring_frame(1, RING_NODE, CTRL, 16'h0000);
        ring_frame(0, RING_NODE, CTRL, 16'h0000);
        ring_frame(1, RING_NODE, FRAME_LINES, 16'd48);
        ring_frame(1, RING_NODE, PWR_DELAY, 16'd16);
        ring_frame(1, RING_NODE, ZONE_GAIN + 8'd3, 16'h0055);
        ring_frame(1, RING_NODE, DECAY, 16'h00aa);
        ring_frame(1, RING_NODE, COMMIT, 16'h0000);
        wait (load_ended);
        ring_frame(1, RING_NODE, LOAD, 16'h0000);
        ring_frame(0, OTHER_NODE, STATUS, 16'h1234);
        ring_frame(1, OTHER_NODE, CTRL, 16'h0001);
        ring_frame(0, RING_NODE, STATUS, 16'h0000);
      end
    join_none
    wait (ring_frames >= 12 && plane_taken >= first_load + second_load);
    repeat (64) @(negedge clk_ring);
    pixels_done = 1;
    repeat (2 * LATENCY) @(negedge clk_pix);
    if (ring_reads < 3) begin
      fail("ring", $sformatf("%0d reads of this node answered, 3 sent", ring_reads));
    end
    for (int i = 0; i < REGISTERS; i++) begin
      if (!register_known[i]) begin
        $display("  never loaded: %s", register_name[i]);
      end
    end
    if (failures == 0) begin
      $display("CHECK PASS %0d pixel cycles: %0d bypass cycles (%0d valid) equal the input %0d cycles before, %0d plane words, %0d ring frames; %0d registers (%0d without reset never loaded), %0d macro control pins and %0d clamp enables checked",
               pix_edge - release_edge, bypass_checked, bypass_valid, LATENCY, plane_taken, ring_frames,
               REGISTERS, never_loaded(), SRAM_PINS, CLAMPS);
    end
    $finish;
  end

  // checks in every pixel cycle after the resets
  string output_name [OUTPUTS] = '{
    "pix_o_data", "pix_o_valid", "pix_o_line", "pix_o_frame", "pix_o_slot", "plane_ready",
    "ring_o_valid", "ring_o_data", "pwr_sw_en", "scan_out"
  };
  bit output_failed [OUTPUTS];

  task automatic check_output(int index, logic [PIXEL_BITS-1:0] value, int width);
    if ($isunknown(value) && !output_failed[index]) begin
      output_failed[index] = 1;
      fail("output", width > 1 ? $sformatf("%s bits %s are x", output_name[index], unknown_bits(value, width))
                               : $sformatf("%s is x", output_name[index]));
    end
  endtask

  always @(negedge clk_pix) begin
    if (checking) begin
      check_output(0, pix_o_data, PIXEL_BITS);
      check_output(1, pix_o_valid, 1);
      check_output(2, pix_o_line, 1);
      check_output(3, pix_o_frame, 1);
      check_output(4, pix_o_slot, 1);
      check_output(5, plane_ready, 1);
      check_output(6, ring_o_valid, 1);
      check_output(7, ring_o_data, 8);
      check_output(8, pwr_sw_en, 1);
      check_output(9, scan_out, CHAINS);

      // a register with a reset is never unknown, one without goes unknown
      // never once it has been loaded
      for (int i = 0; i < REGISTERS; i++) begin
        if ($isunknown(register_q[i])) begin
          if ((REGISTER_RESET[i] | register_known[i]) & !register_unknown[i]) begin
            register_unknown[i] = 1;
            fail("register", $sformatf("%s is x%s", register_name[i], REGISTER_RESET[i] ? "" : " after it was loaded"));
          end
        end else begin
          register_known[i] = 1;
        end
      end

      for (int i = 0; i < SRAM_PINS; i++) begin
        if ($isunknown(sram_pin[i])) begin
          fail("macro", $sformatf("%s is x", sram_pin_name[i]));
        end
      end

      if (pwr_sw_en !== 1'b0) begin
        fail("domain", $sformatf("pwr_sw_en is %b with domain_req clear", pwr_sw_en));
      end

      for (int i = 0; i < CLAMPS; i++) begin
        if (clamp_enable[i] !== 1'b0) begin
          fail("clamp", $sformatf("enable %s is %b", clamp_name[i], clamp_enable[i]));
        end
      end
    end
  end

  // bypass: the output seen here is sampled by the receiver at edge pix_edge,
  // LATENCY edges after the input that it must equal, markers and data masked
  // with valid
  always @(posedge clk_pix) begin
    sent[pix_edge] = {pix_i_valid, pix_i_line, pix_i_frame, pix_i_slot, pix_i_data};
  end

  always @(negedge clk_pix) begin
    int source;
    pixel_t expected;
    source = pix_edge - LATENCY;
    if (checking && source >= release_edge + 2 && sent.exists(source)) begin
      expected = sent[source];
      expected.line &= expected.valid;
      expected.frame &= expected.valid;
      expected.slot &= expected.valid;
      expected.data = expected.valid ? expected.data : '0;
      bypass_checked++;
      bypass_valid += expected.valid;
      if ({pix_o_valid, pix_o_line, pix_o_frame, pix_o_slot, pix_o_data} !== expected) begin
        fail("bypass", $sformatf("output valid %b line %b frame %b slot %b data %h, expected %b %b %b %b %h",
                                 pix_o_valid, pix_o_line, pix_o_frame, pix_o_slot, pix_o_data,
                                 expected.valid, expected.line, expected.frame, expected.slot, expected.data));
      end
      sent.delete(source);
    end
  end

endmodule
