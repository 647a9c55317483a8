`timescale 1ns/1ps

module shift_tb;

`ifdef PARTITION
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 20;
`endif
  localparam int LANES = `CHECK_LANES;
  localparam int PATTERN_BITS = 36;

  real period = 40.0;
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  logic clk = 1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

`ifdef PARTITION
  dmc_sw dut (
    .clk_pix(clk),
    .rst_sw_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_line(1'b0),
    .in_frame(1'b0),
    .in_slot(1'b0),
    .in_data({30 * LANES{1'b0}}),
    .frame_lines(11'd0),
    .zone_gain(128'd0),
    .decay(128'd0),
    .next_range(12'd0),
    .planes_loaded(1'b0),
    .cfg_done(1'b0),
    .ps_rd_valid(1'b0),
    .ps_rd_data(64'd0),
    .out_data(),
    .ps_rd_req(),
    .ps_rd_addr(),
    .cfg_req(),
    .rows_ready(),
    .line_skip(),
    .busy()
  );
`else
  dmc_top dut (
    .clk_pix(clk),
    .clk_ring(clk),
    .rst_pix_n(1'b1),
    .rst_ring_n(1'b1),
    .pix_i_data({30 * LANES{1'b0}}),
    .pix_i_valid(1'b0),
    .pix_i_line(1'b0),
    .pix_i_frame(1'b0),
    .pix_i_slot(1'b0),
    .pix_o_data(),
    .pix_o_valid(),
    .pix_o_line(),
    .pix_o_frame(),
    .pix_o_slot(),
    .plane_valid(1'b0),
    .plane_ready(),
    .plane_data(64'd0),
    .plane_last(1'b0),
    .ring_i_valid(1'b0),
    .ring_i_data(8'd0),
    .ring_o_valid(),
    .ring_o_data(),
    .pwr_sw_en(),
    .pwr_sw_good(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // a marker with the chain's number, 0011 repeated and a closing 1110, so
  // that neither a shift by a period nor two swapped chains can match
  function automatic bit pattern(int chain, int position);
    logic [PATTERN_BITS-1:0] bits = {1'b1, 5'(chain), 2'b01, {6{4'b0011}}, 4'b1110};
    return bits[PATTERN_BITS - 1 - position];
  endfunction

  // both clocks at the shift period, in phase, the first edge falling
  initial begin
    forever #(period / 2.0) clk = ~clk;
  end

  int failures = 0;
  int cycle = 0;
  bit chain_failed [CHAINS];

  task automatic fail_chain(int chain, string message);
    failures++;
    if (!chain_failed[chain]) begin
      chain_failed[chain] = 1;
      $display("CHECK FAIL chain %0d (%0d flip-flops): %s at cycle %0d, %0.1f ns", chain, length[chain], message,
               cycle, $realtime);
    end
  endtask

  // scan_in changes after the falling edge, and a bit shifted in before
  // cycle t appears at scan_out after exactly length rising edges
  always @(negedge clk) begin
    for (int k = 0; k < CHAINS; k++) begin
      if (cycle < length[k]) begin
        if (!$isunknown(scan_out[k])) begin
          fail_chain(k, $sformatf("scan_out is %b before the first bit can arrive", scan_out[k]));
        end
      end else if (cycle < length[k] + PATTERN_BITS) begin
        if (scan_out[k] !== (pattern(k, cycle - length[k]) ^ invert[k])) begin
          fail_chain(k, $sformatf("scan_out is %b, pattern bit %0d is %b", scan_out[k], cycle - length[k],
                                  pattern(k, cycle - length[k]) ^ invert[k]));
        end
      end
      scan_in[k] = cycle < PATTERN_BITS ? pattern(k, cycle) : 1'b0;
    end
    cycle++;
  end

  initial begin
    void'($value$plusargs("period=%f", period));
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("CHECK FAIL no length for chain %0d", k);
        $finish;
      end
      invert[k] = $test$plusargs($sformatf("invert%0d", k));
      longest = length[k] > longest ? length[k] : longest;
    end
    fork
      begin
        #((longest + PATTERN_BITS + 8) * period * 2.0);
        $display("CHECK FAIL the shift did not end after %0d cycles", cycle);
        $finish;
      end
    join_none
    wait (cycle > longest + PATTERN_BITS);
    if (failures == 0) begin
      $display("CHECK PASS %0d chains of %0d to %0d flip-flops shift a %0d-bit pattern in exactly their length",
               CHAINS, shortest(), longest, PATTERN_BITS);
    end
    $finish;
  end

  function automatic int shortest();
    int value = length[0];
    foreach (length[k]) begin
      value = length[k] < value ? length[k] : value;
    end
    return value;
  endfunction

endmodule
