// Reset drops of eg_finder against the enables that must move only at edges of their own clock
`timescale 1ps/1ps

module crossing_reset_tb;

`ifdef EG_CROSSING_CYCLES
  localparam int CROSSING_CYCLES = `EG_CROSSING_CYCLES;
`else
  localparam int CROSSING_CYCLES = 27;
`endif

  // Clocks in whole picoseconds, a crossing being 25 ns. The core clock is
  // rounded up to an even period (926 ps and 834 ps).
  localparam longint CLK_HALF = (25000 / CROSSING_CYCLES + 1) / 2;
  localparam longint CLK_PERIOD = 2 * CLK_HALF;
  localparam longint CLK_FIRST = CLK_HALF;
  localparam longint PCLK_PERIOD = 10000;
  localparam longint PCLK_FIRST = 3137;

  // Least reset length, 4 pclk and 8 clk cycles, held here for 5 pclk
  localparam longint RESET_HOLD = 5 * PCLK_PERIOD;

  // Registers
  localparam logic [11:0] ADDR_CFG_STATE = 12'h004;
  localparam logic [11:0] ADDR_ET_MIN = 12'h010;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h040;
  localparam logic [11:0] ADDR_OVERRUNS = 12'h044;
  localparam logic [11:0] ADDR_SLOT_CYCLES = 12'h048;
  localparam logic [11:0] ADDR_EVENTS = 12'h04C;
  localparam logic [11:0] ADDR_CORE_STATE = 12'h050;
  localparam logic [31:0] ET_MIN_RESET = 32'h0000_0028;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #(CLK_HALF);
    forever begin
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
      #(CLK_HALF);
    end
  end

  initial begin
    #(PCLK_FIRST);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // Design under test. Every input other than the two resets changes only at
  // a rising edge of its own clock, through a nonblocking assignment.
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [3:0] tower_valid = '0;
  logic [3:0] tower_last = '0;
  logic [255:0] tower_data = '0;
  logic track_valid = 1'b0;
  logic test_mode = 1'b0;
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
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Edge times and the drop in force
  longint clk_rose = -1;
  longint pclk_rose = -1;
  bit watching = 0;
  string drop_text = "no drop yet";
  int drops = 0;
  int sweep_drops [3] = '{0, 0, 0};
  int enable_faults = 0;
  int read_faults = 0;
  int other_faults = 0;

  always @(posedge clk) begin
    clk_rose = $time;
  end

  always @(posedge pclk) begin
    pclk_rose = $time;
  end

  function automatic longint next_edge(input longint at, input longint first, input longint period);
    if (at < first) begin
      return first;
    end
    return first + ((at - first) / period + 1) * period;
  endfunction

  // Enables and their clocks. In zero-delay simulation an enable that comes
  // from registers of its clock moves in the time step of that clock's rising
  // edge, so a move at any other time comes from an asynchronous reset.
  localparam int ENABLES = 13;
  localparam int CROSSING_ENABLES = 4;
  wire [ENABLES-1:0] enable;
  string enable_name [ENABLES];
  bit enable_on_pclk [ENABLES];
  int enable_moves [ENABLES];
  int enable_high_at_drop [ENABLES];

  assign enable[0] = dut.u_cfg_sync.copy;
  assign enable[1] = dut.u_cfg_sync.start;
  assign enable[2] = dut.u_status_sync.load;
  assign enable[3] = dut.u_status_sync.copy;
  assign enable[4] = dut.u_tower_loader.g_stream[0].u_input_gate.enable;
  assign enable[5] = dut.u_tower_loader.g_stream[1].u_input_gate.enable;
  assign enable[6] = dut.u_tower_loader.g_stream[2].u_input_gate.enable;
  assign enable[7] = dut.u_tower_loader.g_stream[3].u_input_gate.enable;
  assign enable[8] = dut.u_tower_loader.g_stream[0].u_write_gate.enable;
  assign enable[9] = dut.u_tower_loader.g_stream[1].u_write_gate.enable;
  assign enable[10] = dut.u_tower_loader.g_stream[2].u_write_gate.enable;
  assign enable[11] = dut.u_tower_loader.g_stream[3].u_write_gate.enable;
  assign enable[12] = dut.u_track_store.u_input_gate.enable;

  initial begin
    enable_name = '{"u_cfg_sync.copy", "u_cfg_sync.start", "u_status_sync.load", "u_status_sync.copy",
                    "u_tower_loader.g_stream[0].u_input_gate.enable",
                    "u_tower_loader.g_stream[1].u_input_gate.enable",
                    "u_tower_loader.g_stream[2].u_input_gate.enable",
                    "u_tower_loader.g_stream[3].u_input_gate.enable",
                    "u_tower_loader.g_stream[0].u_write_gate.enable",
                    "u_tower_loader.g_stream[1].u_write_gate.enable",
                    "u_tower_loader.g_stream[2].u_write_gate.enable",
                    "u_tower_loader.g_stream[3].u_write_gate.enable",
                    "u_track_store.u_input_gate.enable"};
    enable_on_pclk = '{0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    foreach (enable_moves[e]) begin
      enable_moves[e] = 0;
      enable_high_at_drop[e] = 0;
    end
  end

  for (genvar e = 0; e < ENABLES; e++) begin : g_watch
    always @(enable[e]) begin
      longint rose;
      rose = enable_on_pclk[e] ? pclk_rose : clk_rose;
      if (watching && $time != rose) begin
        enable_faults++;
        enable_moves[e]++;
        if (enable_moves[e] <= 5) begin
          $error("%s changed to %b at %0.3f ns, %0d ps after the last %s edge: %s", enable_name[e], enable[e],
                 $time / 1000.0, $time - rose, enable_on_pclk[e] ? "pclk" : "clk", drop_text);
        end
      end
    end
  end

  // One drop of rst_n, presetn or both, described for the messages above
  task automatic drop(input bit core, input bit apb, input int sweep, input string reference, input longint offset);
    longint now;
    string port;
    now = $time;
    port = core && apb ? "rst_n and presetn" : core ? "rst_n" : "presetn";
    drop_text = $sformatf("%s dropped %0.3f ns after %s, %0d ps before a clk edge and %0d ps before a pclk edge",
                          port, offset / 1000.0, reference, next_edge(now, CLK_FIRST, CLK_PERIOD) - now,
                          next_edge(now, PCLK_FIRST, PCLK_PERIOD) - now);
    for (int e = 0; e < ENABLES; e++) begin
      if (enable[e] === 1'b1) begin
        enable_high_at_drop[e]++;
      end
    end
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    drops++;
    sweep_drops[sweep]++;
  endtask

  task automatic release_resets();
    #(RESET_HOLD);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // APB access on pclk edges. The access phase ends at the edge that finds
  // pready high, which is where the task returns.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 20);
    read_data = prdata;
    if (pready !== 1'b1 || pslverr !== 1'b0) begin
      other_faults++;
      $error("APB access to 0x%03h ended with pready %b and pslverr %b after %0d cycles", address, pready,
             pslverr, waits);
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    apb_access(1'b0, address, 32'd0, read_data);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  // Wait for the configuration transfer that a write or a reset started
  task automatic wait_transfer();
    logic [31:0] state;
    for (int reads = 0; reads < 40; reads++) begin
      apb_read(ADDR_CFG_STATE, state);
      if (state == 32'd0) begin
        return;
      end
    end
    other_faults++;
    $error("configuration transfer still pending after 40 reads of CFG_STATE");
  endtask

  // Status registers
  localparam int STATUS = 5;
  localparam logic [11:0] STATUS_ADDRESS [STATUS] = '{ADDR_FRAME_ERRORS, ADDR_OVERRUNS, ADDR_SLOT_CYCLES,
                                                      ADDR_EVENTS, ADDR_CORE_STATE};
  localparam string STATUS_NAME [STATUS] = '{"FRAME_ERRORS", "OVERRUNS", "SLOT_CYCLES", "EVENTS",
                                             "CORE_STATE"};
  typedef logic [31:0] status_t [STATUS];

  task automatic read_status(output status_t values);
    for (int r = 0; r < STATUS; r++) begin
      apb_read(STATUS_ADDRESS[r], values[r]);
    end
  endtask

  // After a core reset every count reads as before it or as 0. CORE_STATE bit 1
  // returns once the register set arrives again, so only its bit 0 is compared.
  function automatic logic [31:0] status_mask(input int r);
    return STATUS_NAME[r] == "CORE_STATE" ? 32'h0000_0001 : 32'hffff_ffff;
  endfunction

  task automatic check_status_after(input status_t earlier, input string when);
    status_t after;
    logic [31:0] mask;
    read_status(after);
    for (int r = 0; r < STATUS; r++) begin
      mask = status_mask(r);
      if ((after[r] & mask) !== (earlier[r] & mask) && (after[r] & mask) !== 32'd0) begin
        read_faults++;
        $error("%s reads 0x%08h %s, neither 0x%08h from before the drop nor 0: %s", STATUS_NAME[r], after[r],
               when, earlier[r], drop_text);
      end
    end
  endtask

  // A copy is at most 250 ns old, so once the counters have stayed at 0 that
  // long every count reads 0 and CORE_STATE shows the arrived register set.
  task automatic check_status_cleared();
    status_t after;
    read_status(after);
    for (int r = 0; r < STATUS; r++) begin
      if (after[r] !== (STATUS_NAME[r] == "CORE_STATE" ? 32'd2 : 32'd0)) begin
        read_faults++;
        $error("%s reads 0x%08h long after the core reset: %s", STATUS_NAME[r], after[r], drop_text);
      end
    end
  endtask

  task automatic check_et_min_reset();
    logic [31:0] value;
    apb_read(ADDR_ET_MIN, value);
    if (value !== ET_MIN_RESET) begin
      read_faults++;
      $error("ET_MIN reads 0x%08h after the APB reset, not 0x%08h: %s", value, ET_MIN_RESET, drop_text);
    end
  endtask

  // Traffic for the counts: arm every input, then one event with one track and
  // no words in the frame after it. The empty frame is a framing error, which
  // stops the grid, so the counts stay put once its slot has closed.
  function automatic logic [63:0] tower_word(input int word);
    return {20'd0, 12'(8 + word % 5), 20'd0, 12'(8 + word % 7)};
  endfunction

  bit stop_words = 0;

  task automatic arm_inputs();
    @(posedge clk);
    tower_valid <= 4'hf;
    tower_last <= 4'hf;
    track_valid <= 1'b1;
    track_last <= 1'b1;
    @(posedge clk);
    tower_valid <= 4'h0;
    tower_last <= 4'h0;
    track_valid <= 1'b0;
    track_last <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // With gaps set, stream s skips every fifth cycle from cycle s + 1 on, so
  // that the input gates open and shut at different edges.
  task automatic send_event(input bit gaps);
    int word [4] = '{0, 0, 0, 0};
    for (int cycle = 0; word[0] < 128 || word[3] < 128; cycle++) begin
      @(posedge clk);
      if (stop_words) begin
        break;
      end
      for (int s = 0; s < 4; s++) begin
        if (word[s] < 128 && !(gaps && cycle > s && (cycle + s) % 5 == 0)) begin
          tower_valid[s] <= 1'b1;
          tower_last[s] <= word[s] == 127;
          tower_data[64 * s +: 64] <= tower_word(word[s]);
          word[s]++;
        end else begin
          tower_valid[s] <= 1'b0;
          tower_last[s] <= 1'b0;
        end
      end
      track_valid <= cycle == 0;
      track_last <= cycle == 0;
      // positive track of quality 3 at eta 10, phi 12
      track_data <= cycle == 0 ? {32'd0, 1'b1, 2'b00, 4'd3, 1'b0, 5'd12, 5'd10, 14'd200} : 64'd0;
    end
    @(posedge clk);
    tower_valid <= 4'h0;
    tower_last <= 4'h0;
    tower_data <= '0;
    track_valid <= 1'b0;
    track_last <= 1'b0;
    track_data <= '0;
  endtask

  // The empty frame's slot closes 3F + 3 cycles after the event's first word,
  // and the copies follow within 250 ns.
  task automatic make_counts();
    arm_inputs();
    send_event(0);
    repeat (4 * 6 * CROSSING_CYCLES) @(posedge clk);
    #(300000);
  endtask

  // Sweep settings, in picoseconds
  longint write_sweep_stop = 40000;
  longint write_sweep_step = 50;
  longint status_sweep_span = 180000;
  longint status_sweep_step = 200;
  int phase_drops = 8;
  longint handshake_period = 0;

  // Sweep a: presetn alone after a write of ET_MIN, while its transfer runs
  task automatic write_sweep();
    int count = 0;
    for (longint offset = 0; offset <= write_sweep_stop; offset += write_sweep_step) begin
      wait_transfer();
      apb_write(ADDR_ET_MIN, 32'h100 + count % 256);
      #(offset);
      drop(0, 1, 0, "the access phase of an ET_MIN write", offset);
      release_resets();
      check_et_min_reset();
      count++;
    end
    wait_transfer();
  endtask

  // Sweep b: rst_n alone, at offsets from a rise of the core side's request
  // that step through several status handshakes
  task automatic status_sweep();
    status_t earlier;
    for (longint offset = 0; offset <= status_sweep_span; offset += status_sweep_step) begin
      make_counts();
      read_status(earlier);
      if (earlier[0] == 32'd0 || earlier[3] == 32'd0) begin
        other_faults++;
        $error("the traffic left FRAME_ERRORS at %0d and EVENTS at %0d", earlier[0], earlier[3]);
      end
      if (offset == 0) begin
        $display("counts before a core drop: FRAME_ERRORS %0d, OVERRUNS %0d, SLOT_CYCLES 0x%04h, EVENTS %0d, CORE_STATE %0d",
                 earlier[0], earlier[1], earlier[2], earlier[3], earlier[4]);
      end
      @(posedge dut.u_status_sync.request);
      #(offset);
      drop(1, 0, 1, "a rise of the status request", offset);
      release_resets();
      check_status_after(earlier, "just after the release");
      #(400000);
      check_status_cleared();
    end
  endtask

  // Sweep c: each port, and both, dropped at most 50 ps before a rising edge
  // of each clock, with the pclk edge at one of eight distances from the clk
  // edge. An ET_MIN write ends one to three pclk cycles before the drop, and
  // every other core drop falls inside an event's words.
  localparam longint PHASES [8] = '{0, -40, 40, -20, 20, -6, 6, -30};

  task automatic phase_sweep();
    status_t earlier;
    longint clk_edge;
    longint pclk_edge;
    longint apart;
    longint lead;
    longint at;
    longint access;
    bit words;
    for (int port = 0; port < 3; port++) begin
      for (int n = 0; n < phase_drops; n++) begin
        if (port != 1) begin
          make_counts();
          read_status(earlier);
        end
        wait_transfer();

        // Next pclk edge that lies the drop's distance from a clk edge. Both
        // periods and the clocks' distance are even, so every even distance
        // comes round within a few microseconds.
        apart = PHASES[n % $size(PHASES)];
        pclk_edge = next_edge($time + 100000, PCLK_FIRST, PCLK_PERIOD);
        for (int tries = 0; (pclk_edge - apart - CLK_FIRST) % CLK_PERIOD != 0; tries++) begin
          pclk_edge += PCLK_PERIOD;
          if (tries == 2000) begin
            other_faults++;
            $error("no pclk edge found %0d ps from a clk edge", apart);
            break;
          end
        end
        clk_edge = pclk_edge - apart;
        apart = apart < 0 ? -apart : apart;
        lead = 1 + (n * 7) % (50 - apart);
        at = (clk_edge < pclk_edge ? clk_edge : pclk_edge) - lead;
        access = pclk_edge - (1 + n % 3) * PCLK_PERIOD;
        words = port != 1 && n % 2 == 1;

        // The write's access phase is the third pclk edge after the call
        stop_words = 0;
        fork
          begin
            #(access - 3 * PCLK_PERIOD + 1 - $time);
            apb_write(ADDR_ET_MIN, 32'h200 + n);
          end
          if (words) begin
            #(at - 80 * CLK_PERIOD - $time);
            arm_inputs();
            send_event(1);
          end
        join_none
        #(at - $time);
        drop(port != 1, port != 0, 2, $sformatf("an ET_MIN write, with the pclk edge %0d ps %s the clk edge", apart,
                                                pclk_edge < clk_edge ? "before" : "after"), at - access);
        $display("phase drop %0d: %s", sweep_drops[2], drop_text);
        stop_words = 1;
        release_resets();
        wait fork;
        if (words) begin
          @(posedge clk);
          tower_valid <= 4'h0;
          tower_last <= 4'h0;
          track_valid <= 1'b0;
          track_last <= 1'b0;
        end
        if (port != 0) begin
          check_et_min_reset();
        end else begin
          check_status_after(earlier, "just after the release");
        end
        if (port != 1) begin
          #(400000);
          check_status_cleared();
        end
      end
    end
    wait_transfer();
  endtask

  // Period of the status handshake, from rises of the core side's request
  task automatic measure_handshake();
    longint last;
    @(posedge dut.u_status_sync.request);
    last = $time;
    for (int n = 0; n < 4; n++) begin
      @(posedge dut.u_status_sync.request);
      if ($time - last > handshake_period) begin
        handshake_period = $time - last;
      end
      last = $time;
    end
    $display("status handshake: at most %0.3f ns, the sweep spans %0.3f ns", handshake_period / 1000.0,
             status_sweep_span / 1000.0);
  endtask

  // Test-mode bypass. With test_mode at 1 the ports act directly, so the
  // crossing resets must follow the AND of both ports at every step, and
  // leave reset at the first edge after both ports are high.
  int bypass_drops = 0;
  int bypass_faults = 0;
  bit bypass_watch = 0;

  always @(rst_n, presetn, dut.rst_any, dut.prst_any) begin
    #0;
    if (bypass_watch && (dut.rst_any !== !(rst_n && presetn) || dut.prst_any !== !(rst_n && presetn))) begin
      bypass_faults++;
      if (bypass_faults <= 5) begin
        $error("test mode: rst_any %b and prst_any %b with rst_n %b and presetn %b at %0.3f ns", dut.rst_any,
               dut.prst_any, rst_n, presetn, $time / 1000.0);
      end
    end
  end

  task automatic bypass_sweep();
    watching = 0;
    @(posedge pclk);
    test_mode = 1'b1;
    repeat (2) @(posedge pclk);
    bypass_watch = 1;
    for (int n = 0; n < 3; n++) begin
      @(posedge clk);
      #(CLK_PERIOD / 3);
      rst_n = n != 1 ? 1'b0 : rst_n;
      presetn = n != 0 ? 1'b0 : presetn;
      bypass_drops++;
      release_resets();
      repeat (4) @(posedge pclk);
    end
    bypass_watch = 0;
    $display("test mode: %0d drops, %0d bypass faults", bypass_drops, bypass_faults);
  endtask

  string sweeps = "abct";
  longint watchdog = 10_000_000_000; // 10 ms

  initial begin
    #(watchdog);
    $error("watchdog: the bench has not finished after %0.1f us", watchdog / 1.0e6);
    $finish;
  end

  initial begin
    void'($value$plusargs("sweeps=%s", sweeps));
    void'($value$plusargs("write_stop_ps=%d", write_sweep_stop));
    void'($value$plusargs("write_step_ps=%d", write_sweep_step));
    void'($value$plusargs("status_span_ps=%d", status_sweep_span));
    void'($value$plusargs("status_step_ps=%d", status_sweep_step));
    void'($value$plusargs("phase_drops=%d", phase_drops));
    void'($value$plusargs("watchdog_ps=%d", watchdog));
    $display("clk %0d ps, pclk %0d ps, %0d cycles a crossing", CLK_PERIOD, PCLK_PERIOD, CROSSING_CYCLES);

    // First reset, with every enable settled before the watch starts
    repeat (12) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    watching = 1;
    wait_transfer();
    measure_handshake();

    for (int s = 0; s < sweeps.len(); s++) begin
      case (sweeps[s])
        "a": write_sweep();
        "b": status_sweep();
        "c": phase_sweep();
        "t": bypass_sweep();
        default: begin
          other_faults++;
          $error("no sweep %s", sweeps[s]);
        end
      endcase
    end

    // Sweep a must find each configuration enable high at some drop, and
    // sweep b each status enable, or the watch above saw nothing
    for (int e = 0; e < ENABLES; e++) begin
      $display("%s: high at %0d drops, %0d moves between edges", enable_name[e], enable_high_at_drop[e],
               enable_moves[e]);
    end
    for (int e = 0; e < CROSSING_ENABLES; e++) begin
      if (enable_high_at_drop[e] == 0 && sweep_drops[e / 2] > 0) begin
        other_faults++;
        $error("no drop found %s high", enable_name[e]);
      end
    end
    $display("drops: %0d after a write, %0d in status handshakes, %0d at both clock edges", sweep_drops[0],
             sweep_drops[1], sweep_drops[2]);
    if (enable_faults == 0 && read_faults == 0 && other_faults == 0 && bypass_faults == 0 && drops > 0) begin
      $display("CROSSING RESET PASS: %0d drops", drops);
    end else begin
      $error("CROSSING RESET FAIL: %0d drops, %0d enable moves between edges, %0d read faults, %0d other faults, %0d bypass faults",
             drops, enable_faults, read_faults, other_faults, bypass_faults);
    end
    $finish;
  end

endmodule
