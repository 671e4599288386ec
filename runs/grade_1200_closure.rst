Closure of the 1.20 GHz grade
=============================

The 1.20 GHz grade (level ``eg_finder_1200``) is the current RTL at 30 cycles
a crossing, laid out on the floorplan of release 1.2 by the flow of release
1.3: synthesis, floorplan, placement with scan, clock tree, global route with
repair, detailed route, the scripted ECO stage on the routed database
(``flow/eco.tcl``: macro clock balance and repair on extracted wires) and the
final stage with fill. Every stage closes at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 28 ps setup uncertainty against 833.3 ps, and hold at
the fast corner with 8 ps. Each run below is ``make GRADE=1200 final`` at
eight threads from synthesis, followed by ``make GRADE=1200 final-paths
trial-paths`` for the worst path of each group. The sign-off figures are from
``signoff run signoff/eg_finder_1200.toml`` on the same layout.

Runs
----

Run 1 took the trial's RTL (commit 03a8121) and flow unchanged to the final
layout. It met every class in the flow's own figures and in sign-off, but
the abstract compared with the 1.08 GHz grade's showed 474 of the 499 signal
pins elsewhere on their edges (west 264, south 144, east 66, up to 43.4 um
away) and the bits in another order. The floorplan leaves those pins to the
pin placer, which orders the bits of a bus by the registers of the netlist it
is given, so the grade's own netlist got pins of its own. The top level could
not have placed both grades in one slot, so run 1 was not signed off.

Run 2 places every signal pin where the released abstract has it
(``flow/settings/pin_places.tcl``, written by ``scripts/pin_places.py`` from
``views/eg_finder.lef``), and changes nothing else. It is the layout that is
signed off, commit 4c32164 and later. The same run repeated in a second build
folder gave the same final DEF, netlist, parasitics and views byte for byte.

===============================  ====================  ====================
Figure                           Run 1                 Run 2 (signed off)
===============================  ====================  ====================
pins                             pin placer            released abstract
cells after synthesis            41,470                41,470
placed worst slack               +29.5 ps              +23.3 ps
after the tree                   +18.0 ps              +15.6 ps
at global route                  +16.6 ps              +7.4 ps
global route overflow            none                  none
routed, before the ECO stage     +18.1 / +1.6 ps       +8.4 / +3.4 ps
after the ECO stage (final)      +19.0 / +8.7 ps       +8.6 / +9.9 ps
router violations                0                     0
cells at the final stage         46,855                47,418
SLVT at the final stage          9.14%                 9.78%
hold cells                       2,007, 1.66%          3,010, 2.51%
insertion, final (slow / fast)   235.0 / 143.5 ps      248.7 / 150.2 ps
sign-off setup / hold            +24.9 / +7.7 ps       +14.4 / +9.8 ps
sign-off power                   53.38 mW              53.55 mW
===============================  ====================  ====================

Stage figures are the flow's (``logs/place.log`` to ``final.log``); the pair
after routing is setup at SS and hold at FF. The sign-off lines are from
``signoff run`` in the project's checkout on each layout (run 1 at 28
passed, failing only the record, which had no row for the level yet; run 2
as below).

Worst path by group
-------------------

Slack in ps from ``scripts/trial_paths.tcl``: placement and the tree with
wires estimated from placement, the final layout with its extracted SPEF.

================================  ======  ======  ======  ======
Group                             Run 2                   Run 1
--------------------------------  ----------------------  ------
stage                             place   tree    final   final
================================  ======  ======  ======  ======
read: grant and address           152.8   143.2   125.3   131.6
read: macro read                  524.9   480.6   502.9   503.3
read: crossbar                    501.0   431.1   438.1   456.5
gather: tower sums                33.0    19.8    8.6     24.7
test: E/p and shape products      28.0    16.7    11.1    19.0
test: threshold compares          94.7    68.8    60.2    60.6
test: divider stage 0             51.4    27.7    24.6    24.5
test: divider stage 1             23.3    15.6    13.7    22.3
test: divider stage 2             60.1    49.0    53.3    49.2
test: divider stage 3             69.7    41.7    50.4    40.3
test: divider stage 4             75.7    40.7    55.1    51.6
test: divider stage 5             206.9   168.1   181.0   167.7
clock gate enables                171.4   74.2    41.0    59.5
ports: tower inputs               165.2   74.2    41.0    59.5
ports: track inputs               196.2   88.2    92.0    86.4
ports: candidate outputs          219.5   174.3   183.2   161.6
ports: APB inputs                 5382.7  5375.5  5376.2  5370.2
ports: APB outputs                5723.8  5706.6  5712.7  5717.2
================================  ======  ======  ======  ======

The worst paths of run 2's final layout::

   gather: tower sums             8.6  g_engine[3].u_gather.tag_valid[5] -> g_engine[3].u_gather.sum_energy[16]
   test: E/p and shape products  11.1  g_engine[2].u_test.product_ep_max[2] -> g_engine[2].u_test.s1_ep_high[21]
   test: divider stage 1         13.7  g_engine[5].u_test.stage_dividend[1][3] -> g_engine[5].u_test.stage_remainder[2][8]
   ports: tower inputs           41.0  tower_valid[0] -> u_tower_loader.g_stream[0].u_input_gate.u_icg/ENA

Causes
------

With the released pins the tower streams enter on the west edge where the
1.2.1 netlist wanted them, not where this netlist's registers would pull
them. The gather engines' tower sums, which add the window's energies after
the crossbar, lose 16 ps from run 1, and ``tower_valid[0]`` into its stream's
input gate 18 ps. The cluster test is within a few ps of run 1 except
divider step 1 (-8.6 ps). Every class still closes with positive slack, and
sign-off reads 5.8 ps more setup slack than the flow (+14.4 against
+8.6 ps), as it did in run 1 (+24.9 against +19.0 ps). The divider is not
what limits closure: its steps are 13.7 to 55.1 ps positive and the worst
path is the gather sum, so the redundant remainder was not built.

The layout holds 3,010 hold cells, 2.51% of the cell area: over the plan's
2%, under the specification's 10%. Run 1 had 2,007 (1.66%) on the same RTL.
The cause of the difference was not traced.
The clock report's macro pins stay within 5.5 ps of the flop mean.

Classes
-------

=====================  =================================================  ==================
Class                  Run 2 at sign-off                                  Check
=====================  =================================================  ==================
setup, func, SS        +14.4 ps (TT +148.5, FF +192.5)                    slack, corners
hold, func, FF         +9.8 ps (SS +25.9, TT +15.9)                       slack, corners
shift mode             setup +701.2 ps at SS, hold +9.8 ps at FF          slack
transition, load       13 of 13 items, clock slew 29.6 ps                 electrical, clocks
fanout                 not limited by Liberty or the SDC                  electrical (note)
routing DRC            0 router violations, deck 0 violations             routing, drc
antenna                the kit has no antenna rules                       antenna (N/A)
layers                 no signal above M7, 852 M7 tracks left free        routing, own check
=====================  =================================================  ==================

Global route ends with no overflow. Its first pass leaves 12 gcell edges
above the adjusted capacity, each with free tracks (GRT-9010), and detailed
routing ends with 0 violations on its first attempt.

Process note
------------

While run 2 was prepared, a hand-off of run 1 was still running in the
project's checkout. Its recursive make read the edited floorplan script,
found the floorplan stage's inputs changed and laid the grade out again in
the same folder while a sign-off run read it. That layout was the one
from the second build folder to the byte, so nothing was lost, but stage
inputs are now edited only in a copy while a build of the grade runs.

Unchecked
---------

The DRC deck runs on sampled windows, as for every release. ASAP7 has no
antenna rules and no LVS deck. Paths through the register files, their clock
arrival and their power rest on the typical-only macro model and are
estimates.
