// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;
  logic       arst;
  logic       test_off;
  logic       released_n;

  // These are the only flops with an asynchronous reset. They are left out
  // of the scan chains.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test the reset port acts directly. The bypass is one kit cell, so that
  // holding test_mode low cuts the port's path in timing; synthesis would
  // otherwise add a consensus term that keeps the port's arc live.
  assign arst       = !arst_n;
  assign test_off   = !test_mode;
  assign released_n = !stage[1];

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (arst),
    .B1 (test_off),
    .B2 (released_n),
    .Y  (rst)
  );

endmodule
