// The stronger SLVT clock gate that layout puts in front of the macro clock
// pins behaves as the one of the RTL, for netlist simulation
module ICGx4_ASAP7_75t_SL (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
