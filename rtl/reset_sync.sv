// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;

  // These are the only flops with an asynchronous reset. They are left out
  // of the scan chains.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test the reset port acts directly
  assign rst = test_mode ? !arst_n : !stage[1];

endmodule
