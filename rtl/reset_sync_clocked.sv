// Reset synchronizer that asserts and releases on the clock
module reset_sync_clocked (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic released;
  logic arst;
  logic test_off;
  logic released_n;

  // The crossings' handshake registers take this reset, and it gates the load
  // and clock-gate enables of the shadow, the held buses and the status copies,
  // which it does not clear. It therefore passes both stages on the way in as
  // well as out, so those enables change only at clock edges.
  sync_2ff u_sync (
    .clk (clk),
    .d   (arst_n),
    .q   (released)
  );

  // In test the reset port acts directly, through one kit cell as in reset_sync
  assign arst       = !arst_n;
  assign test_off   = !test_mode;
  assign released_n = !released;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (arst),
    .B1 (test_off),
    .B2 (released_n),
    .Y  (rst)
  );

endmodule
