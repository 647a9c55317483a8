module pixel_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_valid,
  input  logic        s_correct,
  input  logic [29:0] s_pixel,
  input  logic [3:0]  s_fx,
  input  logic [3:0]  s_fy,
  input  logic [59:0] s_node00,
  input  logic [59:0] s_node01,
  input  logic [59:0] s_node10,
  input  logic [59:0] s_node11,
  input  logic        t_slot,
  input  logic [7:0]  t_q,
  input  logic [7:0]  t_zone_gain,
  input  logic [7:0]  t_decay,
  output logic [7:0]  gray,
  output logic [29:0] out_pixel
);

  logic [9:3] valid;
  logic [7:3] correct;
  logic [29:0] pixel_3;
  logic [3:0][4:0] digit_one;
  logic [3:0][3:0] digit_two;
  logic [3:0][3:0] digit_negative;
  logic [59:0] planes;
  logic [29:0] level_5;
  logic [29:0] level_6;
  logic [29:0] level_7;
  logic [29:0] level_8;
  logic [29:0] level_9;
  // gray level drops the four low bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] gray_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] product_sum;
  logic [13:0] product_carry;
  logic        product_round;

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      correct <= '0;
    end else begin
      valid <= {valid[8:3], s_valid};
      correct <= {correct[6:3], s_correct};
    end
  end

  always_ff @(posedge clk) begin
    pixel_3 <= s_pixel;
  end

  // stages 3 and 4: interpolated planes
  lane_weights u_weights (
    .fx            (s_fx),
    .fy            (s_fy),
    .digit_one     (digit_one),
    .digit_two     (digit_two),
    .digit_negative(digit_negative)
  );

  for (genvar plane = 0; plane < 6; plane++) begin : g_plane
    lane_weighted_sum u_sum (
      .clk           (clk),
      .node          ({s_node11[10 * plane +: 10], s_node10[10 * plane +: 10], s_node01[10 * plane +: 10], s_node00[10 * plane +: 10]}),
      .digit_one     (digit_one),
      .digit_two     (digit_two),
      .digit_negative(digit_negative),
      .enable        (correct[3]),
      .value         (planes[10 * plane +: 10])
    );
  end

  // stages 4 and 5: gain and offset, color 0 is blue
  for (genvar color = 0; color < 3; color++) begin : g_color
    lane_gain_offset u_gain_offset (
      .clk   (clk),
      .pixel (pixel_3[10 * color +: 10]),
      .gain  (planes[10 * (2 - color) +: 10]),
      .offset(planes[10 * (5 - color) +: 10]),
      .level (level_5[10 * color +: 10])
    );
  end

  // stage 7: gray level
  assign gray_sum = 12'(level_6[29:20]) + {1'b0, level_6[19:10], 1'b0} + 12'(level_6[9:0]);

  always_ff @(posedge clk) begin
    level_6 <= level_5;
    gray <= gray_sum[11:4];
    level_7 <= level_6;
    level_8 <= level_7;
    level_9 <= level_8;
  end

  // stages 8 and 9: slot product
  lane_slot u_slot (
    .clk          (clk),
    .enable       (t_slot & correct[7]),
    .gray         (gray),
    .preslot_gray (t_q),
    .zone_gain    (t_zone_gain),
    .decay        (t_decay),
    .product_sum  (product_sum),
    .product_carry(product_carry),
    .product_round(product_round)
  );

  // stage 10: correction added, clamped, masked with valid
  for (genvar color = 0; color < 3; color++) begin : g_output
    logic [13:0] total;
    logic [9:0] clamped;

    assign total = product_sum + product_carry + 14'(level_9[10 * color +: 10]) + 14'(product_round);

    always_comb begin
      if (total[13]) begin
        clamped = '0;
      end else if (total[12:10] != 3'd0) begin
        clamped = '1;
      end else begin
        clamped = total[9:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_pixel[10 * color +: 10] <= '0;
      end else begin
        out_pixel[10 * color +: 10] <= clamped & {10{valid[9]}};
      end
    end
  end

endmodule
