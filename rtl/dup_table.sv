// Duplicate table, two halves by event parity.
//
// Passing results wait in one register per engine and enter the table one a
// cycle, lowest engine first. Each insertion compares the new entry with every
// valid entry of its half. The new entry is dropped when an overlapping entry
// is closer to E/p = 1 (the lower index on a tie), and every overlapping entry
// that it beats is dropped. Each pair is compared once, when the later of the
// two arrives, so the outcome does not depend on the order of arrival.
module dup_table
  import eg_pkg::*;
#(
  parameter int N_ENGINES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Results and slot timing
  input  logic [N_ENGINES-1:0]    res_valid,
  input  result_t [N_ENGINES-1:0] res,
  input  logic                    slot_start,
  input  logic                    slot_half,
  input  logic                    flush,

  // Writes to the candidate store
  output logic                    store_valid,
  output logic                    store_half,
  output logic [4:0]              store_index,
  output logic [15:0]             store_et,
  output logic                    store_charge,
  output logic [13:0]             store_pt,

  // Walk read
  input  logic                    read_half,
  input  logic [4:0]              read_index,
  output logic                    read_keep,
  output logic [4:0]              read_eta,
  output logic [4:0]              read_phi,
  output logic [11:0]             read_closeness
);

  typedef struct packed {
    logic [4:0]  index;
    logic [4:0]  eta;
    logic [4:0]  phi;
    logic        charge;
    logic [15:0] et;
    logic [11:0] closeness;
    logic [13:0] pt;
  } entry_t;

  typedef struct packed {
    logic [4:0]  eta;
    logic [4:0]  phi;
    logic [11:0] closeness;
  } seed_t;

  function automatic logic near(input logic [4:0] a, input logic [4:0] b);
    logic [5:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return (difference <= 6'd2) || (difference >= 6'd62);
  endfunction

  // Input registers, one per engine
  logic [N_ENGINES-1:0] incoming;
  logic [N_ENGINES-1:0] waiting;
  logic [N_ENGINES-1:0] waiting_half;
  entry_t               waiting_entry [N_ENGINES];
  logic [N_ENGINES-1:0] picked;

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      incoming[e] = res_valid[e] && res[e].pass && !flush;
    end
  end

  always_comb begin
    picked = '0;
    for (int e = N_ENGINES - 1; e >= 0; e--) begin
      if (waiting[e]) begin
        picked = '0;
        picked[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= incoming | (waiting & ~picked);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N_ENGINES; e++) begin
      if (incoming[e]) begin
        waiting_half[e]            <= slot_half;
        waiting_entry[e].index     <= res[e].index;
        waiting_entry[e].eta       <= res[e].eta;
        waiting_entry[e].phi       <= res[e].phi;
        waiting_entry[e].charge    <= res[e].charge;
        waiting_entry[e].et        <= res[e].et;
        waiting_entry[e].closeness <= res[e].closeness;
        waiting_entry[e].pt        <= res[e].pt;
      end
    end
  end

  // An engine's results come at least one row sequence apart, and an engine
  // waits at most N_ENGINES - 1 cycles here, so a register is never full when
  // the next result arrives.
  for (genvar e = 0; e < N_ENGINES; e++) begin : g_overflow
    assert property (@(posedge clk) disable iff (rst) !(incoming[e] && waiting[e] && !picked[e]));
  end

  // Insertion stage
  logic   insert_valid;
  logic   insert_half;
  entry_t insert_entry;
  logic   picked_half;
  entry_t picked_entry;

  always_comb begin
    picked_half  = 1'b0;
    picked_entry = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (picked[e]) begin
        picked_half  = waiting_half[e];
        picked_entry = waiting_entry[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= |waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (|waiting) begin
      insert_half  <= picked_half;
      insert_entry <= picked_entry;
    end
  end

  assign store_valid  = insert_valid;
  assign store_half   = insert_half;
  assign store_index  = insert_entry.index;
  assign store_et     = insert_entry.et;
  assign store_charge = insert_entry.charge;
  assign store_pt     = insert_entry.pt;

  // Table storage
  seed_t        seed [2][32];
  logic [31:0]  valid [2];
  logic [31:0]  dropped [2];

  // Comparison with the new entry's half
  logic [31:0] overlap;
  logic [31:0] entry_wins;
  logic        new_dropped;
  logic [31:0] beaten;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      seed_t other;
      other         = seed[insert_half][j];
      overlap[j]    = valid[insert_half][j]
                      && (insert_entry.index != 5'(j))
                      && near(other.eta, insert_entry.eta)
                      && near(other.phi, insert_entry.phi);
      entry_wins[j] = (other.closeness < insert_entry.closeness)
                      || ((other.closeness == insert_entry.closeness) && (5'(j) < insert_entry.index));
    end
    new_dropped = |(overlap & entry_wins);
    beaten      = overlap & ~entry_wins;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        clear;
    logic        insert;
    logic        flags_clk;
    logic [31:0] valid_q;
    logic [31:0] dropped_q;

    assign clear  = slot_start && (slot_half == 1'(h));
    assign insert = insert_valid && (insert_half == 1'(h));

    clock_gate u_flags_gate (
      .clk     (clk),
      .en      (clear || insert),
      .rst     (1'b0),
      .test_en (scan_en),
      .gclk    (flags_clk)
    );

    // The gate opens only to clear or to insert, so no hold term is needed
    always_ff @(posedge flags_clk) begin
      if (clear) begin
        valid_q <= '0;
      end else begin
        valid_q[insert_entry.index]   <= 1'b1;
        dropped_q                     <= dropped_q | beaten;
        dropped_q[insert_entry.index] <= new_dropped;
      end
    end

    assign valid[h]   = valid_q;
    assign dropped[h] = dropped_q;

    for (genvar j = 0; j < 32; j++) begin : g_entry
      logic  entry_clk;
      seed_t seed_q;

      clock_gate u_entry_gate (
        .clk     (clk),
        .en      (insert && (insert_entry.index == 5'(j))),
        .rst     (1'b0),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        seed_q.eta       <= insert_entry.eta;
        seed_q.phi       <= insert_entry.phi;
        seed_q.closeness <= insert_entry.closeness;
      end

      assign seed[h][j] = seed_q;
    end
  end

  // A half is cleared only two slots after its last write
  assert property (@(posedge clk) disable iff (rst) !(slot_start && insert_valid && (insert_half == slot_half)));

  // Walk read
  seed_t read_seed;

  always_comb begin
    read_seed      = seed[read_half][read_index];
    read_keep      = valid[read_half][read_index] && !dropped[read_half][read_index];
    read_eta       = read_seed.eta;
    read_phi       = read_seed.phi;
    read_closeness = read_seed.closeness;
  end

endmodule
