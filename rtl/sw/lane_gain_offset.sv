module lane_gain_offset (
  input  logic       clk,
  input  logic [9:0] pixel,
  input  logic [9:0] gain,
  input  logic [9:0] offset,
  output logic [9:0] level
);

  localparam int WIDTH = 23;
  localparam int ROWS = 12;

  logic [11:0] factor;
  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] reduced_sum;
  logic [WIDTH-1:0] reduced_carry;
  // the fraction bits only give their carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] fraction;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] sum_q;
  logic [11:0] carry_q;
  logic        round_q;
  logic [11:0] scaled;

  // 2048 + gain, unsigned
  assign factor = {~gain[9], gain[9], gain};

  for (genvar index = 0; index < 10; index++) begin : g_product
    assign rows[index] = WIDTH'(factor & {12{pixel[index]}}) << index;
  end

  // offset times 128
  assign rows[10] = {{6{offset[9]}}, offset, 7'd0};

  // rounding
  assign rows[11] = WIDTH'(1024);

  lane_csa_tree #(
    .WIDTH(WIDTH),
    .ROWS (ROWS)
  ) u_tree (
    .rows (rows),
    .sum  (reduced_sum),
    .carry(reduced_carry)
  );

  assign fraction = 12'(reduced_sum[10:0]) + 12'(reduced_carry[10:0]);

  always_ff @(posedge clk) begin
    sum_q <= reduced_sum[22:11];
    carry_q <= reduced_carry[22:11];
    round_q <= fraction[11];
  end

  assign scaled = sum_q + carry_q + 12'(round_q);

  // clamp to 0 .. 1023
  always_ff @(posedge clk) begin
    if (scaled[11]) begin
      level <= '0;
    end else if (scaled[10]) begin
      level <= '1;
    end else begin
      level <= scaled[9:0];
    end
  end

endmodule
