// Gather engine: reads one track's 3 x 7 tower window and sums it.
// A taken track spends one seed cycle, then each read port asks for its words
// in row order, one a cycle, and asks again for a word it lost. Every granted
// word returns exactly three cycles later and is added at once, so the sums
// are complete one cycle after the last word. We take the next track as soon
// as the last request is granted, because the fixed read latency keeps the
// words of two tracks apart. With eight banks port 0 reads the lower eta pair
// and port 1 the upper, both over the rows inside the region, with port 1's
// order rotated by half the rows so that the two ask different banks.
module gather_engine
  import eg_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             req_en,
  input  logic             slot_half,

  output logic             eng_ready,
  input  logic             eng_start,
  input  track_t           eng_track,

  output logic [1:0][7:0]  req_bank,
  output logic [1:0][BANK_ADDR_BITS-1:0] req_addr,
  input  logic [1:0][7:0]  grant_bank,

  input  logic [1:0]       rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][63:0] rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             sum_valid,
  output logic [16:0]      sum_energy,
  output logic [15:0]      sum_core,
  output track_t           sum_track,
  output logic             sum_uncontended,
  output logic [7:0]       sum_age
);

  track_t          track;
  logic            seed;
  logic [2:0]      row_last;
  logic [1:0]      port_busy;
  logic [1:0][7:0] bank_q;
  logic [1:0][BANK_ADDR_BITS-1:0] addr_q;
  logic [1:0][2:0] row_q;
  logic [1:0][1:0] tower_mask;

  // Track capture
  always_ff @(posedge clk) begin
    if (eng_start) begin
      track <= eng_track;
    end
  end

  // Window rows
  logic [2:0] row_offset;
  logic [5:0] phi_top;
  logic [2:0] phi_excess;
  logic [2:0] row_first;
  logic [4:0] phi_first;

  always_comb begin
    row_offset = track.charge ? 3'd4 : 3'd2;
    phi_top = {1'b0, track.phi} + 6'd6 - {3'b0, row_offset};
    phi_excess = phi_top[2:0] + 3'd1;

    if (track.phi >= {2'b0, row_offset}) begin
      row_first = 3'd0;
      phi_first = track.phi - {2'b0, row_offset};
    end else begin
      row_first = row_offset - track.phi[2:0];
      phi_first = 5'd0;
    end
  end

  // Eta pairs of each port
  logic [3:0]      seed_pair;
  logic [1:0][3:0] port_pair;
  logic [1:0]      port_inside;
  logic [1:0][1:0] port_mask;

`ifdef EG_TOWER_BANKS
  // An odd seed eta lies in the lower pair, with the upper pair's first tower
  // beside it. An even one lies in the upper pair.
  always_comb begin
    seed_pair = track.eta[4:1];
    if (track.eta[0]) begin
      port_pair[0] = seed_pair;
      port_inside[0] = 1'b1;
      port_mask[0] = 2'b11;
      port_pair[1] = seed_pair + 4'd1;
      port_inside[1] = seed_pair != 4'd15;
      port_mask[1] = 2'b01;
    end else begin
      port_pair[0] = seed_pair - 4'd1;
      port_inside[0] = seed_pair != 4'd0;
      port_mask[0] = 2'b10;
      port_pair[1] = seed_pair;
      port_inside[1] = 1'b1;
      port_mask[1] = 2'b11;
    end
  end
`else
  logic [3:0]      side_pair;
  logic            side_inside;
  logic [1:0]      side_mask;

  always_comb begin
    seed_pair = track.eta[4:1];
    if (track.eta[0]) begin
      side_pair = seed_pair + 4'd1;
      side_inside = seed_pair != 4'd15;
      side_mask = 2'b01;
    end else begin
      side_pair = seed_pair - 4'd1;
      side_inside = seed_pair != 4'd0;
      side_mask = 2'b10;
    end

    for (int p = 0; p < 2; p++) begin
      if (seed_pair[0] == p[0]) begin
        port_pair[p] = seed_pair;
        port_inside[p] = 1'b1;
        port_mask[p] = 2'b11;
      end else begin
        port_pair[p] = side_pair;
        port_inside[p] = side_inside;
        port_mask[p] = side_mask;
      end
    end
  end
`endif

`ifdef EG_TOWER_BANKS
  // Rows of each port
  // Port 1 starts half the rows inside the region after port 0 and wraps from
  // the last row to the first, so that it ends one row before its start.
  logic [2:0]      row_last_next;
  logic [2:0]      rotation;
  logic [4:0]      phi_rotated;
  logic [2:0]      first_row_q;
  logic [4:0]      first_phi_q;
  logic [1:0][2:0] end_row_q;

  always_comb begin
    row_last_next = phi_top > 6'd31 ? 3'd6 - phi_excess : 3'd6;
    rotation = (row_last_next - row_first + 3'd1) >> 1;
    phi_rotated = phi_first + {2'b0, rotation};
  end

`endif
  // Grants
  logic [1:0] granted;
  logic [1:0] lost;
  logic [1:0] port_done;
  logic       all_done;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      granted[p] = |grant_bank[p];
      lost[p] = port_busy[p] & ~granted[p];
`ifdef EG_TOWER_BANKS
      port_done[p] = ~port_busy[p] | (granted[p] && row_q[p] == end_row_q[p]);
`else
      port_done[p] = ~port_busy[p] | (granted[p] && row_q[p] == row_last);
`endif
    end
    all_done = (|port_busy) & (&port_done);
  end

  // Request sequence
`ifdef EG_TOWER_BANKS
  always_ff @(posedge clk) begin
    if (seed) begin
      row_last <= row_last_next;
      first_row_q <= row_first;
      first_phi_q <= phi_first;
      end_row_q[0] <= row_last_next;
      end_row_q[1] <= row_first + rotation - 3'd1;
    end

    for (int p = 0; p < 2; p++) begin
      logic [4:0] phi_start;

      phi_start = p == 0 ? phi_first : phi_rotated;
      if (rst || flush) begin
        port_busy[p] <= 1'b0;
        bank_q[p] <= '0;
      end else if (seed) begin
        port_busy[p] <= port_inside[p];
        bank_q[p] <= port_inside[p] ? 8'd1 << phi_start[2:0] : 8'd0;
      end else if (granted[p]) begin
        if (row_q[p] == end_row_q[p]) begin
          port_busy[p] <= 1'b0;
          bank_q[p] <= '0;
        end else if (row_q[p] == row_last) begin
          bank_q[p] <= 8'd1 << first_phi_q[2:0];
        end else begin
          bank_q[p] <= {bank_q[p][6:0], bank_q[p][7]};
        end
      end

      // These have no reset, so the reset stays out of their load enable. A
      // port reads them only while busy, and every seed loads them again.
      if (!flush && seed) begin
        addr_q[p] <= {slot_half, port_pair[p], phi_start[4:3]};
        row_q[p] <= p == 0 ? row_first : row_first + rotation;
        tower_mask[p] <= port_mask[p];
      end else if (!flush && granted[p] && row_q[p] != end_row_q[p]) begin
        if (row_q[p] == row_last) begin
          addr_q[p][1:0] <= first_phi_q[4:3];
          row_q[p] <= first_row_q;
        end else begin
          addr_q[p][1:0] <= addr_q[p][1:0] + {1'b0, bank_q[p][7]};
          row_q[p] <= row_q[p] + 3'd1;
        end
      end
    end
  end
`else
  always_ff @(posedge clk) begin
    if (seed) begin
      row_last <= phi_top > 6'd31 ? 3'd6 - phi_excess : 3'd6;
    end

    for (int p = 0; p < 2; p++) begin
      if (rst || flush) begin
        port_busy[p] <= 1'b0;
        bank_q[p] <= '0;
      end else if (seed) begin
        port_busy[p] <= port_inside[p];
        bank_q[p] <= port_inside[p] ? 8'd1 << phi_first[2:0] : 8'd0;
      end else if (granted[p]) begin
        if (row_q[p] == row_last) begin
          port_busy[p] <= 1'b0;
          bank_q[p] <= '0;
        end else begin
          bank_q[p] <= {bank_q[p][6:0], bank_q[p][7]};
        end
      end

      // These have no reset, so the reset stays out of their load enable. A
      // port reads them only while busy, and every seed loads them again.
      if (!flush && seed) begin
        addr_q[p] <= {slot_half, port_pair[p][3:1], phi_first[4:3]};
        row_q[p] <= row_first;
        tower_mask[p] <= port_mask[p];
      end else if (!flush && granted[p] && row_q[p] != row_last) begin
        addr_q[p][1:0] <= addr_q[p][1:0] + {1'b0, bank_q[p][7]};
        row_q[p] <= row_q[p] + 3'd1;
      end
    end
  end
`endif

  // Gated requests
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      req_bank[p] = bank_q[p] & {8{req_en}};
      req_addr[p] = addr_q[p];
    end
  end

  // Engine state
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      eng_ready <= 1'b1;
      seed <= 1'b0;
    end else begin
      seed <= eng_start;
      if (eng_start) begin
        eng_ready <= 1'b0;
      end else if (all_done) begin
        eng_ready <= 1'b1;
      end
    end
  end

  // Core rows
  logic [1:0] row_core;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      row_core[p] = ({1'b0, row_q[p]} + 4'd1 >= {1'b0, row_offset}) && ({1'b0, row_q[p]} <= {1'b0, row_offset} + 4'd1);
    end
  end

  // Returning word tags
  logic [2:0][1:0]      tag_valid;
  logic [2:0][1:0][1:0] tag_mask;
  logic [2:0][1:0]      tag_core;
  logic [2:0]           tag_last;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      tag_mask[0][p] <= tower_mask[p];
      tag_core[0][p] <= row_core[p];
    end
    tag_mask[2:1] <= tag_mask[1:0];
    tag_core[2:1] <= tag_core[1:0];

    if (rst || flush) begin
      tag_valid <= '0;
      tag_last <= '0;
    end else begin
      tag_valid[0] <= port_busy & granted;
      tag_last[0] <= all_done;
      tag_valid[2:1] <= tag_valid[1:0];
      tag_last[2:1] <= tag_last[1:0];
    end
  end

  // Towers of the returning words
  logic [3:0][11:0] window_tower;
  logic [3:0][11:0] core_tower;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      window_tower[2*p] = tag_valid[2][p] && tag_mask[2][p][0] ? rd_data[p][11:0] : 12'd0;
      window_tower[2*p+1] = tag_valid[2][p] && tag_mask[2][p][1] ? rd_data[p][43:32] : 12'd0;
      core_tower[2*p] = tag_core[2][p] ? window_tower[2*p] : 12'd0;
      core_tower[2*p+1] = tag_core[2][p] ? window_tower[2*p+1] : 12'd0;
    end
  end

  // Window accumulation
  // The sums clear in the handoff cycle. No word can arrive then, because the
  // next track's first word comes at least three cycles after this one's last.
  always_ff @(posedge clk) begin
    if (rst || flush || sum_valid) begin
      sum_energy <= '0;
      sum_core <= '0;
    end else begin
      sum_energy <= sum_energy
                  + {5'b0, window_tower[0]}
                  + {5'b0, window_tower[1]}
                  + {5'b0, window_tower[2]}
                  + {5'b0, window_tower[3]};
      sum_core <= sum_core
                + {4'b0, core_tower[0]}
                + {4'b0, core_tower[1]}
                + {4'b0, core_tower[2]}
                + {4'b0, core_tower[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (all_done) begin
      sum_track <= track;
    end

    if (rst || flush) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tag_last[2];
    end
  end

  // Contention-free timing
  // Age and the no-loss flag exist only for the latency check at the test
  // output and have no effect on the results.
  logic       track_uncontended;
  logic [7:0] track_age;

  always_ff @(posedge clk) begin
    if (eng_start) begin
      track_uncontended <= 1'b1;
      track_age <= 8'd1;
    end else begin
      track_age <= track_age + 8'd1;
      if (|lost) begin
        track_uncontended <= 1'b0;
      end
    end

    if (all_done) begin
      sum_uncontended <= track_uncontended;
      sum_age <= track_age + 8'd1;
    end else begin
      sum_age <= sum_age + 8'd1;
    end
  end

  // Handshake and read checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      take_when_ready: assert (!eng_start || (eng_ready && req_en));
      grant_only_requested: assert ((grant_bank[0] & ~req_bank[0]) == 8'd0 && (grant_bank[1] & ~req_bank[1]) == 8'd0);
      word_on_time: assert (rd_valid == tag_valid[2]);
      no_word_at_handoff: assert (!sum_valid || tag_valid[2] == 2'b00);
    end
  end

endmodule
