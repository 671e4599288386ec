// Write clock gate of bank 4 held open, wen_in of the macro as designed
`timescale 1ns/1ps

module write_gate_open;

  // The copy of sram_1r1w_64x64 drives the gate's en from its own net
  // gate_wen. Forcing wen or u_write_gate.en instead would also reach wen_in,
  // through the port connections, and bank 4 would write in every cycle.
  initial begin
    force eg_finder_tb.dut.u_bank_4.u_sram.gate_wen = 1'b1;
  end

  // Activity of the fault
  longint cycles = 0;
  longint opened = 0;

  always @(posedge eg_finder_tb.dut.clk) begin
    cycles++;
    if (eg_finder_tb.dut.u_bank_4.u_sram.u_write_gate.en !== 1'b1) begin
      $fatal(1, "write gate open: en of u_bank_4 is %b", eg_finder_tb.dut.u_bank_4.u_sram.u_write_gate.en);
    end
    if (eg_finder_tb.dut.u_bank_4.u_sram.u_macro.wen_in !== eg_finder_tb.dut.u_bank_4.u_sram.wen) begin
      $fatal(1, "write gate open: wen_in of u_bank_4 is %b, wen is %b",
             eg_finder_tb.dut.u_bank_4.u_sram.u_macro.wen_in, eg_finder_tb.dut.u_bank_4.u_sram.wen);
    end
    if (eg_finder_tb.dut.u_bank_4.u_sram.wen === 1'b0) begin
      opened++;
    end
  end

  final begin
    $display("GATE OPEN write gate of u_bank_4 open while wen is low in %0d of %0d cycles", opened, cycles);
  end

endmodule

bind eg_finder_tb write_gate_open write_gate_open ();
