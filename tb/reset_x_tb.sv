// Four-state check that no output or gated clock of eg_finder is unknown once both resets
// have acted, through configuration, three events of traffic, their packets and the status reads
`timescale 1ns/1ps

module reset_x_tb;

  // Speed grade: a crossing is 25 ns, and a frame six crossings
`ifdef EG_CROSSING_CYCLES
  localparam int CROSSING_CYCLES = `EG_CROSSING_CYCLES;
`else
  localparam int CROSSING_CYCLES = 27;
`endif
  localparam int FRAME_CYCLES = 6 * CROSSING_CYCLES;
`ifdef EG_TOWER_BANKS
  localparam int TOWER_BANKS = `EG_TOWER_BANKS;
`else
  localparam int TOWER_BANKS = 16;
`endif
  localparam real CLK_PERIOD_NS = 25.0 / real'(CROSSING_CYCLES);

  // Clocks at their functional periods, pclk at an odd phase
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1379;
    forever #5.0 pclk = ~pclk;
  end

  // Design under test, every input at a known level
  logic rst_n;
  logic presetn;
  logic [3:0] tower_valid = '0;
  logic [3:0] tower_last = '0;
  logic [255:0] tower_data = '0;
  logic track_valid = 1'b0;
  logic track_last = 1'b0;
  logic [63:0] track_data = '0;
  wire cand_valid;
  wire cand_last;
  wire [63:0] cand_data;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  eg_finder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tower_valid (tower_valid),
    .tower_last  (tower_last),
    .tower_data  (tower_data),
    .track_valid (track_valid),
    .track_last  (track_last),
    .track_data  (track_data),
    .cand_valid  (cand_valid),
    .cand_last   (cand_last),
    .cand_data   (cand_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Checks at every edge once the resets have acted
  bit checking = 0;
  int errors = 0;
  int candidates = 0;
  int packets = 0;

  // In a layout's netlist scan_out is the last flop of a chain, which no
  // reset needs to set, so it is left out there.
`ifdef STITCHED
  wire [7:0] scan_checked = '0;
`else
  wire [7:0] scan_checked = scan_out;
`endif

  always @(posedge clk) begin
    if (checking && $isunknown({cand_valid, cand_last, cand_data, scan_checked})) begin
      errors++;
      $error("unknown core output at %0t: valid %b last %b data %h scan %b", $realtime, cand_valid,
             cand_last, cand_data, scan_out);
    end
    if (cand_valid === 1'b1 && cand_data !== '0) begin
      candidates++;
    end
    if (cand_valid === 1'b1 && cand_last === 1'b1) begin
      packets++;
    end
  end

  always @(posedge pclk) begin
    if (checking && $isunknown({pready, pslverr, prdata})) begin
      errors++;
      $error("unknown APB output at %0t: pready %b pslverr %b prdata %h", $realtime, pready,
             pslverr, prdata);
    end
  end

  // Registers that the resets clear, listed from a netlist by the check's script
`ifdef NETLIST
  `include "reset_x_registers.svh"
`else
  task automatic check_reset_registers();
  endtask
`endif

  // Clock gates and register-file clock pins, listed by the check's script
  `include "reset_x_clocks.svh"

  bit clock_checking = 0;
  int clock_checks = 0;
  int clock_unknown = 0;

  task automatic check_gate_enables();
    int unknown = 0;
    for (int g = 0; g < GATES; g++) begin
      if ($isunknown(gate_enable[g])) begin
        unknown++;
        if (unknown <= 20) begin
          $error("clock gate %s has an unknown enable at the end of the reset", gate_name[g]);
        end
      end
    end
    $display("gate enables: %0d of %0d unknown at the end of the reset", unknown, GATES);
    errors += unknown;
  endtask

  // An unknown enable reaches the gate output only while its clock is high, so
  // the pins are sampled just after every edge of either clock.
  task automatic check_clock_pins();
    clock_checks++;
    if (!$isunknown({gate_output, macro_clock})) begin
      return;
    end
    for (int g = 0; g < GATES; g++) begin
      if ($isunknown(gate_output[g])) begin
        clock_unknown++;
        if (clock_unknown <= 20) begin
          $error("clock gate %s output unknown at %0t", gate_name[g], $realtime);
        end
      end
    end
    for (int p = 0; p < MACRO_CLOCK_PINS; p++) begin
      if ($isunknown(macro_clock[p])) begin
        clock_unknown++;
        if (clock_unknown <= 20) begin
          $error("register-file clock %s unknown at %0t", macro_clock_name[p], $realtime);
        end
      end
    end
  endtask

  always @(clk) begin
    if (clock_checking) begin
      #0.1;
      check_clock_pins();
    end
  end

  always @(pclk) begin
    if (clock_checking) begin
      #0.1;
      check_clock_pins();
    end
  end

  // APB access, driven 1 ns after a pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    for (int waits = 0; waits < 20; waits++) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        break;
      end
    end
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // One event: a few clusters with a track on each seed, and tracks on background
  logic [11:0] energy [32][32];
  logic [63:0] tracks [$];

  function automatic logic [63:0] track_word(input int eta, input int phi, input int pt, input int charge,
                                             input int quality);
    return {32'd0, 1'b1, 2'b00, 4'(quality), 1'(charge), 5'(phi), 5'(eta), 14'(pt)};
  endfunction

  function automatic void make_event(input int clusters, input int strays);
    int eta;
    int phi;
    for (int e = 0; e < 32; e++) begin
      for (int p = 0; p < 32; p++) begin
        energy[e][p] = 12'($urandom_range(0, 3));
      end
    end
    tracks.delete();
    for (int c = 0; c < clusters; c++) begin
      eta = $urandom_range(1, 30);
      phi = $urandom_range(4, 27);
      energy[eta][phi] += 12'($urandom_range(80, 200));
      for (int de = -1; de <= 1; de++) begin
        for (int dp = -1; dp <= 1; dp++) begin
          if (de != 0 || dp != 0) begin
            energy[eta + de][phi + dp] += 12'($urandom_range(10, 30));
          end
        end
      end
      tracks.push_back(track_word(eta, phi, $urandom_range(150, 300), $urandom_range(0, 1), $urandom_range(1, 15)));
    end
    for (int s = 0; s < strays; s++) begin
      tracks.push_back(track_word($urandom_range(0, 31), $urandom_range(0, 31), $urandom_range(0, 4000),
                                  $urandom_range(0, 1), $urandom_range(0, 15)));
    end
    tracks.shuffle();
  endfunction

  // Word k of tower stream s holds eta pair k[3:0] at phi {k[6:5], s, k[4]}
  function automatic logic [63:0] tower_word(input int stream, input int word);
    int pair;
    int phi;
    logic [31:0] low;
    logic [31:0] high;
    pair = word % 16;
    phi = 8 * (word / 32) + 2 * stream + (word / 16) % 2;
    low = {20'($urandom), energy[2 * pair][phi]};
    high = {20'($urandom), energy[2 * pair + 1][phi]};
    return {high, low};
  endfunction

  // One frame from the cycle after the next clk edge: 128 words on every tower stream,
  // the tracks from cycle 0, and a null track word for an empty event
  task automatic send_frame();
    int count;
    count = tracks.size();
    for (int cycle = 0; cycle < FRAME_CYCLES; cycle++) begin
      @(posedge clk);
      #0.2;
      tower_valid = cycle < 128 ? 4'hf : 4'h0;
      tower_last = cycle == 127 ? 4'hf : 4'h0;
      for (int s = 0; s < 4; s++) begin
        tower_data[64 * s +: 64] = cycle < 128 ? tower_word(s, cycle) : 64'd0;
      end
      track_valid = cycle < count || (count == 0 && cycle == 0);
      track_last = count == 0 ? cycle == 0 : cycle == count - 1;
      track_data = cycle < count ? tracks[cycle] : 64'd0;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;

    // The tower banks and the track store, two clock pins each
    if (MACRO_CLOCK_PINS != 2 * (TOWER_BANKS + 1)) begin
      errors++;
      $error("%0d register-file clock pins listed, the block has %0d", MACRO_CLOCK_PINS, 2 * (TOWER_BANKS + 1));
    end

    // Outputs from the second clk edge on, registers, gate enables and gated clocks
    // from the end of the least reset length of both resets (4 pclk and 8 clk cycles)
    repeat (2) @(posedge clk);
    checking = 1;
    repeat (4) @(posedge pclk);
    #0.2;
    check_reset_registers();
    check_gate_enables();
    clock_checking = 1;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Configuration after the release, with the transfer given time to arrive
    repeat (10) @(posedge pclk);
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h010, 32'd48);
    apb_access(1'b1, 12'h020, 32'd2);
    apb_access(1'b0, 12'h010, 32'd0);
    apb_access(1'b0, 12'h004, 32'd0);
    repeat (40) @(posedge pclk);
    apb_access(1'b0, 12'h050, 32'd0);

    // Arm every input, then three events back to back and an empty frame
    @(posedge clk);
    #0.2;
    tower_valid = 4'hf;
    tower_last = 4'hf;
    track_valid = 1'b1;
    track_last = 1'b1;
    @(posedge clk);
    #0.2;
    tower_valid = 4'h0;
    tower_last = 4'h0;
    track_valid = 1'b0;
    track_last = 1'b0;
    repeat (8) @(posedge clk);
    make_event(6, 6);
    send_frame();
    make_event(8, 12);
    send_frame();
    make_event(0, 0);
    send_frame();
    repeat (600) @(posedge clk);

    // Status copies
    for (int address = 'h040; address <= 'h050; address += 4) begin
      apb_access(1'b0, 12'(address), 32'd0);
    end
    repeat (20) @(posedge pclk);

    $display("clock pins: %0d unknown in %0d checks of %0d gate outputs and %0d register-file clocks",
             clock_unknown, clock_checks, GATES, MACRO_CLOCK_PINS);
    errors += clock_unknown;
    if (packets == 0 || candidates == 0) begin
      errors++;
      $error("%0d packets and %0d candidates left the core, so the traffic reached no output", packets,
             candidates);
    end
    if (errors == 0) begin
      $display("RESET X PASS: %0d packets, %0d candidates", packets, candidates);
    end else begin
      $error("RESET X FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
