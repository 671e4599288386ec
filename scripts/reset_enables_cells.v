// Pin directions of the kit cells and register files that the RTL instantiates

(* blackbox *)
module AO22x1_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule

(* blackbox *)
module fakeregfile_64x64 (
  input         rclk,
  input         wclk,
  input  [5:0]  raddr_in,
  input         ren_in,
  output [63:0] rdata_out,
  input  [5:0]  waddr_in,
  input         wen_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);
endmodule

(* blackbox *)
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input  [6:0]  raddr_in,
  input         ren_in,
  output [63:0] rdata_out,
  input  [6:0]  waddr_in,
  input         wen_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);
endmodule
