module lane_weights (
  input  logic [3:0]      fx,
  input  logic [3:0]      fy,
  output logic [3:0][4:0] digit_one,
  output logic [3:0][3:0] digit_two,
  output logic [3:0][3:0] digit_negative
);

  typedef logic [51:0] controls_t;
  typedef controls_t table_t [256];

  // the radix-4 digit controls are looked up by fx and fy, because the
  // weight products and their recoding in series made the longest path
  function automatic table_t build_table();
    table_t result;
    for (int position = 0; position < 256; position++) begin
      int x;
      int y;
      int weight [4];
      controls_t entry;
      x = position / 16;
      y = position % 16;
      weight[0] = (16 - x) * (16 - y);
      weight[1] = x * (16 - y);
      weight[2] = (16 - x) * y;
      weight[3] = x * y;
      entry = '0;
      for (int product = 0; product < 4; product++) begin
        logic [9:0] padded;
        padded = 10'(weight[product] * 2);
        for (int digit = 0; digit < 4; digit++) begin
          logic [2:0] bits;
          bits = padded[2 * digit +: 3];
          entry[13 * product + digit] = bits[1] ^ bits[0];
          entry[13 * product + 5 + digit] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
          entry[13 * product + 9 + digit] = bits[2] & ~(bits[1] & bits[0]);
        end
        // top digit is weight bit 8 plus bit 7, never 2
        entry[13 * product + 4] = padded[9] | padded[8];
      end
      result[position] = entry;
    end
    return result;
  endfunction

  localparam table_t TABLE = build_table();

  controls_t controls;

  assign controls = TABLE[{fx, fy}];

  for (genvar product = 0; product < 4; product++) begin : g_product
    assign digit_one[product] = controls[13 * product +: 5];
    assign digit_two[product] = controls[13 * product + 5 +: 4];
    assign digit_negative[product] = controls[13 * product + 9 +: 4];
  end

endmodule
