// Round-robin read arbiter of one tower bank.
// With sixteen banks each engine has one request port on this bank, and with
// eight both ports of every engine do, port p of engine e as requester 2e + p.
// The grant is combinational in the request cycle and drives the macro's read
// enable and address directly. We keep the mask of the ports after the last
// winner in a register, so the grant path is only a masked priority pick and
// the address select.
module bank_arbiter #(
  parameter int N_ENGINES = 4,
  parameter int ADDR_BITS = 6
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [N_ENGINES-1:0]                req,
  input  logic [N_ENGINES-1:0][ADDR_BITS-1:0] req_addr,
  output logic [N_ENGINES-1:0]                grant,
  output logic                                ren,
  output logic [ADDR_BITS-1:0]                raddr
);

  logic [N_ENGINES-1:0] priority_mask;
  logic [N_ENGINES-1:0] req_after;
  logic [N_ENGINES-1:0] candidates;
  logic [N_ENGINES-1:0] mask_next;

  // Priority pick
  always_comb begin
    logic taken;

    req_after = req & priority_mask;
    if (|req_after) begin
      candidates = req_after;
    end else begin
      candidates = req;
    end

    taken = 1'b0;
    for (int e = 0; e < N_ENGINES; e++) begin
      grant[e] = candidates[e] & ~taken;
      taken = taken | candidates[e];
    end
  end

  // Address select
  always_comb begin
    ren = |req;
    raddr = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      raddr = raddr | ({ADDR_BITS{grant[e]}} & req_addr[e]);
    end
  end

  // Ports after the winner
  always_comb begin
    logic passed;

    passed = 1'b0;
    for (int e = 0; e < N_ENGINES; e++) begin
      mask_next[e] = passed;
      passed = passed | grant[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (ren) begin
      priority_mask <= mask_next;
    end
  end

endmodule
