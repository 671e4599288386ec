// One-read one-write 128 x 64 memory on a single clock, the eight-bank
// derivative's tower bank. Clock gates and the half check are those of
// sram_1r1w_64x64.
module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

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

  fakeregfile_128x64 u_macro (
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

  read_write_apart: assert property (@(posedge clk) ren && wen |-> raddr != waddr);

endmodule
