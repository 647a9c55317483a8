// iso_enable with the inverter's input stuck at 0: iso_n is always 1, so
// every clamp stays open
module iso_enable (
  input  logic iso_en,
  output logic iso_n
);

  sg13g2_inv_1 u_inv (
    .A(1'b0),
    .Y(iso_n)
  );

endmodule
