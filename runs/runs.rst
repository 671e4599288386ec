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
       corners, hold cells 371 um2 (4.6%); whole sign-off failed structure
       (51 unread inputs not listed) and ir (4.8% and 5.8%)
   * - pdn-1
     - final, GDS
     - 18.2
     - 0
     - 9.7
     - 0
     - 0
     - 8,063
     - top mesh at 10.8 um; drop 3.36% and 3.34% (:doc:`ir_drop`)
   * - route-4 (pdn-2)
     - final, GDS
     - 23.2 (sign-off 26.7)
     - 0
     - 9.9 (sign-off 9.8)
     - 0
     - 0
     - 8,036
     - and M5 macro grids; drop 1.95% and 2.25%; whole sign-off failed
       electrical, a repair had removed the port buffer of ``presetn``
   * - route-4b
     - final, GDS
     - 15.5
     - 0
     - 9.9
     - 0
     - 0
     - 8,062
     - port nets frozen after ``buffer_ports``; hold cells 4.99%
   * - route-5
     - final, GDS
     - 15.5 (sign-off 21.2)
     - 0
     - 5.1 (sign-off 5.5)
     - 0
     - 0
     - 7,830
     - scan chains ordered by leaf (:doc:`scan_by_leaf`), hold cells 2.32%;
       whole sign-off failed electrical, one hold cell at 327 ps of slew
   * - route-6
     - final, GDS
     - 15.5 (sign-off 21.2)
     - 0
     - 5.1 (sign-off 5.5)
     - 0
     - 0
     - 7,830
     - slew repair in the ECO; whole sign-off PASS; banks 0 to 2 at +10.5
       to +11.7 ps from the flop mean at the fast corner (clock report)
   * - route-7
     - final, GDS
     - 18.6 (sign-off 22.3)
     - 0
     - 10.0 (sign-off 8.2)
     - 0
     - 0
     - 7,810
     - macro clocks tapped three levels above the leaf; hold cells 1.68%,
       macros -9.7 to +5.1 ps; whole sign-off failed electrical, 18 clock
       gate test enables at 337 ps of slew behind one scan_en buffer
   * - route-8
     - final, GDS
     - 18.6 (sign-off 22.3)
     - 0
     - 10.0 (sign-off 8.1)
     - 0
     - 0
     - 7,810
     - ECO's slew repair with the functional case lifted; whole sign-off
       PASS, but a second drc draw found V7 enclosure faults at the north
       edge (:doc:`drc_m7_ends`)
   * - route-9
     - final, GDS
     - 17.0 (sign-off 22.9)
     - 0
     - 10.0 (sign-off 8.7)
     - 0
     - 0
     - 7,813
     - M7 straps to the die's edges; whole sign-off PASS; clock report
       missed by bank 8 at -10.0 ps from the flop mean at the slow corner
   * - route-10
     - final, GDS
     - 17.0 (sign-off 22.9)
     - 0
     - 10.0 (sign-off 6.4)
     - 0
     - 0
     - 7,813
     - macro clock buffers sized in pairs in the ECO; whole sign-off PASS
       and every own check met, macros -9.8 to +4.4 ps, hold cells 1.69%
       (:doc:`signoff`)
   * - route-11
     - final, GDS
     - 17.1 (sign-off 23.0)
     - 0
     - 10.0 (sign-off 6.7)
     - 0
     - 0
     - 7,816
     - macro clock buffers sized on the report's late edge and midway at
       both corners, one macro at a time over three rerouted rounds
       (:doc:`macro_clock_timers`); macros -5.6 to +5.0 ps by both timers,
       hold cells 1.71%
   * - outline-1
     - final, GDS
     - 13.5
     - 0
     - 8.9
     - 0
     - 0
     - 7,816
     - first run of the release 1.2 outline (core 160.11 x 105.30 um): macro
       pairs tapped the root, bank 14 17.5 ps early at the fast corner, hold
       cells 3.07% (:doc:`outline`)
   * - outline-2
     - final, GDS
     - 13.8
     - 0
     - 9.6
     - 0
     - 0
     - 7,837
     - pairs two levels above the leaf; hold cells 3.26%, setup repair had
       sized scan enable and setup buffers to delay cells
   * - outline-3
     - final, GDS
     - 12.8
     - 0
     - 7.9
     - 0
     - 0
     - 7,892
     - core 159.192 x 106.110 um, spare cells, delay cells for hold repair
       only; hold cells 1.91%; candidates O2 and O3 to global route beside it
   * - outline-4
     - final, GDS
     - 13.0
     - 0
     - 9.0
     - 0
     - 0
     - 7,880
     - one tap in each short row; bank 10 13.4 ps late on a deeper tap net
   * - outline-5
     - final, GDS
     - 18.5 (sign-off 23.0)
     - 0
     - 9.7 (sign-off 9.6)
     - 0
     - 0
     - 7,884
     - pairs tap three buffers below the clock port; macros within 6.0 ps,
       hold cells 1.74%; release 1.2, whole sign-off passes but for the RTL
       proof (tool item, :doc:`outline`)
   * - release-1.2.1
     - final, GDS
     - 18.5 (sign-off 23.0)
     - 0
     - 9.7 (sign-off 9.6)
     - 0
     - 0
     - 7,884
     - outline-5 built again after the stage arrays of the cluster test were
       declared counting down; synthesized netlist and final DEF equal
       outline-5's byte for byte, whole sign-off passes (:doc:`rtl_proof`)
   * - release-1.3
     - functional ECO, GDS
     - 18.5 (sign-off 23.0)
     - 0
     - 9.7 (sign-off 9.6)
     - 0
     - 0
     - 7,884
     - release-1.2.1's layout built again (final DEF equal), then the
       functional ECO: 12 spares, 28 nets routed again, no cell changed
       (:doc:`eco`)
   * - grade-1200-0
     - 5_1_grt
     - 8.6
     - 0
     - 10.1
     - 0
     -
     - 8,074
     - 1.20 GHz grade at 833.3 ps, release 1.3's logic at 30 cycles on the
       1.2 floorplan; placed +20.9 (:doc:`grade_1200_trial`)
   * - grade-1200-1
     - 5_1_grt
     - 9.2
     - 0
     - 10.0
     - 0
     -
     - 8,247
     - threshold copies and 3p carried through the divider, first form;
       placed +25.1, +7.0 after the tree
   * - grade-1200-2
     - 5_1_grt
     - 16.6
     - 0
     - 10.1
     - 0
     -
     - 8,205
     - one-hot divider steps and the track input register without its
       enable (commit 03a8121); placed +29.5, +18.0 after the tree; the
       trial's bar holds
   * - grade-1200-3
     - 6_final
     - 19.0
     - 0
     - 8.7
     - 0
     - 0
     - 8,215
     - grade-1200-2 routed to the final stage; sign-off +24.9 / +7.7 ps,
       but 474 signal pins stood elsewhere than in the released abstract,
       so not signed off (:doc:`grade_1200_closure`)
   * - grade-1200-4
     - 6_final
     - 8.6
     - 0
     - 9.9
     - 0
     - 0
     - 8,268
     - every signal pin from the released abstract (commit 4c32164);
       placed +23.3, +15.6 after the tree, +7.4 at global route; sign-off
       +14.4 / +9.8 ps, signed off as release 1.4's 1.20 GHz grade
   * - b8-A
     - 5_1_grt
     - 11.9
     - 0
     - 10.0
     - 0
     -
     - 7,903.0
     - eight-bank derivative, banks in two rows of four, 16,236 um2
       (commit fb355e0); placed +26.3, +19.0 after the tree
       (:doc:`b8_outline`)
   * - b8-B
     - 5_1_grt
     - 12.8
     - 0
     - 10.0
     - 0
     -
     - 7,886.5
     - one row of eight on the north edge, the same die; placed +30.9,
       +19.4 after the tree; chosen outline and the trial
       (:doc:`b8_trial`)
   * - b8-A2
     - 5_1_grt
     - 12.1
     - 0
     - 10.1
     - 0
     -
     - 7,905.4
     - b8-A on a core one site wider, a second draw of the placement
   * - b8-B2
     - 5_1_grt
     - 16.3
     - 0
     - 10.1
     - 0
     -
     - 7,882.0
     - b8-B on a core one site wider, a second draw of the placement
   * - b8-B3
     - 5_2_route
     - 12.8
     - 0
     - 10.0
     - 0
     - 710
     - 7,886.5
     - b8-B's global route detailed-routed once: 710 violations at the pins
       of banks 4 to 7, where M5 tracks cross the pins (:doc:`b8_closure`,
       run 0)
   * - b8-1
     - 6_final
     - 20.7
     - 0
     - 5.1
     - 0
     - 0
     - 7,904.4
     - bank columns on a 0.432 um step (commit 07ac7c6); 0 violations;
       sign-off +24.9 / +2.2 ps, hold too thin (:doc:`b8_closure`, run 1)
   * - b8-2
     - 6_final
     - 20.7
     - 0
     - 9.9
     - 0
     - 0
     - 7,915.5
     - the ECO reads parasitics by corner and repairs hold to 7 ps (commit
       8c93291); hold cells 1.92%; signed off as release 1.5's derivative
       (:doc:`b8_closure`, run 2)
   * - r16-1080
     - 6_final
     - 18.6
     - 0
     - 6.7
     - 0
     - 0
     - 7,945.2
     - release 1.6 RTL at 1.08 GHz, its own layout with the released pins;
       hold cells 1.96%; sign-off +24.6 / +9.7 ps (:doc:`reset_crossings`)
   * - r16-1200
     - 6_final
     - 10.3
     - 0
     - 10.1
     - 0
     - 0
     - 8,306.7
     - release 1.6 RTL at 1.20 GHz; hold cells 2.47%; sign-off +15.6 / +9.1
       ps (:doc:`reset_crossings`)
   * - r16-b8
     - 6_final
     - 11.8
     - 0
     - 1.8
     - 0
     - 0
     - 7,944.7
     - release 1.6 RTL at eight banks, release 1.5's pins, macro taps at
       depth 3; hold cells 2.0001%; sign-off +16.3 / +3.9 ps
       (:doc:`reset_crossings`)
