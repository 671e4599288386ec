// Configuration crossing from pclk to clk.
//
// The APB side holds a copy of the register set and raises a request, and the
// core copies the held set into its shadow as soon as the synchronized request
// arrives, then acknowledges. The handshake is four-phase. A write or a reset
// marks the set dirty, and a dirty set is sent whenever the handshake is idle.
module cfg_sync
  import eg_pkg::*;
(
  // APB side
  input  logic pclk,
  input  logic prst_any,
  input  cfg_t cfg_regs,
  input  logic cfg_write,
  output logic cfg_pending,

  // Core side
  input  logic clk,
  input  logic rst_any,
  input  logic scan_en,
  output cfg_t cfg_shadow,
  output logic cfg_arrived
);

  // APB side handshake
  logic       request;
  logic       dirty;
  logic [1:0] pclk_settle;
  logic       acknowledge;
  logic       acknowledge_synced;
  logic       start;
  cfg_t       held;

  sync_2ff u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // The synchronized acknowledge is trusted only two cycles after a reset,
  // so that a value left over from before the reset cannot start a transfer.
  assign start = !prst_any && pclk_settle[1] && dirty && !request && !acknowledge_synced;

  always_ff @(posedge pclk) begin
    if (prst_any) begin
      request     <= 1'b0;
      dirty       <= 1'b1;
      pclk_settle <= 2'b00;
    end else begin
      pclk_settle <= {pclk_settle[0], 1'b1};
      if (cfg_write) begin
        dirty <= 1'b1;
      end else if (start) begin
        dirty <= 1'b0;
      end
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // Held set, stable while the request is high
  always_ff @(posedge pclk) begin
    if (start) begin
      held <= cfg_regs;
    end
  end

  assign cfg_pending = dirty || request || acknowledge_synced;

  // Core side handshake
  logic       request_synced;
  logic [1:0] clk_settle;
  logic       copy;
  logic       shadow_clk;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  assign copy = !rst_any && clk_settle[1] && request_synced && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst_any) begin
      acknowledge <= 1'b0;
      cfg_arrived <= 1'b0;
      clk_settle  <= 2'b00;
    end else begin
      clk_settle  <= {clk_settle[0], 1'b1};
      acknowledge <= clk_settle[1] && request_synced;
      cfg_arrived <= copy;
    end
  end

  // The shadow takes the held set only on the synchronized request. Its gate
  // ignores the reset so that a reset never samples the bus.
  clock_gate u_shadow_gate (
    .clk     (clk),
    .en      (copy),
    .rst     (1'b0),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    cfg_shadow <= held;
  end

endmodule
