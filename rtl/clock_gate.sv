// Clock gate on the kit's integrated cell
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  // The reset opens the gate, so a synchronous reset reaches every register behind it
  always_comb begin
    enable = en | rst;
  end

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
