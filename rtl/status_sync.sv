// Status crossing from clk to pclk.
//
// The core loads its counters into a held bus and raises a request, and the
// APB side copies the bus when the synchronized request arrives, then
// acknowledges. A new transfer starts whenever the four-phase handshake is
// idle, so the copies follow the counters continuously.
module status_sync (
  // Core side
  input  logic        clk,
  input  logic        rst_any,
  input  logic        scan_en,
  input  logic [15:0] frame_errors,
  input  logic [15:0] overruns,
  input  logic [7:0]  slot_cycles_max,
  input  logic [7:0]  slot_cycles_last,
  input  logic [15:0] events,
  input  logic        grid_running,
  input  logic        cfg_received,

  // APB side
  input  logic        pclk,
  input  logic        prst,
  input  logic        prst_any,
  output logic [15:0] status_frame_errors,
  output logic [15:0] status_overruns,
  output logic [7:0]  status_slot_cycles_max,
  output logic [7:0]  status_slot_cycles_last,
  output logic [15:0] status_events,
  output logic        status_grid_running,
  output logic        status_cfg_received
);

  typedef struct packed {
    logic [15:0] frame_errors;
    logic [15:0] overruns;
    logic [7:0]  slot_cycles_max;
    logic [7:0]  slot_cycles_last;
    logic [15:0] events;
    logic        grid_running;
    logic        cfg_received;
  } status_t;

  // Core side handshake
  logic       request;
  logic [1:0] clk_settle;
  logic       acknowledge;
  logic       acknowledge_synced;
  logic       load;
  logic       held_clk;
  status_t    held;

  sync_2ff u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // The held bus has no reset and loads only while the handshake is idle, so
  // a core reset alone never changes it under a copy on the APB side. The
  // synchronized acknowledge is trusted only two cycles after a reset.
  assign load = !rst_any && clk_settle[1] && !request && !acknowledge_synced;

  always_ff @(posedge clk) begin
    if (rst_any) begin
      request    <= 1'b0;
      clk_settle <= 2'b00;
    end else begin
      clk_settle <= {clk_settle[0], 1'b1};
      if (load) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  clock_gate u_held_gate (
    .clk     (clk),
    .en      (load),
    .rst     (1'b0),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held.frame_errors     <= frame_errors;
    held.overruns         <= overruns;
    held.slot_cycles_max  <= slot_cycles_max;
    held.slot_cycles_last <= slot_cycles_last;
    held.events           <= events;
    held.grid_running     <= grid_running;
    held.cfg_received     <= cfg_received;
  end

  // APB side handshake
  logic       request_synced;
  logic [1:0] pclk_settle;
  logic       copy;
  status_t    copies;

  sync_2ff u_request_sync (
    .clk (pclk),
    .d   (request),
    .q   (request_synced)
  );

  assign copy = !prst_any && pclk_settle[1] && request_synced && !acknowledge;

  always_ff @(posedge pclk) begin
    if (prst_any) begin
      acknowledge <= 1'b0;
      pclk_settle <= 2'b00;
    end else begin
      pclk_settle <= {pclk_settle[0], 1'b1};
      acknowledge <= pclk_settle[1] && request_synced;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      copies <= '0;
    end else if (copy) begin
      copies <= held;
    end
  end

  assign status_frame_errors     = copies.frame_errors;
  assign status_overruns         = copies.overruns;
  assign status_slot_cycles_max  = copies.slot_cycles_max;
  assign status_slot_cycles_last = copies.slot_cycles_last;
  assign status_events           = copies.events;
  assign status_grid_running     = copies.grid_running;
  assign status_cfg_received     = copies.cfg_received;

endmodule
