module lane_weighted_sum (
  input  logic            clk,
  input  logic [3:0][9:0] node,
  input  logic [3:0][4:0] digit_one,
  input  logic [3:0][3:0] digit_two,
  input  logic [3:0][3:0] digit_negative,
  input  logic            enable,
  output logic [9:0]      value
);

  localparam int WIDTH = 18;
  localparam int ROWS = 20;

  // every row has its sign bit inverted; the rows' -2^(2k+10) and -2^17
  // terms and the rounding 128 add up to CORRECTION, which sits in free
  // bits of node 00's rows of digits 0 and 4
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(128 - 4 * (2 ** 10 + 2 ** 12 + 2 ** 14 + 2 ** 16 + 2 ** 17));
  localparam logic [WIDTH-1:0] CORRECTION_HIGH = CORRECTION & ~WIDTH'(2 ** 11 - 1);
  localparam logic [WIDTH-1:0] CORRECTION_LOW = CORRECTION & WIDTH'(2 ** 8 - 1);

  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] reduced_sum;
  logic [WIDTH-1:0] reduced_carry;
  // the fraction bits only give their carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] fraction;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] sum_q;
  logic [9:0] carry_q;
  logic       round_q;
  logic [9:0] rounded;

  // radix-4 partial products ordered by digit, each row with the +1
  // of the negated digit below it
  for (genvar product = 0; product < 4; product++) begin : g_product
    logic [10:0] extended;
    logic [10:0] doubled;
    logic [9:0] top;

    assign extended = {node[product][9], node[product]};
    assign doubled = {node[product], 1'b0};

    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      logic [10:0] chosen;
      logic [10:0] term;
      logic [WIDTH-1:0] increment;

      assign chosen = (extended & {11{digit_one[product][digit]}}) | (doubled & {11{digit_two[product][digit]}});
      assign term = chosen ^ {11{digit_negative[product][digit]}};

      if (digit == 0) begin : g_first
        assign increment = (product == 0) ? CORRECTION_HIGH : '0;
      end else begin : g_next
        assign increment = WIDTH'(digit_negative[product][digit - 1]) << (2 * digit - 2);
      end

      assign rows[4 * digit + product] = (WIDTH'({~term[10], term[9:0]}) << (2 * digit)) | increment;
    end

    assign top = node[product] & {10{digit_one[product][4]}};
    assign rows[16 + product] = (WIDTH'({~top[9], top[8:0]}) << 8) | (WIDTH'(digit_negative[product][3]) << 6) | ((product == 0) ? CORRECTION_LOW : '0);
  end

  lane_csa_tree #(
    .WIDTH(WIDTH),
    .ROWS (ROWS)
  ) u_tree (
    .rows (rows),
    .sum  (reduced_sum),
    .carry(reduced_carry)
  );

  assign fraction = 9'(reduced_sum[7:0]) + 9'(reduced_carry[7:0]);

  always_ff @(posedge clk) begin
    sum_q <= reduced_sum[17:8];
    carry_q <= reduced_carry[17:8];
    round_q <= fraction[8];
  end

  assign rounded = sum_q + carry_q + 10'(round_q);
  assign value = rounded & {10{enable}};

endmodule
