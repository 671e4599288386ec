// Scan shift through every chain of the eg_finder netlist
`timescale 1ns / 1ps

module scan_flush;

  localparam int CHAINS = 8;
  localparam int PATTERN = 96;
  localparam realtime PERIOD = 10ns;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic       chain_in [CHAINS];
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  wire        cand_valid;
  wire        cand_last;
  wire [63:0] cand_data;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_scan_in
    assign scan_in[chain] = chain_in[chain];
  end

  // Shift mode, resets held inactive and every functional input low
  eg_finder dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .tower_valid (4'd0),
    .tower_last  (4'd0),
    .tower_data  (256'd0),
    .track_valid (1'b0),
    .track_last  (1'b0),
    .track_data  (64'd0),
    .cand_valid  (cand_valid),
    .cand_last   (cand_last),
    .cand_data   (cand_data),
    .pclk        (pclk),
    .presetn     (1'b1),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       (12'd0),
    .pwdata      (32'd0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks at the shift period, pclk a quarter period behind clk
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // Pattern: 32 alternating bits, a walking one in 32 zeros, a walking zero in 32 ones
  function automatic logic pattern(int index);
    if (index < 0 || index >= PATTERN) begin
      return 1'b0;
    end
    if (index < 32) begin
      return index[0];
    end
    if (index < 64) begin
      return index == 45;
    end
    return index != 83;
  endfunction

  int  lengths [CHAINS];
  int  inverted [CHAINS];
  bit  on_pclk [CHAINS];
  int  errors [CHAINS];
  bit  done [CHAINS];

  initial begin
    string clock_name;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_in[chain] = pattern(0);
      if (!$value$plusargs($sformatf("chain%0d_flops=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain])
          || !$value$plusargs($sformatf("chain%0d_clock=%%s", chain), clock_name)) begin
        $fatal(1, "scan flush: chain %0d has no length, polarity or clock", chain);
      end
      if (clock_name != "clk" && clock_name != "pclk") begin
        $fatal(1, "scan flush: chain %0d is on the unknown clock %s", chain, clock_name);
      end
      on_pclk[chain] = clock_name == "pclk";
    end
  end

  // After n rising edges a chain of L flops shows pattern bit n - L at its
  // output, inverted once for each flop and inverter on the way.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = on_pclk[chain] ? pclk : clk;
    int  edges = 0;

    always @(negedge chain_clock) begin
      logic expected;
      edges = edges + 1;
      if (edges >= lengths[chain] && edges < lengths[chain] + PATTERN) begin
        expected = pattern(edges - lengths[chain]) ^ inverted[chain][0];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 5) begin
            $display("scan flush: chain %0d after %0d edges shows %b, expected %b",
                     chain, edges, scan_out[chain], expected);
          end
          errors[chain] = errors[chain] + 1;
        end
      end
      if (edges == lengths[chain] + PATTERN) begin
        done[chain] = 1'b1;
      end
      chain_in[chain] = pattern(edges);
    end
  end

  initial begin
    int longest;
    int failed;
    longest = 0;
    failed = 0;
    #1;
    foreach (lengths[chain]) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    fork
      wait (done.and());
      #((longest + PATTERN + 4) * PERIOD);
    join_any
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan flush: chain %0d on %s, %0d flops, %0d bits checked, %0d wrong%s",
               chain, on_pclk[chain] ? "pclk" : "clk", lengths[chain], PATTERN, errors[chain],
               done[chain] ? "" : ", not finished");
      if (errors[chain] != 0 || !done[chain]) begin
        failed = failed + 1;
      end
    end
    if (failed != 0) begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
