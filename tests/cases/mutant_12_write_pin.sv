// Mutant 12 of the 1.1 sign-off draw: wen_in of bank 4's macro stuck at 1
`timescale 1ns/1ps

module mutant_12_write_pin;

  // The copy of sram_1r1w_64x64 drives wen_in from its own net macro_wen.
  // Forcing wen or the gate's en instead would also move the write gate's
  // enable, through the port connections, which the mutant leaves alone.
  initial begin
    force eg_finder_tb.dut.u_bank_4.u_sram.macro_wen = 1'b1;
  end

  // Activity of the mutant
  longint cycles = 0;
  longint changed = 0;

  always @(posedge eg_finder_tb.dut.clk) begin
    cycles++;
    if (eg_finder_tb.dut.u_bank_4.u_sram.u_macro.wen_in !== 1'b1) begin
      $fatal(1, "mutant 12: wen_in of u_bank_4 is %b", eg_finder_tb.dut.u_bank_4.u_sram.u_macro.wen_in);
    end
    if (eg_finder_tb.dut.u_bank_4.u_sram.wen === 1'b0) begin
      changed++;
    end
  end

  final begin
    $display("MUTANT 12 wen_in of u_bank_4 at 1 while wen is low in %0d of %0d cycles", changed, cycles);
  end

endmodule

bind eg_finder_tb mutant_12_write_pin mutant_12_write_pin ();
