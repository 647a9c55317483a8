// The switched domain's outputs are unknown while its supply is off, from
// time zero and from each fall of pwr_sw_en until rst_sw_n rises. The clamps
// open at that same edge, so the partition's outputs are never seen through
// open clamps while they are forced.

// one signal of the always-on side, sampled in the middle of each cycle
module power_off_unknown #(
  parameter string KIND = "register",
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);

  string path;
  string name;
  bit ready = 0;
  bit in_partition = 0;
  bit flagged = 0;
  bit [WIDTH-1:0] known = '0;

  initial path = $sformatf("%m");

  // the name below dmc_top, and whether it lies in the partition
  function automatic void start();
    string scope = dmc_top.u_power_off.parent(path);
    string top = dmc_top.u_power_off.top_path;
    string partition = {dmc_top.u_power_off.PARTITION, "."};
    name = scope.len() > top.len() ? {scope.substr(top.len() + 1, scope.len() - 1), ".", NAME} : NAME;
    in_partition = name.substr(0, partition.len() - 1) == partition;
    if (!in_partition) $display("WATCH %s %s %0d", KIND, name, WIDTH);
    ready = 1;
  endfunction

  // a register without a reset may stay unknown until it is first loaded
  always @(dmc_top.u_power_off.sample) begin
    bit [WIDTH-1:0] fine;
    bit [WIDTH-1:0] bad;
    if (!ready) start();
    if (!in_partition) begin
      // x ^ x is x, which a bit vector takes as 0
      fine = ~(value ^ value);
      bad = KIND == "register" ? ~fine & known : ~fine;
      if (|bad && !flagged) begin
        flagged = 1;
        for (int i = 0; i < WIDTH; i++) begin
          if (bad[i]) begin
            $display("UNKNOWN %s %s %0d %0.1f", KIND, name, i, $realtime);
            break;
          end
        end
      end
      known |= fine;
    end
  end

  final begin
    if (ready && !in_partition && KIND == "register" && ~&known) begin
      $display("NEVER %s %0d of %0d bits", name, WIDTH - $countones(known), WIDTH);
    end
  end

endmodule

// forces and the sample event, inside dmc_top
module power_off_boundary (
  input logic clk_pix,
  input logic rst_pix_n,
  input logic rst_ring_n,
  input logic pwr_sw_en,
  input logic rst_sw_n
);

  // PARTITION, switch_off(), switch_on() and forced_known()
  `include "power_off_boundary.svh"

  string path;
  string top_path;
  event sample;
  bit checking = 0;
  bit pix_reset_seen = 0;
  bit ring_reset_seen = 0;
  bit off = 0;
  int windows = 0;
  int samples = 0;
  int off_samples = 0;
  bit held = 1;

  function automatic string parent(string path);
    int last = path.len() - 1;
    while (last > 0 && path[last] != ".") last--;
    return path.substr(0, last - 1);
  endfunction

  initial begin
    path = $sformatf("%m");
    top_path = parent(path);
    switch_off();
    off = 1;
    windows = 1;
    $display("POWER_OFF from 0.0");
  end

  always @(negedge pwr_sw_en) begin
    if (!off) begin
      switch_off();
      off = 1;
      windows++;
      $display("POWER_OFF from %0.1f", $realtime);
    end
  end

  always @(posedge rst_sw_n) begin
    if (off) begin
      switch_on();
      off = 0;
      $display("POWER_OFF to %0.1f", $realtime);
    end
  end

  // the checks start once both resets have been asserted and released
  function automatic void take_sample();
    string known;
    if (rst_pix_n === 1'b0) pix_reset_seen = 1;
    if (rst_ring_n === 1'b0) ring_reset_seen = 1;
    if (!checking && pix_reset_seen && ring_reset_seen && rst_pix_n === 1'b1 && rst_ring_n === 1'b1) begin
      checking = 1;
      $display("POWER_OFF checks from %0.1f", $realtime);
    end
    if (!checking) return;
    samples++;
    -> sample;

    // a known bit here means that a force did not hold
    if (off) begin
      off_samples++;
      known = forced_known();
      if (known != "" && held) begin
        held = 0;
        $display("KNOWN%s %0.1f", known, $realtime);
      end
    end
  endfunction

  // Samples are taken at the falling edge of clk_pix alone. A falling edge of
  // clk_ring can meet the rising edge of clk_pix that opens the clamps and
  // releases the forces, where the order of the two within the time step is
  // free.
  always @(negedge clk_pix) take_sample();

  final begin
    $display("POWER_OFF windows %0d samples %0d off %0d", windows, samples, off_samples);
  end

endmodule

bind dmc_top power_off_boundary u_power_off (
  .clk_pix(clk_pix),
  .rst_pix_n(rst_pix_n),
  .rst_ring_n(rst_ring_n),
  .pwr_sw_en(pwr_sw_en),
  .rst_sw_n(rst_sw_n)
);

// registers, macro pins and outputs of the always-on side
`include "power_off_watch.svh"
