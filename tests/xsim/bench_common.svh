// dmc_top with its clocks, resets and ring driver, for the four-state benches.
// The including module sets RING_PHASE, the offset of clk_ring in ns.

localparam int LANES = `CHECK_LANES;
localparam int PIXEL_BITS = 30 * LANES;
localparam int CHAINS = 20;
localparam logic [6:0] RING_NODE = 7'h01;

real pix_period = 8.0;
real ring_period = 50.0;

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
  #(RING_PHASE);
  forever #(ring_period / 2.0) clk_ring = ~clk_ring;
end

// resets at 4 cycles, each asserted and released at a falling edge of its
// own clock
logic pix_released = 0;
logic ring_released = 0;

wire checking = pix_released & ring_released;

task automatic pulse_pix_reset();
  @(negedge clk_pix);
  rst_pix_n = 0;
  repeat (4) @(posedge clk_pix);
  @(negedge clk_pix);
  rst_pix_n = 1;
  pix_released = 1;
endtask

task automatic pulse_ring_reset();
  @(negedge clk_ring);
  rst_ring_n = 0;
  repeat (4) @(posedge clk_ring);
  @(negedge clk_ring);
  rst_ring_n = 1;
  ring_released = 1;
endtask

// ring frames of four bytes and an idle cycle
int ring_frames = 0;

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
