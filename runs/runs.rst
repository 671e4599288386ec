Runs
====

Each row is one run of the layout flow on the netlist that synthesis gave at
the time. Setup WNS and TNS are at the slow corner, hold WNS at the fast
corner, all in ps, in functional mode and as the flow's own timer reads them
on the stage's parasitics. Area is the standard-cell area without taps and
fill. A figure from the sign-off command is marked as such. Paths into and out
of the register files rest on the macro's typical-only model, so every slack
here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 10 10 8 10 26

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Note
   * - cts-1
     - 4_cts
     - -3,228
     - -109,612
     - 10.0
     -
     -
     - 6,604
     - macro clock pins on one buffer each, 16 to 29 ps late
       (:doc:`cts_macro_clocks`); WNS from ``presetn`` to ``prdata``
   * - cts-2
     - 4_cts
     - -3,228
     - -109,612
     - 10.0
     -
     -
     - 6,588
     - stepwise sizing that climbs the tree, up to 86 ps late
   * - cts-3
     - 4_cts
     - -3,228
     - -109,612
     - 10.0
     -
     -
     - 6,601
     - two buffers under the leaf's parent, 20 to 39 ps late
   * - cts-4
     - 4_cts
     - -3,228
     - -109,612
     - 10.0
     -
     -
     - 6,581
     - two buffers two levels above the leaf, -5 to +24 ps; clk group
       WNS +46.4
   * - route-1
     - final, GDS
     - 22.3 (sign-off 26.7)
     - 0
     - 9.8 (sign-off 9.7)
     - 0
     - 0
     - 8,185
     - first routed layout (:doc:`first_route`); macros -17 to +1 ps at
       the slow corner
   * - route-2
     - final, GDS
     - 8.0 (sign-off 11.8)
     - 0
     - 10.2 (sign-off 9.9)
     - 0
     - 0
     - 8,148
     - macro clock buffers sized again on extracted wires in the ECO
       (:doc:`eco_macro_clocks`); macros -4 to +8 ps
   * - route-3
     - final, GDS
     - 9.0 (sign-off 13.4)
     - 0
     - 10.0 (sign-off 9.7)
     - 0
     - 0
     - 8,036
     - same flow on the netlist of 39,853 cells; macros -7 to +6 ps at both
       corners, hold cells 371 um2 (4.6%)
