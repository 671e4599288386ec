// Four-state check that no output of eg_finder is unknown once both resets have acted
`timescale 1ns/1ps

module reset_x_tb;

  // Clocks at their functional periods, pclk at an odd phase
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.463 clk = ~clk;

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

  always @(posedge clk) begin
    if (checking && $isunknown({cand_valid, cand_last, cand_data, scan_out})) begin
      errors++;
      $error("unknown core output at %0t: valid %b last %b data %h scan %b", $realtime, cand_valid,
             cand_last, cand_data, scan_out);
    end
  end

  always @(posedge pclk) begin
    if (checking && $isunknown({pready, pslverr, prdata})) begin
      errors++;
      $error("unknown APB output at %0t: pready %b pslverr %b prdata %h", $realtime, pready,
             pslverr, prdata);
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

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;

    // Both resets held past their least length
    repeat (4) @(posedge pclk);
    repeat (2) @(posedge clk);
    checking = 1;
    repeat (60) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Idle traffic and a few accesses after the release
    repeat (10) @(posedge pclk);
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h010, 32'd100);
    apb_access(1'b0, 12'h010, 32'd0);
    apb_access(1'b0, 12'h04C, 32'd0);
    apb_access(1'b0, 12'h008, 32'd0);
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
    repeat (400) @(posedge clk);

    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL with %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
