Macro clock buffers sized on extracted wires
============================================

In route-1 the macro clock pins came out 0 to 17 ps before the flops' mean at
the slow corner, because the tree stage had sized their two buffers on the
placement's estimate of wires that routed faster. The ECO stage
(``make eco``, ``flow/eco.tcl``) now sizes those buffers again on the routed
database: it extracts the wires, tries every size of each stage on all macros
at once with the wires held, keeps for each macro the size nearest the flops
at both corners, and then legalizes and reroutes only the cells that changed
and their nets. Hold repair in the ECO runs only where an end misses the 5 ps
margin, since it pads ends that already meet it (route-1's ECO added 755
delay cells at a worst hold slack of 8.5 ps).

Run route-2 is the same flow with this ECO, on the netlist of that time
(40,556 cells; the RTL had changed since route-1)::

   eco_before: hold WNS 1.9 ps, TNS 0.0 ps
   eco: u_bank_4.u_sram.u_macro arrives +3.7 ps slow, +4.8 ps fast from the flops, with BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L
   eco: 775 cells new or resized
   eco: 1526 nets routed again
   eco: 0 router violations
   final: slow clk insertion at most 231.2 ps, spread 16.9 ps over flops and macros
   final: fast clk insertion at most 138.5 ps, spread 15.3 ps over flops and macros

Extraction took hold to 1.9 ps there, under the margin, so the ECO's hold
repair ran as well.

.. list-table::
   :header-rows: 1

   * - Figure (final extraction)
     - route-1
     - route-2
   * - macros from the flop mean, slow
     - -17.4 to +0.8 ps
     - -4.0 to +6.1 ps
   * - macros from the flop mean, fast
     - -5.7 to +1.5 ps
     - -2.0 to +8.1 ps
   * - spread over flops and macros, slow
     - 29.1 ps
     - 16.9 ps
   * - sign-off clock skew
     - 22.5 ps
     - 17.9 ps
   * - sign-off setup slack
     - 26.7 ps
     - 11.8 ps
   * - sign-off hold slack
     - 9.7 ps
     - 9.9 ps
   * - hold cells
     - 401 um2, 4.9%
     - 437 um2, 5.4%

Every macro is now within 10 ps of the flops at both corners. The lower setup
slack of route-2 comes with its netlist, not the ECO: its tree stage already
read 5.0 ps where route-1's read 19.7 ps, and synthesis met that netlist by
1 ps on its own estimate. The sign-off command's run on route-2 passed slack,
electrical and clocks again. Drc, lvs and the other layout checks were not
run.

Run route-3, on the netlist of 39,853 cells, gave the same picture: macros
-7.2 to +5.0 ps from the flop mean at the slow corner and -4.9 to +6.0 ps at
the fast one after final extraction, and sign-off passed slack, electrical and
clocks with 13.4 ps of setup slack, 9.7 ps of hold slack, 220 ps of insertion
and 26.1 ps of skew. Its ECO found two ``pclk`` ends at 1.6 ps of hold, under
the 5 ps margin, and hold repair then added 676 delay cells, about 40 um2,
because it pads every end near the margin once it runs. That cost is open.

On route-3 the sign-off command's placement and routing checks passed as
well (the router's checker run afresh, opens, shorts and the M7 top layer)::

   PASS  placement    4 of 4 items passed, 22 s
   PASS  routing      6 of 6 items passed, 177 s
   figures: die_area_um2=24165 core_area_um2=22814 cell_area_um2=8087.9 wire_length_um=3.2978e+05
