// Zero-delay model of the kit's stronger SLVT clock gate, which layout puts in front of the macro clock pins
module ICGx4_ASAP7_75t_SL (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable;

  // The latch is open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
