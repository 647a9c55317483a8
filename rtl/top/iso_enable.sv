module iso_enable (
  input  logic iso_en,
  output logic iso_n
);

  // kept as a kit cell so that the clamp enable of the power intent keeps its net
  sg13g2_inv_1 u_inv (
    .A(iso_en),
    .Y(iso_n)
  );

endmodule
