`timescale 1ns/1ps

module reset_tb;

  localparam int LANES = `CHECK_LANES;
  localparam int PIXEL_BITS = 30 * LANES;
  localparam int CHAINS = 20;
  localparam int OUTPUTS = 10;
  localparam logic [6:0] RING_NODE = 7'h01;

  real pix_period = 8.0;
  real ring_period = 50.0;
  real ring_phase = 13.7;
  int pix_cycles = 400;
  int ring_cycles = 64;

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

  // clocks
  initial begin
    void'($value$plusargs("pix_period=%f", pix_period));
    void'($value$plusargs("ring_period=%f", ring_period));
    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #(ring_phase);
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // resets at their minimum lengths, each from an edge of its own clock
  logic pix_released = 0;
  logic ring_released = 0;

  initial begin
    repeat (3) @(negedge clk_pix);
    rst_pix_n = 0;
    repeat (4) @(posedge clk_pix);
    @(negedge clk_pix);
    rst_pix_n = 1;
    pix_released = 1;
  end

  initial begin
    @(negedge clk_ring);
    rst_ring_n = 0;
    repeat (4) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1;
    ring_released = 1;
  end

  wire checking = pix_released & ring_released;

  // stimulus: defined at all times, light traffic after the resets
  int pix_count = 0;
  int ring_count = 0;

  always @(negedge clk_pix) begin
    if (checking) begin
      pix_count <= pix_count + 1;
      pix_i_valid <= (pix_count % 64) < 48;
      pix_i_line <= (pix_count % 64) == 0;
      pix_i_frame <= (pix_count % 256) == 0;
      pix_i_slot <= (pix_count % 192) == 0;
      pix_i_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      if (!plane_valid | plane_ready) begin
        plane_valid <= (pix_count % 3) != 0;
        plane_data <= {$urandom, $urandom};
        plane_last <= pix_count > pix_cycles / 2;
      end
    end
  end

  // ring: reads of ID and STATUS, four bytes and an idle cycle each, once the
  // node has left its reset synchronizer
  localparam int RING_START = 6;

  logic [7:0] ring_bytes [8] = '{
    {1'b0, RING_NODE}, 8'h00, 8'h00, 8'h00,
    {1'b0, RING_NODE}, 8'h04, 8'h00, 8'h00
  };

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_count <= ring_count + 1;
      if (ring_count >= RING_START && ring_count < RING_START + 10 && (ring_count - RING_START) % 5 != 4) begin
        ring_i_valid <= 1;
        ring_i_data <= ring_bytes[(ring_count - RING_START) / 5 * 4 + (ring_count - RING_START) % 5];
      end else begin
        ring_i_valid <= 0;
        ring_i_data <= 8'h00;
      end
    end
  end

  // outputs
  string output_name [OUTPUTS] = '{
    "pix_o_data", "pix_o_valid", "pix_o_line", "pix_o_frame", "pix_o_slot", "plane_ready",
    "ring_o_valid", "ring_o_data", "pwr_sw_en", "scan_out"
  };
  bit output_failed [OUTPUTS];
  int failures = 0;

  task automatic check_known(int index, logic [PIXEL_BITS-1:0] value, int width);
    string bits;
    if ($isunknown(value) && !output_failed[index]) begin
      output_failed[index] = 1;
      failures++;
      bits = "";
      for (int i = 0; i < width; i++) begin
        if ($isunknown(value[i])) begin
          bits = {bits, bits == "" ? "" : ", ", $sformatf("%0d", i)};
        end
      end
      $display("CHECK FAIL %s at %0.1f ns, pixel cycle %0d and ring cycle %0d after the resets",
               width > 1 ? $sformatf("%s bits %s are x", output_name[index], bits) : $sformatf("%s is x", output_name[index]),
               $realtime, pix_count, ring_count);
    end
  endtask

  task automatic check_outputs();
    check_known(0, pix_o_data, PIXEL_BITS);
    check_known(1, pix_o_valid, 1);
    check_known(2, pix_o_line, 1);
    check_known(3, pix_o_frame, 1);
    check_known(4, pix_o_slot, 1);
    check_known(5, plane_ready, 1);
    check_known(6, ring_o_valid, 1);
    check_known(7, ring_o_data, 8);
    check_known(8, pwr_sw_en, 1);
    check_known(9, scan_out, CHAINS);
  endtask

  always @(negedge clk_pix) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      check_outputs();
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", pix_cycles));
    void'($value$plusargs("ring_cycles=%d", ring_cycles));
    fork
      begin
        #(2.0 * (pix_cycles * pix_period + ring_cycles * ring_period) + 1000.0);
        $display("CHECK FAIL the run did not end: %0d pixel and %0d ring cycles after the resets", pix_count, ring_count);
        $finish;
      end
    join_none
    wait (checking);
    wait (pix_count >= pix_cycles && ring_count >= ring_cycles);
    if (failures == 0) begin
      $display("CHECK PASS no output unknown in %0d pixel and %0d ring cycles after resets of 4 cycles each",
               pix_count, ring_count);
    end
    $finish;
  end

endmodule
