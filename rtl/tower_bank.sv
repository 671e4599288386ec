// Tower bank memory with its read register beside the macro
module tower_bank (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata_q
);

  logic [63:0] rdata;

  sram_1r1w_64x64 u_sram (
    .clk   (clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata)
  );

  // The macro holds its output between reads, so the register loads every cycle.
  always_ff @(posedge clk) begin
    rdata_q <= rdata;
  end

endmodule
