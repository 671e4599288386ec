// Candidate payloads (et, charge, pt) by track index, two halves
module cand_store (
  input  logic        clk,
  input  logic        scan_en,

  // Writes from the duplicate table
  input  logic        store_valid,
  input  logic        store_half,
  input  logic [4:0]  store_index,
  input  logic [15:0] store_et,
  input  logic        store_charge,
  input  logic [13:0] store_pt,

  // Walk read
  input  logic        read_half,
  input  logic [4:0]  read_index,
  output logic [15:0] read_et,
  output logic        read_charge,
  output logic [13:0] read_pt
);

  typedef struct packed {
    logic [15:0] et;
    logic        charge;
    logic [13:0] pt;
  } payload_t;

  payload_t payload [2][32];

  // One gate an entry, so the entries need no load multiplexers
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar j = 0; j < 32; j++) begin : g_entry
      logic     entry_clk;
      payload_t payload_q;

      clock_gate u_entry_gate (
        .clk     (clk),
        .en      (store_valid && (store_half == 1'(h)) && (store_index == 5'(j))),
        .rst     (1'b0),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        payload_q.et     <= store_et;
        payload_q.charge <= store_charge;
        payload_q.pt     <= store_pt;
      end

      assign payload[h][j] = payload_q;
    end
  end

  payload_t read_payload;

  always_comb begin
    read_payload = payload[read_half][read_index];
    read_et      = read_payload.et;
    read_charge  = read_payload.charge;
    read_pt      = read_payload.pt;
  end

endmodule
