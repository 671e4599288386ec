// Gather engine behind the bank arbiters' rule: a grant only on a requested bank
module gather_engine_granted
  import eg_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           flush,
  input  logic                           req_en,
  input  logic                           slot_half,
  output logic                           eng_ready,
  input  logic                           eng_start,
  input  track_t                         eng_track,
  output logic [1:0][7:0]                req_bank,
  output logic [1:0][BANK_ADDR_BITS-1:0] req_addr,
  input  logic [1:0][7:0]                grant_offer,
  input  logic [1:0]                     rd_valid,
  input  logic [1:0][63:0]               rd_data,
  output logic                           sum_valid,
  output logic [16:0]                    sum_energy,
  output logic [15:0]                    sum_core,
  output track_t                         sum_track,
  output logic                           sum_uncontended,
  output logic [7:0]                     sum_age
);

  logic [1:0][7:0] grant_bank;

  assign grant_bank = grant_offer & req_bank;

`ifdef ENGINE_MUTANT
  gather_engine #(
    .MUTANT (1'b1)
  ) u_gather (.*);
`else
  gather_engine u_gather (.*);
`endif

endmodule
