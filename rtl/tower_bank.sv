// Tower bank memory with its read register beside the macro
module tower_bank
  import eg_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_en,
  input  logic                      wen,
  input  logic [BANK_ADDR_BITS-1:0] waddr,
  input  logic [63:0]               wdata,
  input  logic                      ren,
  input  logic [BANK_ADDR_BITS-1:0] raddr,
  output logic [63:0]               rdata_q
);

  logic [63:0] rdata;

`ifdef EG_TOWER_BANKS
  sram_1r1w_128x64 u_sram (
`else
  sram_1r1w_64x64 u_sram (
`endif
    .clk     (clk),
    .test_en (test_en),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata)
  );

  // Read register
  // The macro holds its output between reads, so the register needs an edge
  // only in the cycle after a read, and holds the same word otherwise.
  logic read_done;
  logic data_clk;

  always_ff @(posedge clk) begin
    read_done <= ren;
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .en      (read_done),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rdata_q <= rdata;
  end

endmodule
