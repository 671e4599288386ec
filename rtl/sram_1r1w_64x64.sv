// One-read one-write 64 x 64 memory on a single clock
module sram_1r1w_64x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Port clocks
  // The macro draws its clock energy on every edge of either clock pin, so
  // each pin gets an edge only in a cycle in which its port reads or writes.
  // The enables are the same nets as ren_in and wen_in.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (ren),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (wen),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  // Whole words are always written, so the mask is tied high.
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  // With a gate on each port the two clock pins arrive a few ps apart, so a
  // read and a write of one word in one cycle would depend on the layout.
  // The halves keep them apart.
  read_write_apart: assert property (@(posedge clk) ren && wen |-> raddr != waddr);

endmodule
