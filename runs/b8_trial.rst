Trial of the eight-bank derivative
==================================

The trial takes the current RTL at eight banks (``EG_TOWER_BANKS=8`` beside
``EG_CROSSING_CYCLES=27``, commit fb355e0) through synthesis with the flow's
settings, the outline that ``runs/b8_outline.rst`` chose (arrangement B, all
eight banks on the north edge, die 154.980 x 104.760 um, 47 spare clusters,
the M7 reservation and the grid of release 1.2), placement with the scan
flops swapped in and stitched, the clock tree with its gates and the 18 macro
clock pins on the register tree, and global route with repair. Timing is at
the slow corner with 5% OCV and the 28 ps setup uncertainty, against
925.9 ps. The trial ends when the placed worst slack is at least +40 ps, or at
least zero after the clock tree at global route, with no overflow. The run is
``make GRADE=b8 global_route trial-paths`` in ``build/eg_finder_b8`` on eight
threads. Its DEFs and guides equal those of study run B on four threads, byte
for byte.

Trial
-----

The column of release 1.2 is its chosen outline at global route
(``runs/outline.rst``, O1), for comparison.

============================  ======================  ======================
Item                          Trial (fb355e0)         Release 1.2 (O1)
============================  ======================  ======================
die                           154.980 x 104.760 um,   163.512 x 110.430 um,
                              16,236 um2              18,057 um2
macros                        9, 2,481.2 um2          17, 3,979.4 um2
cells after synthesis         40,371, with 11,440
                              registers
SLVT after synthesis          11.94%
cells at placement            43,158
cells at global route         45,600
SLVT at global route          8.70%
utilization at floorplan      59.64%
utilization placed            66.97%                  68.7%
utilization at global route   68.51%
placed worst slack            +30.9 ps                +43.1 ps
after the tree                +19.4 ps                +5.6 ps
at global route               +12.8 ps                +9.3 ps
global route overflow         none                    none
hold cells, tree stage        1,005, 0.96%
hold cells at global route    1,521, 105.9 um2,       1,640, 110.0 um2,
                              1.34%                   1.40%
insertion at global route     237.6 / 137.5 ps
macro pins from flop mean     -6.6 to +2.6 ps slow,
                              -3.0 to +3.2 ps fast
============================  ======================  ======================

The stage figures are the flow's own (``logs/place.log``, ``cts.log``,
``global_route.log`` and ``reports/grt_clock.rpt``). Cells are standard cells
without taps, fill and decap; utilization counts cells and macros without
taps. Insertion is the latest clk arrival at the slow and the fast corner.
Hold cells at global route add the tree stage's and the global route stage's.

Worst path by group
-------------------

Slack in ps of the worst path of each group, from ``make GRADE=b8
trial-paths`` (``scripts/trial_paths.tcl``: wires estimated from placement,
the port budgets from the database's own mean clock arrival). The grant cycle
comes first: the bank arbiters with twelve requesters each, ending at the
banks' ``raddr_in`` and ``ren_in``.

================================  ======  ======
Group                             place   tree
================================  ======  ======
read: grant and address           182.3   111.4
read: macro read                  627.9   603.0
read: crossbar                    498.3   474.8
gather: tower sums                34.7    34.2
test: E/p and shape products      30.9    19.4
test: threshold compares          199.6   189.8
test: divider stage 0             40.9    32.6
test: divider stage 1             31.2    30.6
test: divider stage 2             40.8    48.9
test: divider stage 3             44.8    34.1
test: divider stage 4             35.3    49.2
test: divider stage 5             58.7    48.9
clock gate enables                249.8   137.0
ports: tower inputs               243.1   137.0
ports: track inputs               224.9   129.7
ports: candidate outputs          289.2   257.4
ports: APB inputs                 5272.4  5265.8
ports: APB outputs                5629.0  5612.9
================================  ======  ======

The worst paths after the tree::

   read: grant and address        111.4  g_engine[0].u_gather.bank_q[12] -> u_bank_4.u_sram.u_macro/raddr_in[6]
   test: E/p and shape products    19.4  u_slot_control.cfg[14] -> g_engine[0].u_test.s1_ep_high[20]
   test: divider stage 1           30.6  g_engine[3].u_test.stage_dividend[1][2] -> g_engine[3].u_test.stage_remainder[2][12]
   gather: tower sums              34.2  g_engine[4].u_gather.tag_core[4] -> g_engine[4].u_gather.sum_core[15]

Causes
------

The worst paths are those of release 1.3's logic at 27 cycles: the cluster
test's products from the threshold registers, its divider stages, and the
gather engines' tower sums, all within 30 ps of each other after the tree.
Repair stops at zero slack, so these figures are where it stopped, as in the
trial of the 1.20 GHz grade. The grant cycle, which gained the twelve-way
arbitration and the twelve-way address select, keeps +111.4 ps after the
tree, so the eight-bank read order needs no RTL change for timing. The
crossbar keeps +474.8 ps with half the wires of release 1.3 to carry.

Against release 1.2 the placed slack is 12 ps lower and the slack after the
tree 14 ps higher. The smaller die holds about the same share of cells (67%
placed), and the tree has half the macro clock pins to balance, all within
6.6 ps of the flop mean.

Global route
------------

The global route ends without overflow. Its first route leaves 13 gcell edges
one track above the adjusted capacity, and after repair four remain, each
with free tracks (GRT-9010). Usage is 23.0% of the resource, M4 and M6 the
fullest at 32.2% and 32.1%, and the tightest area lies under banks 2 and 3::

   [INFO GRT-9011] Tightest area (42.2, 63.8) (44.5, 66.1) um: 109% of what detailed routing can fill; 0.4% of the die is above 100%.
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   grt: no overflow after repair
   grt: setup WNS 12.8 ps, TNS 0.0 ps
   grt: hold WNS 10.0 ps, TNS 0.0 ps

Exit bar
--------

The placed worst slack (+30.9 ps) is below +40 ps, and after the clock tree
at global route it is +12.8 ps with no overflow, so the trial ends on the
second arm of the bar.

``make GRADE=b8 early`` (``signoff run signoff/eg_finder_b8.toml --early
build/eg_finder_b8/3_place.def --out build/signoff_b8_early``) gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 6 s
   PASS  constrained  19 of 19 items passed, 98 s
   PASS  exceptions   3 of 3 items passed, 99 s
   PASS  sdc          21 of 21 items passed, 99 s
   SIGNOFF PARTIAL eg_finder_b8 (not signed off): 5 passed

``make GRADE=b8 equiv EQUIV_NETLIST=build/eg_finder_b8/3_place.v`` proved the
placed netlist, scan chains stitched, equal to the RTL at eight banks
(EQUIVALENT, exit 0, nine register files compared at their pins). The same
netlist against the RTL at sixteen banks (``SYNTH_DEFINES=EG_CROSSING_CYCLES=27``)
ended INCONCLUSIVE (exit 2), since bank 0's box of ``fakeregfile_64x64`` there
has no partner, so the define does reach the reference.

``make GRADE=b8 check-floorplan`` passes on the floorplan and the placed DEF:
a core of 3:2 and a die of 16,236 um2, 808 of 2,422 M7 tracks blocked and none
used, the pins on their sides (and the planted ``cand_valid`` on the west
edge found), eight chains of 1,604 or 1,605 flops on ``clk`` and 201 on
``pclk``, and every spare type within 23.6 um of every point of the core.

.. image:: ../doc/images/eg_finder_b8_place.png
   :alt: Placed eight-bank derivative, eight banks along the north edge

The picture is ``build/eg_finder_b8/place.png`` (``make GRADE=b8
build/eg_finder_b8/place.png``), reduced with ImageMagick to 700 pixels
across and 64 colours.

Not run or not judged
---------------------

An earlier version of this record said that ``make GRADE=b8 reset-check``
fails at eight banks, since the four-state bench expected the 34
register-file clock pins of sixteen banks. That was true of the trial's RTL
commit (fb355e0) and no longer is: commit 825ecf5 counts the register files
by the define and reads both macro models, and CI runs the check at eight
banks. Run again on the frozen RTL (that of fb355e0, unchanged since) with the
reset check of 825ecf5, ``make GRADE=b8 reset-check`` passes on the RTL and
on the synthesized netlist, three seeds each::

   rtl seed 1: clock pins: 0 unknown in 4813 checks of 169 gate outputs and 18 register-file clocks
   rtl seed 1: RESET X PASS: 4 packets, 11 candidates
   netlist seed 1: reset registers: 0 of 1196 unknown at the end of the reset
   netlist seed 1: gate enables: 0 of 169 unknown at the end of the reset
   reset X check passed on the netlist

Detailed routing, extraction, sign-off timing, power and static drop of the
derivative are recorded in ``runs/b8_closure.rst``. The workload's slot figure and the
model's worst-case search are the bench's and are not part of this record.
Every figure here rests on the typical-only models of both register files.
