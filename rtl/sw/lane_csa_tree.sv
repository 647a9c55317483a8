module lane_csa_tree #(
  parameter int WIDTH = 18,
  parameter int ROWS = 20
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  function automatic int base_of(input int level);
    int base;
    base = 0;
    for (int step = 0; step < level; step++) begin
      base += rows_at(step);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count();

  // rows of every level, stacked
  logic [WIDTH-1:0] stack [base_of(LEVELS + 1)];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign stack[row] = rows[row];
  end

  // each level compresses groups of three rows, leftovers pass
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int FROM = base_of(level);
    localparam int TO = base_of(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      lane_csa #(
        .WIDTH(WIDTH)
      ) u_csa (
        .a    (stack[FROM + 3 * group]),
        .b    (stack[FROM + 3 * group + 1]),
        .c    (stack[FROM + 3 * group + 2]),
        .sum  (stack[TO + 2 * group]),
        .carry(stack[TO + 2 * group + 1])
      );
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign stack[TO + row - GROUPS] = stack[FROM + row];
    end
  end

  assign sum = stack[base_of(LEVELS)];
  assign carry = stack[base_of(LEVELS) + 1];

endmodule
