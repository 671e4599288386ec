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
Hold cells of the two layouts below gives the cause.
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

Hold cells of the two layouts
-----------------------------

Hold is repaired at three stages of the flow, and at the first two in two
steps. At the tree stage and again at global route, setup repair inserts hold
buffers in passes of its own. The delay cells are still barred then, so these
are BUFx2 and BUFx4 cells named ``hold*``. The hold step that follows frees
the HB cells and repairs to the 10 ps margin. It also pads ends that already
meet the margin: at global route 94% (run 1) and 74% (run 2) of the ends it
padded had 10 ps or more before the step. The ECO stage repairs once more on
extracted wires, to 5 ps. The stage logs count only the hold step (957 and
608 cells at the tree), while ``final.log`` counts every cell named
``hold*`` and every delay cell, which gives the 2,007 and 3,010 above.

Run 2 has 1,003 more hold cells and 71.3 um2 more hold area. By group, 450 of
them are on the tower port paths and 374 on the register-to-register paths of
the cluster test (``g_engine*.u_test``), while the bank macro inputs get 162
fewer. By step, the setup repair of the tree stage makes 1,246 of run 2's
cells against 144 of run 1's. In both runs its first two hold passes add about 140 cells, nearly all at bank macro
inputs. In run 2 they leave the hold TNS below its value at the start of the
repair (-6,476 against -6,299 ps), and a third pass follows on 575 ends with
1,113 plain buffers, 555 of them on the 260 tower port paths. In run 1 the two
passes end above the start (-5,767 against -5,782 ps) and no third pass runs.
The same rule held in four trials on the tree-stage databases (other setup
margins, and the port buffers of the other run), so we take it for the
router's behaviour. Why run 2's first pass costs about 220 ps of TNS was not
traced. The hold step alone, run on the two databases before repair, gives
1,007 and 1,135 cells (72.8 and 85.2 um2), so it is the third pass and not
the worse starting hold that makes most of the tree stage's difference. After
the tree stage the tower paths meet the margin at placement estimates. At
global route the tower registers' clock comes 11 ps later against the port
budget than in run 1, 118 tower ends fall under 10 ps (none in run 1), and
the hold step there turns 528 of the tree's plain buffers into delay cells
and adds 217 cells on the tower paths. A tower end carries 3.0 hold cells in
run 2 and 1.25 in run 1.

The released pins act through placement and the tree, not through their own
wires. The median distance from a tower pin to its register is 10.3 um in run
2 and 9.6 um in run 1, and the tower registers' clock stands where it did
against the port budget at the tree stage (18.8 against 20.0 ps at the fast
corner). Two things differ.

* Run 1's placement started 12.7 ps short of setup (six ends, worst
  ``u_slot_control.frame_errors[8]``), so setup repair kept its first step,
  which sizes every cell for slack and area (5,356 cells resized, 3,300 of
  them to another threshold). That step turned 330 port buffers, which are
  inserted as BUFx3 SLVT, into BUFx2 LVT. Run 2's placement met setup before
  repair (+11.1 ps), the step was taken back, and its port buffers stayed
  BUFx3 SLVT, 5.9 ps faster at the slow corner. Run 2's tower paths are
  2.2 ps (fast) and 5.9 ps (slow) shorter before repair. Swapping the port buffers
  in a session moves most of the tower TNS at the slow corner: run 2 with
  BUFx2 LVT reads -2,794 ps, and run 1 with BUFx3 SLVT reads -4,048 ps.
* Run 2's tree has one more level (7 to 8 buffers deep against 6 to 7, 624
  buffers against 583), and its mean flop arrival is 22.7 ps later at the
  slow corner and 15.1 ps later at the fast one. Registers side by side now
  hang from subtrees of unequal depth. In the divider pipelines of the
  cluster test, a stage register and its copy in the next stage share the
  tree down to the fifth level in run 1. In run 2 they part after the second
  level, with 35.3 ps of skew and 5.8 ps of reconvergence credit (example
  below). Ends of ``g_engine*.u_test`` under the margin before repair rise
  from 29 to 113 at the fast corner, and since the hold steps pad up to about
  20 ps the group gets 622 cells against 248, most at global route (331
  against 154) and in the ECO (104 against 44). The track store's input
  registers come 13 ps later against the flop mean at the slow corner, which
  adds 69 cells on the track ports.

The scan chains are not the cause. Ordered by leaf, chains 0 to 6 cross
leaves 71 to 113 times in run 2 and 75 to 112 times in run 1, hop slack before
repair is the same on average, and the scan paths get 539 cells against 475.
The bank macro inputs get 162 fewer cells in run 2, because after the tree
their clock pins arrive up to 8.4 ps before the flops at the fast corner (run
1 within 3.3 ps).

Hold cells in the final layout, by the ends they protect (a cell is traced
through other hold cells to the register, macro or port pins it drives, and
counted in the group of most of them):

===========================================  =====  =====  =====  =====
Endpoint group                               Run 1         Run 2
-------------------------------------------  ------------  ------------
\                                            cells  um2    cells  um2
===========================================  =====  =====  =====  =====
``tower_*`` ports into ``u_tower_loader``    325    26.1   775    57.2
``track_*`` ports into ``u_track_store``     34     3.4    103    8.6
``scan_in`` ports into the chain heads       16     1.3    30     2.3
APB ports into ``u_apb_regs``                19     1.2    19     1.3
registers into the bank macros               791    53.8   629    47.5
registers into the track store macro         71     5.8    115    10.1
register to register, ``g_engine*.u_test``   248    14.6   622    36.4
register to register, other units            44     2.6    208    12.3
scan shift hops, every unit                  459    27.3   509    31.6
total                                        2,007  136.0  3,010  207.3
===========================================  =====  =====  =====  =====

The same cells by the step that made them (a port buffer that hold repair
turned into a delay cell counts at that step):

==============================  =====  =====  =====  =====
Step                            Run 1         Run 2
------------------------------  ------------  ------------
\                               cells  um2    cells  um2
==============================  =====  =====  =====  =====
placement, setup repair         10     0.7    2      0.1
tree, setup repair              144    12.0   1,246  100.2
tree, hold step                 963    69.9   613    37.9
global route, setup repair      80     6.0    50     4.0
global route, hold step         539    31.4   883    52.6
ECO                             271    15.9   216    12.6
==============================  =====  =====  =====  =====

Hold before any repair at the tree stage (after the tree and the macro clock
balance, wires estimated from placement), run 1 / run 2. Skew is the median
capture clock arrival minus the launch arrival over the ends under 10 ps (for
a port, the launch is the budget's reference register). Worst slack is over
both corners, which the repair works on, and the slow corner has the worst
ends:

============================================  ===============  =============  ===============  =================  =================
Endpoint group                                Ends < 10 ps     Skew, ps       Worst, ps        TNS fast, ps       TNS slow, ps
\                                             at fast          at fast
============================================  ===============  =============  ===============  =================  =================
``tower_*`` ports                             260 / 260        20.0 / 18.8    -18.2 / -23.4    -2,380 / -3,173    -2,413 / -4,381
``track_*`` ports                             32 / 32          14.2 / 21.4    -30.1 / -49.2    -541 / -785        -735 / -1,471
``scan_in`` ports                             7 / 7            21.1 / 25.3    -36.3 / -57.5    -146 / -206        -204 / -302
APB ports                                     15 / 42          7.0 / 6.2      -0.6 / -3.5      -2 / -21           0 / 0
registers into the bank macros                355 / 391        24.9 / 26.0    -20.8 / -20.1    -1,925 / -1,339    0 / 0
registers into the track store macro          43 / 42          25.8 / 21.0    -24.7 / -19.6    -708 / -526        0 / 0
register to register, ``g_engine*.u_test``    29 / 113         23.2 / 25.7    -0.0 / -6.7      0 / -13            0 / 0
register to register, other units             5 / 28           29.7 / 25.7    -1.5 / -0.5      -2 / -1            0 / 0
scan shift hops                               292 / 274        21.3 / 23.2    -10.3 / -12.6    -78 / -237         -4 / -103
all ends                                      1,038 / 1,189    21.6 / 23.8    -36.3 / -57.5    -5,782 / -6,299    -3,356 / -6,257
============================================  ===============  =============  ===============  =================  =================

The third hold pass inside run 2's setup repair at the tree stage, and the
tree itself (run 1, then run 2)::

   [INFO RSZ-0046] Found 575 endpoints with hold violations.
       final |       6 |    1113 |            0 |    +0.8% |  -3.499 | -15.208 | u_bank_0.u_sram.u_macro/wdata_in[31]
   [INFO RSZ-0032] Inserted 1113 hold buffers.

   [INFO CTS-0018]     Created 583 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 7.
   cts: mean flop arrival 231.9 ps slow, 137.1 ps fast
   [INFO CTS-0018]     Created 624 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 8.
   cts: mean flop arrival 254.6 ps slow, 152.2 ps fast

The divider pipeline end ``g_engine[0].u_test.stage_seed[2][15]`` from
``stage_seed[1][15]`` before repair at the fast corner, clock lines shortened
(run 1, then run 2)::

   launch   clkbuf_5_1__f_clk  clkbuf_leaf_43_clk   125.11
   capture  clkbuf_5_1__f_clk  clkbuf_leaf_42_clk   145.14
   -16.95  clock reconvergence pessimism            19.19 slack (MET)

   launch   clkbuf_2_0__f_clk  ... clkbuf_leaf_82_clk                       135.53
   capture  clkbuf_2_1_0_clk  clkbuf_3_1__f_clk  ... clkbuf_6_6__f_clk  clkbuf_leaf_262_clk   170.79
    -5.79  clock reconvergence pessimism            -6.65 slack (VIOLATED)

What was run
~~~~~~~~~~~~

Run 1's build folder (``eg_finder_1200_run1``) holds run 2's stages from the
floorplan to the routed database, with the release build's checksums, and
run 2's logs of those stages and of the ECO. The re-layout of the process
note left them there. Only its ECO and final outputs and ``final.log`` are
run 1's own. We therefore laid run 1 out again from the same ``synth.v`` at
four threads without ``PIN_PLACES`` in a folder of its own, and its
``5_3_eco.odb``, ``6_final.odb``, ``final.def``, ``final.v`` and
``final.spef`` equal run 1's byte for byte. For run 2 the tree, global route
and ECO stages ran again from the build's ``3_place.odb`` and
``5_2_route.odb``, and ``4_cts.odb``, ``5_1_grt.odb`` and ``5_3_eco.odb``
equal the build's. The fresh-clone build has the same stage databases as
the release build. The copies of ``flow/cts.tcl``, ``flow/global_route.tcl``
and ``flow/eco.tcl`` differ from the commit only by ``write_db`` before and
after each repair, so that the databases just before and after each step
could be read.

OpenROAD refused the router's databases (schema revision 0.139 against
0.129), so every analysis session ran in the router, which takes the same
commands, at four threads. Each session read a stage database with the
flow's libraries and budgets, reported the worst hold path of every end
within 10 ps at both corners (5 ps before the ECO, 25 ps for the padding
bands), and traced every hold cell to the pins it drives. The trials (port
buffers swapped, the hold step alone, setup margins of 20 and -10 ps) ran in
the session and wrote nothing.

Not run: sign-off, the final stage of run 2 (its ECO database already equals
the build's), any change to the flow, and any trial of the ECO's hold step.
The released layout was not rebuilt. Run 2's three stages ran again in a
folder of their own only to capture the databases between the steps, and the
two release builds were only read. Why run 2's first hold pass inside setup
repair lowers the TNS was not traced, and the rule for the third pass rests
on six sessions, not on the router's documentation.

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
