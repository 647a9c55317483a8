module lane_slot (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  gray,
  input  logic [7:0]  preslot_gray,
  input  logic [7:0]  zone_gain,
  input  logic [7:0]  decay,
  output logic [13:0] product_sum,
  output logic [13:0] product_carry,
  output logic        product_round
);

  localparam int WIDTH = 26;
  localparam int ROWS = 10;

  logic [8:0] difference;
  logic [8:0] difference_q;
  logic [15:0] scale;
  logic [15:0] scale_q;
  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] reduced_sum;
  logic [WIDTH-1:0] reduced_carry;
  // the fraction bits only give their carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] fraction;
  /* verilator lint_on UNUSEDSIGNAL */

  // gated, so that an unknown pre-slot word never passes
  assign difference = ({1'b0, preslot_gray} - {1'b0, gray}) & {9{enable}};
  assign scale = 16'(zone_gain) * 16'(decay);

  always_ff @(posedge clk) begin
    difference_q <= difference;
    scale_q <= scale;
  end

  for (genvar index = 0; index < 8; index++) begin : g_product
    assign rows[index] = WIDTH'(scale_q & {16{difference_q[index]}}) << index;
  end

  // sign row inverted, its -2^24 in bits 24 and 25 and its +2^8 in a row
  // of its own, because no other row has bit 8 free
  assign rows[8] = {2'b11, ~(scale_q & {16{difference_q[8]}}), 8'd0};
  assign rows[9] = WIDTH'(256);

  lane_csa_tree #(
    .WIDTH(WIDTH),
    .ROWS (ROWS)
  ) u_tree (
    .rows (rows),
    .sum  (reduced_sum),
    .carry(reduced_carry)
  );

  assign fraction = 13'(reduced_sum[11:0]) + 13'(reduced_carry[11:0]);

  always_ff @(posedge clk) begin
    product_sum <= reduced_sum[25:12];
    product_carry <= reduced_carry[25:12];
    product_round <= fraction[12];
  end

endmodule
