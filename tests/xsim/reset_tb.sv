`timescale 1ns/1ps

module reset_tb;

  localparam int OUTPUTS = 10;
  localparam real RING_PHASE = 13.7;

  int pix_cycles = 400;
  int ring_cycles = 64;

  `include "bench_common.svh"

  // resets, each from an edge of its own clock
  initial begin
    repeat (2) @(negedge clk_pix);
    pulse_pix_reset();
  end

  initial begin
    pulse_ring_reset();
  end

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

  // ring: reads of ID and STATUS once the node has left its reset
  // synchronizer
  localparam int RING_START = 6;

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_count <= ring_count + 1;
    end
  end

  initial begin
    wait (checking);
    repeat (RING_START) @(negedge clk_ring);
    ring_frame(0, RING_NODE, 8'h00, 16'h0000);
    ring_frame(0, RING_NODE, 8'h04, 16'h0000);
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
