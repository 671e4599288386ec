// Electron and photon finder of one detector region
module eg_finder
  import eg_pkg::*;
#(
  parameter int N_ENGINES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   tower_valid,
  input  logic [3:0]   tower_last,
  input  logic [255:0] tower_data,

  input  logic         track_valid,
  input  logic         track_last,
  input  logic [63:0]  track_data,

  output logic         cand_valid,
  output logic         cand_last,
  output logic [63:0]  cand_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic rst;
  logic prst;
  logic rst_any;
  logic prst_any;
  logic either_n;

  assign either_n = rst_n & presetn;

  reset_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_prst_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  reset_sync_clocked u_rst_any_sync (
    .clk       (clk),
    .arst_n    (either_n),
    .test_mode (test_mode),
    .rst       (rst_any)
  );

  reset_sync_clocked u_prst_any_sync (
    .clk       (pclk),
    .arst_n    (either_n),
    .test_mode (test_mode),
    .rst       (prst_any)
  );

  // Scan chains are stitched after synthesis
  logic [7:0] unused_scan;

  assign unused_scan = scan_in;
  assign scan_out    = 8'd0;

  // Frame grid and slot
  logic [3:0] tower_word_valid;
  logic [3:0] tower_armed;
  logic       tower_error;
  logic       track_armed;
  logic       track_error;
  logic [5:0] slot_tracks;
  logic       frame_start;
  logic       frame_end;
  logic       in_frame;
  logic       frame_half;
  logic       disarm;
  logic       prefetch;
  logic       prefetch_half;
  logic       prefetch_null;
  logic       slot_start;
  logic       slot_half;
  logic       req_en;
  logic       flush;
  logic       walk_start;
  logic       walk_half;
  cfg_t       cfg;
  cfg_t       cfg_shadow;
  logic       cfg_arrived;

  logic [15:0] frame_errors;
  logic [15:0] overruns;
  logic [7:0]  slot_cycles_max;
  logic [7:0]  slot_cycles_last;
  logic [15:0] events;
  logic        grid_running;
  logic        cfg_received;

  logic [N_ENGINES-1:0] res_valid;
  result_t [N_ENGINES-1:0] res;

  slot_control #(
    .N_ENGINES (N_ENGINES)
  ) u_slot_control (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .tower_valid      (tower_word_valid),
    .tower_armed      (tower_armed),
    .tower_error      (tower_error),
    .track_armed      (track_armed),
    .track_error      (track_error),
    .track_count      (slot_tracks),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .in_frame         (in_frame),
    .frame_half       (frame_half),
    .disarm           (disarm),
    .prefetch         (prefetch),
    .prefetch_half    (prefetch_half),
    .prefetch_null    (prefetch_null),
    .slot_start       (slot_start),
    .slot_half        (slot_half),
    .req_en           (req_en),
    .flush            (flush),
    .cfg              (cfg),
    .res_valid        (res_valid),
    .walk_start       (walk_start),
    .walk_half        (walk_half),
    .cfg_shadow       (cfg_shadow),
    .cfg_arrived      (cfg_arrived),
    .frame_errors     (frame_errors),
    .overruns         (overruns),
    .slot_cycles_max  (slot_cycles_max),
    .slot_cycles_last (slot_cycles_last),
    .events           (events),
    .grid_running     (grid_running),
    .cfg_received     (cfg_received)
  );

  // Tower input and banks
`ifdef EG_TOWER_BANKS
  if (TOWER_BANKS != 8) begin : g_bank_count
    $error("EG_TOWER_BANKS is 8 when it is set, and sixteen banks leave it unset");
  end
  if (FAST_GRADE) begin : g_bank_grade
    $error("the eight-bank derivative has 27 cycles a crossing");
  end

`endif
  logic [TOWER_BANKS-1:0]                     bank_wen;
  logic [TOWER_BANKS-1:0][BANK_ADDR_BITS-1:0] bank_waddr;
  logic [TOWER_BANKS-1:0][63:0]               bank_wdata;
  logic [TOWER_BANKS-1:0]                     bank_ren;
  logic [TOWER_BANKS-1:0][BANK_ADDR_BITS-1:0] bank_raddr;
  logic [TOWER_BANKS-1:0][63:0]               bank_rdata;

  tower_loader u_tower_loader (
    .clk         (clk),
    .rst         (rst),
    .test_en     (scan_en),
    .tower_valid (tower_valid),
    .tower_last  (tower_last),
    .tower_data  (tower_data),
    .frame_start (frame_start),
    .frame_end   (frame_end),
    .in_frame    (in_frame),
    .frame_half  (frame_half),
    .disarm      (disarm),
    .word_valid  (tower_word_valid),
    .armed       (tower_armed),
    .frame_error (tower_error),
    .bank_wen    (bank_wen),
    .bank_waddr  (bank_waddr),
    .bank_wdata  (bank_wdata)
  );

  tower_bank u_bank_0 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[0]),
    .waddr   (bank_waddr[0]),
    .wdata   (bank_wdata[0]),
    .ren     (bank_ren[0]),
    .raddr   (bank_raddr[0]),
    .rdata_q (bank_rdata[0])
  );

  tower_bank u_bank_1 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[1]),
    .waddr   (bank_waddr[1]),
    .wdata   (bank_wdata[1]),
    .ren     (bank_ren[1]),
    .raddr   (bank_raddr[1]),
    .rdata_q (bank_rdata[1])
  );

  tower_bank u_bank_2 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[2]),
    .waddr   (bank_waddr[2]),
    .wdata   (bank_wdata[2]),
    .ren     (bank_ren[2]),
    .raddr   (bank_raddr[2]),
    .rdata_q (bank_rdata[2])
  );

  tower_bank u_bank_3 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[3]),
    .waddr   (bank_waddr[3]),
    .wdata   (bank_wdata[3]),
    .ren     (bank_ren[3]),
    .raddr   (bank_raddr[3]),
    .rdata_q (bank_rdata[3])
  );

  tower_bank u_bank_4 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[4]),
    .waddr   (bank_waddr[4]),
    .wdata   (bank_wdata[4]),
    .ren     (bank_ren[4]),
    .raddr   (bank_raddr[4]),
    .rdata_q (bank_rdata[4])
  );

  tower_bank u_bank_5 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[5]),
    .waddr   (bank_waddr[5]),
    .wdata   (bank_wdata[5]),
    .ren     (bank_ren[5]),
    .raddr   (bank_raddr[5]),
    .rdata_q (bank_rdata[5])
  );

  tower_bank u_bank_6 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[6]),
    .waddr   (bank_waddr[6]),
    .wdata   (bank_wdata[6]),
    .ren     (bank_ren[6]),
    .raddr   (bank_raddr[6]),
    .rdata_q (bank_rdata[6])
  );

  tower_bank u_bank_7 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[7]),
    .waddr   (bank_waddr[7]),
    .wdata   (bank_wdata[7]),
    .ren     (bank_ren[7]),
    .raddr   (bank_raddr[7]),
    .rdata_q (bank_rdata[7])
  );

`ifndef EG_TOWER_BANKS
  tower_bank u_bank_8 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[8]),
    .waddr   (bank_waddr[8]),
    .wdata   (bank_wdata[8]),
    .ren     (bank_ren[8]),
    .raddr   (bank_raddr[8]),
    .rdata_q (bank_rdata[8])
  );

  tower_bank u_bank_9 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[9]),
    .waddr   (bank_waddr[9]),
    .wdata   (bank_wdata[9]),
    .ren     (bank_ren[9]),
    .raddr   (bank_raddr[9]),
    .rdata_q (bank_rdata[9])
  );

  tower_bank u_bank_10 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[10]),
    .waddr   (bank_waddr[10]),
    .wdata   (bank_wdata[10]),
    .ren     (bank_ren[10]),
    .raddr   (bank_raddr[10]),
    .rdata_q (bank_rdata[10])
  );

  tower_bank u_bank_11 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[11]),
    .waddr   (bank_waddr[11]),
    .wdata   (bank_wdata[11]),
    .ren     (bank_ren[11]),
    .raddr   (bank_raddr[11]),
    .rdata_q (bank_rdata[11])
  );

  tower_bank u_bank_12 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[12]),
    .waddr   (bank_waddr[12]),
    .wdata   (bank_wdata[12]),
    .ren     (bank_ren[12]),
    .raddr   (bank_raddr[12]),
    .rdata_q (bank_rdata[12])
  );

  tower_bank u_bank_13 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[13]),
    .waddr   (bank_waddr[13]),
    .wdata   (bank_wdata[13]),
    .ren     (bank_ren[13]),
    .raddr   (bank_raddr[13]),
    .rdata_q (bank_rdata[13])
  );

  tower_bank u_bank_14 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[14]),
    .waddr   (bank_waddr[14]),
    .wdata   (bank_wdata[14]),
    .ren     (bank_ren[14]),
    .raddr   (bank_raddr[14]),
    .rdata_q (bank_rdata[14])
  );

  tower_bank u_bank_15 (
    .clk     (clk),
    .test_en (scan_en),
    .wen     (bank_wen[15]),
    .waddr   (bank_waddr[15]),
    .wdata   (bank_wdata[15]),
    .ren     (bank_ren[15]),
    .raddr   (bank_raddr[15]),
    .rdata_q (bank_rdata[15])
  );
`endif

  // No bank write may reach the half that the open slot still reads
  for (genvar b = 0; b < TOWER_BANKS; b++) begin : g_write_check
    write_outside_slot_half: assert property (@(posedge clk) disable iff (rst)
      !(bank_wen[b] && req_en && bank_waddr[b][BANK_ADDR_BITS-1] == slot_half));
  end

  // Track store
  logic [N_ENGINES-1:0] eng_ready;
  logic [N_ENGINES-1:0] eng_start;
  track_t               eng_track;

  track_store #(
    .N_ENGINES (N_ENGINES)
  ) u_track_store (
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .track_valid   (track_valid),
    .track_last    (track_last),
    .track_data    (track_data),
    .frame_start   (frame_start),
    .frame_end     (frame_end),
    .in_frame      (in_frame),
    .frame_half    (frame_half),
    .disarm        (disarm),
    .armed         (track_armed),
    .frame_error   (track_error),
    .prefetch      (prefetch),
    .prefetch_half (prefetch_half),
    .prefetch_null (prefetch_null),
    .take_en       (req_en),
    .slot_tracks   (slot_tracks),
    .eng_ready     (eng_ready),
    .eng_start     (eng_start),
    .eng_track     (eng_track)
  );

  // Arbiters
  localparam int REQUESTERS = BANK_REQUESTERS * N_ENGINES;

  logic [N_ENGINES-1:0][1:0][7:0]  req_bank;
  logic [N_ENGINES-1:0][1:0][BANK_ADDR_BITS-1:0] req_addr;
  logic [N_ENGINES-1:0][1:0][7:0]  grant_bank;
  logic [TOWER_BANKS-1:0][REQUESTERS-1:0] bank_grant;
  logic [N_ENGINES-1:0][1:0]       port_valid;
  logic [N_ENGINES-1:0][1:0][63:0] port_data;

`ifdef EG_TOWER_BANKS
  // Port p of engine e is requester 2e + p of every bank.
  for (genvar b = 0; b < 8; b++) begin : g_arbiter
    logic [REQUESTERS-1:0]                     req;
    logic [REQUESTERS-1:0][BANK_ADDR_BITS-1:0] addr;

    for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine_ports
      for (genvar p = 0; p < 2; p++) begin : g_port
        assign req[2*e+p] = req_bank[e][p][b];
        assign addr[2*e+p] = req_addr[e][p];
        assign grant_bank[e][p][b] = bank_grant[b][2*e+p];
      end
    end

    bank_arbiter #(
      .N_ENGINES (REQUESTERS),
      .ADDR_BITS (BANK_ADDR_BITS)
    ) u_arbiter (
      .clk      (clk),
      .rst      (rst),
      .req      (req),
      .req_addr (addr),
      .grant    (bank_grant[b]),
      .ren      (bank_ren[b]),
      .raddr    (bank_raddr[b])
    );
  end
`else
  for (genvar b = 0; b < 16; b++) begin : g_arbiter
    logic [N_ENGINES-1:0]      req;
    logic [N_ENGINES-1:0][5:0] addr;

    for (genvar e = 0; e < N_ENGINES; e++) begin : g_port
      assign req[e] = req_bank[e][b / 8][b % 8];
      assign addr[e] = req_addr[e][b / 8];
      assign grant_bank[e][b / 8][b % 8] = bank_grant[b][e];
    end

    bank_arbiter #(
      .N_ENGINES (N_ENGINES)
    ) u_arbiter (
      .clk      (clk),
      .rst      (rst),
      .req      (req),
      .req_addr (addr),
      .grant    (bank_grant[b]),
      .ren      (bank_ren[b]),
      .raddr    (bank_raddr[b])
    );
  end
`endif

  read_crossbar #(
    .N_ENGINES (N_ENGINES)
  ) u_read_crossbar (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .bank_grant (bank_grant),
    .bank_rdata (bank_rdata),
    .port_valid (port_valid),
    .port_data  (port_data)
  );

  // Engines and tests
  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    logic        sum_valid;
    logic [16:0] sum_energy;
    logic [15:0] sum_core;
    track_t      sum_track;
    logic        sum_uncontended;
    logic [7:0]  sum_age;

    gather_engine u_gather (
      .clk             (clk),
      .rst             (rst),
      .flush           (flush),
      .req_en          (req_en),
      .slot_half       (slot_half),
      .eng_ready       (eng_ready[e]),
      .eng_start       (eng_start[e]),
      .eng_track       (eng_track),
      .req_bank        (req_bank[e]),
      .req_addr        (req_addr[e]),
      .grant_bank      (grant_bank[e]),
      .rd_valid        (port_valid[e]),
      .rd_data         (port_data[e]),
      .sum_valid       (sum_valid),
      .sum_energy      (sum_energy),
      .sum_core        (sum_core),
      .sum_track       (sum_track),
      .sum_uncontended (sum_uncontended),
      .sum_age         (sum_age)
    );

    cluster_test u_test (
      .clk            (clk),
      .rst            (rst),
      .flush          (flush),
      .cfg            (cfg),
      .in_valid       (sum_valid),
      .in_energy      (sum_energy),
      .in_core        (sum_core),
      .in_track       (sum_track),
      .in_uncontended (sum_uncontended),
      .in_age         (sum_age),
      .res_valid      (res_valid[e]),
      .res            (res[e])
    );
  end

  // Duplicates, candidates and output
  logic        store_valid;
  logic        store_half;
  logic [4:0]  store_index;
  logic [15:0] store_et;
  logic        store_charge;
  logic [13:0] store_pt;
  logic        read_half;
  logic [4:0]  read_index;
  logic        read_keep;
  logic [4:0]  read_eta;
  logic [4:0]  read_phi;
  logic [11:0] read_closeness;
  logic [15:0] read_et;
  logic        read_charge;
  logic [13:0] read_pt;

  dup_table #(
    .N_ENGINES (N_ENGINES)
  ) u_dup_table (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res            (res),
    .slot_start     (slot_start),
    .slot_half      (slot_half),
    .flush          (flush),
    .store_valid    (store_valid),
    .store_half     (store_half),
    .store_index    (store_index),
    .store_et       (store_et),
    .store_charge   (store_charge),
    .store_pt       (store_pt),
    .read_half      (read_half),
    .read_index     (read_index),
    .read_keep      (read_keep),
    .read_eta       (read_eta),
    .read_phi       (read_phi),
    .read_closeness (read_closeness)
  );

  cand_store u_cand_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .store_valid  (store_valid),
    .store_half   (store_half),
    .store_index  (store_index),
    .store_et     (store_et),
    .store_charge (store_charge),
    .store_pt     (store_pt),
    .read_half    (read_half),
    .read_index   (read_index),
    .read_et      (read_et),
    .read_charge  (read_charge),
    .read_pt      (read_pt)
  );

  cand_sorter u_cand_sorter (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .walk_start     (walk_start),
    .walk_half      (walk_half),
    .read_half      (read_half),
    .read_index     (read_index),
    .read_keep      (read_keep),
    .read_eta       (read_eta),
    .read_phi       (read_phi),
    .read_closeness (read_closeness),
    .read_et        (read_et),
    .read_charge    (read_charge),
    .read_pt        (read_pt),
    .cand_valid     (cand_valid),
    .cand_last      (cand_last),
    .cand_data      (cand_data)
  );

  // APB registers and crossings
  cfg_t        cfg_regs;
  logic        cfg_write;
  logic        cfg_pending;
  logic [15:0] status_frame_errors;
  logic [15:0] status_overruns;
  logic [7:0]  status_slot_cycles_max;
  logic [7:0]  status_slot_cycles_last;
  logic [15:0] status_events;
  logic        status_grid_running;
  logic        status_cfg_received;

  apb_regs u_apb_regs (
    .pclk                    (pclk),
    .prst                    (prst),
    .psel                    (psel),
    .penable                 (penable),
    .pwrite                  (pwrite),
    .paddr                   (paddr),
    .pwdata                  (pwdata),
    .prdata                  (prdata),
    .pready                  (pready),
    .pslverr                 (pslverr),
    .cfg_regs                (cfg_regs),
    .cfg_write               (cfg_write),
    .cfg_pending             (cfg_pending),
    .status_frame_errors     (status_frame_errors),
    .status_overruns         (status_overruns),
    .status_slot_cycles_max  (status_slot_cycles_max),
    .status_slot_cycles_last (status_slot_cycles_last),
    .status_events           (status_events),
    .status_grid_running     (status_grid_running),
    .status_cfg_received     (status_cfg_received)
  );

  cfg_sync u_cfg_sync (
    .pclk        (pclk),
    .prst_any    (prst_any),
    .cfg_regs    (cfg_regs),
    .cfg_write   (cfg_write),
    .cfg_pending (cfg_pending),
    .clk         (clk),
    .rst_any     (rst_any),
    .scan_en     (scan_en),
    .cfg_shadow  (cfg_shadow),
    .cfg_arrived (cfg_arrived)
  );

  status_sync u_status_sync (
    .clk                     (clk),
    .rst_any                 (rst_any),
    .scan_en                 (scan_en),
    .frame_errors            (frame_errors),
    .overruns                (overruns),
    .slot_cycles_max         (slot_cycles_max),
    .slot_cycles_last        (slot_cycles_last),
    .events                  (events),
    .grid_running            (grid_running),
    .cfg_received            (cfg_received),
    .pclk                    (pclk),
    .prst                    (prst),
    .prst_any                (prst_any),
    .status_frame_errors     (status_frame_errors),
    .status_overruns         (status_overruns),
    .status_slot_cycles_max  (status_slot_cycles_max),
    .status_slot_cycles_last (status_slot_cycles_last),
    .status_events           (status_events),
    .status_grid_running     (status_grid_running),
    .status_cfg_received     (status_cfg_received)
  );

endmodule
