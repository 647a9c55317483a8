module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] sw_out,
  input  logic             iso_n,
  output logic [WIDTH-1:0] clamped
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A(sw_out[i]),
      .B(iso_n),
      .X(clamped[i])
    );
  end

endmodule
