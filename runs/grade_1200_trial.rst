Trial of the 1.20 GHz grade
===========================

The trial takes the current RTL at 30 cycles a crossing (``EG_CROSSING_CYCLES=30``)
through synthesis with the flow's settings, the floorplan of release 1.2
(163.512 x 110.430 um, the same pins, pin order and macro places, 43 spare
clusters, the M7 reservation and grid), placement with the scan flops swapped in
and stitched, the clock tree with its gates, and global route with repair, all
at the slow corner with 5% OCV and the 28 ps setup uncertainty, against
833.3 ps. It ends when the placed worst slack is at least +40 ps, or at least
zero after the clock tree at global route, with no overflow. The committed run
is ``make GRADE=1200 global_route trial-paths`` at commit 03a8121 in
``build/eg_finder_1200`` (eight threads). Trials 0 and 1 ran the same way on
scratch copies of the RTL, at four threads. The final RTL at four threads gave
the same figures as the committed run to the last digit.

The trial's pins were not those of release 1.2, although the floorplan
settings named the same edges and regions. The pin placer ordered the bits by
the grade's own netlist, and 474 of the 499 signal pins stood elsewhere on
their edges than in the released abstract. The grade's layout now takes every
pin from that abstract, and ``runs/grade_1200_closure.rst`` gives the
figures with the released pins (+23.3 ps placed, +15.6 ps after the tree,
+7.4 ps at global route).

Trials
------

=========================  ======================  =====================  ======================
Item                       Trial 0                 Trial 1                Final (03a8121)
=========================  ======================  =====================  ======================
RTL change at 30           none (release 1.3's     threshold copies; 3p   one-hot steps of 14
                           logic at 30 cycles)     carried, three         bits with ordered
                                                   17-bit subtractions    compares, zeros of
                                                   and a priority select  steps 2 to 5 as
                                                                          constants; track input
                                                                          register without its
                                                                          enable
cells after synthesis      40,656                  40,887                 41,470
registers                  11,548                  12,232                 12,136
SLVT after synthesis       17.21%                  13.02%                 11.06%
cells at global route      46,707                  46,573                 46,646
SLVT at global route       10.54%                  10.41%                 9.18%
utilization at floorplan   62.85%                  63.74%                 63.84%
placed worst slack         +20.9 ps                +25.1 ps               +29.5 ps
after the tree             +10.4 ps                +7.0 ps                +18.0 ps
at global route            +8.6 ps                 +9.2 ps                +16.6 ps
global route overflow      none                    none                   none
hold cells, tree stage     645 (0.49%)             1,177 (1.04%)          957 (0.85%)
insertion at global route  258.5 / 154.3 ps        259.1 / 156.8 ps       254.1 / 156.9 ps
=========================  ======================  =====================  ======================

The stage figures are the flow's own (``logs/place.log``, ``cts.log``,
``global_route.log``). Insertion is the latest clk arrival at the slow and the
fast corner. Trial 1 was an intermediate version of the divider change, which
still formed each difference over 17 bits and picked the largest by a chain.

Worst path by group
-------------------

Slack in ps of the worst path of each group, from ``make trial-paths``
(``scripts/trial_paths.tcl``: wires estimated from placement, the port
budgets from the database's own mean clock arrival). The stage's own figure
takes its budgets before repair, which moved trial 0's worst port path after
the tree by 3 ps (13.3 here, 10.4 in the stage log).

================================  ======  ======  ======  ======  ======  ======
Group                             Trial 0         Trial 1         Final
--------------------------------  --------------  --------------  --------------
stage                             place   tree    place   tree    place   tree
================================  ======  ======  ======  ======  ======  ======
read: grant and address           182.8   155.8   212.5   153.3   211.5   151.4
read: macro read                  520.6   502.0   520.9   497.1   524.0   500.3
read: crossbar                    509.8   485.0   508.1   480.8   498.5   469.2
test: E/p and shape products      21.8    16.9    25.1    14.0    41.8    18.1
test: compares (and 3p)           135.1   101.7   61.2    39.3    92.6    61.8
test: divider stage 0             26.8    14.3    34.1    15.9    30.9    18.6
test: divider stage 1             20.9    20.8    26.6    7.0     29.5    18.0
test: divider stage 2             25.7    18.5    34.6    14.1    61.2    49.9
test: divider stage 3             25.3    21.6    27.7    12.3    69.8    38.3
test: divider stage 4             25.0    20.3    26.2    14.0    60.1    50.0
test: divider stage 5             27.4    17.7    216.4   200.1   200.9   170.7
clock gate enables                164.5   58.8    173.7   44.9    193.2   59.9
ports: tower inputs               181.8   60.3    173.7   44.9    192.1   59.9
ports: track inputs               126.1   13.3    158.8   16.8    199.9   81.8
ports: candidate outputs          196.3   125.0   183.9   130.6   198.9   151.6
ports: APB inputs                 5319.8  5311.5  5355.7  5348.3  5374.4  5367.0
ports: APB outputs                5653.5  5621.3  5624.3  5609.8  5730.5  5715.4
================================  ======  ======  ======  ======  ======  ======

The worst paths of the final run after the tree::

   test: E/p and shape products   18.1  g_engine[4].u_gather.sum_track[1] -> g_engine[4].u_test.s1_ep_high[21]
   test: divider stage 1          18.0  g_engine[0].u_test.stage_dividend[1][3] -> g_engine[0].u_test.stage_remainder[2][4]
   test: divider stage 0          18.6  g_engine[4].u_test.s2_seed[0] -> g_engine[4].u_test.stage_remainder[1][0]
   ports: tower inputs            59.9  tower_valid[0] -> u_tower_loader.g_stream[0].u_input_gate.u_icg/ENA
   ports: track inputs            81.8  track_valid -> u_track_store.u_input_gate.u_icg/ENA

Causes and fixes
----------------

The plan expected the E/p products and every divider stage about 70 ps short
at 833.3 ps, from the slack of the 1.2 layout at 925.9 ps. Trial 0 shows that
the flow's repair already recovers most of that on release 1.3's logic:
+20.9 ps placed and +8.6 ps at global route, with every divider stage within
7 ps of the others. Repair stops at zero slack, so these figures are where it
stopped, not how fast each cone is.

In trial 0 the products' worst path started at the working thresholds in
``slot_control`` (``cfg[5]`` to ``s1_shape[24]``), across the die. With the
copies beside each engine, that path is gone and the products' worst path
starts at the engine's own track register. It is a 14 x 8 product in one
cycle, +18.1 ps after the tree. The divider's steps 2 to 4 gained 35 to 45 ps
placed and 17 to 31 ps after the tree, and steps 0 and 1, which still shift in
dividend bits, gained 4 ps and lost 3 ps after the tree. Measured alone in synthesis, one step went from about
361 ps to 306 to 320 ps, short of the 70 ps that the plan asked for. A
redundant remainder would need a new divider with a final correction, and the
trial met its bar without it.

After the tree, trial 0's and trial 1's tightest port path was ``track_valid``
into the track store's input register (+13.3 and +16.8 ps), where the plan
had expected its clock gate's enable. That register was behind the gate on
``track_valid`` and also had ``track_valid`` as its enable, so the port drove
30 D-pin multiplexers besides the gate. Without the enable at 30 cycles the
port's worst path is the gate's enable, +81.8 ps after the tree.

Global route
------------

The final run's global route ends without overflow. Its first route leaves 16
gcell edges one track above the adjusted capacity (15 on M6, one on M4), and
after repair five remain, each with free tracks (GRT-9010). The layout of
release 1.3 had eight such edges and routed with no violation. Usage is 26.1%
of the resource, M6 the fullest at 35.1%::

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   grt: no overflow after repair
   grt: setup WNS 16.6 ps, TNS 0.0 ps
   grt: hold WNS 10.1 ps, TNS 0.0 ps

Exit bar
--------

The placed worst slack (+29.5 ps) is below +40 ps, and after the clock tree at
global route it is +16.6 ps with no overflow, so the trial ends on the second
arm of the bar. ``make GRADE=1200 early`` (``signoff run
signoff/eg_finder_1200.toml --early`` on the placed DEF) gave ``SIGNOFF
PARTIAL`` with lock, placement (taps), constrained, exceptions and sdc
passing. ``make GRADE=1200 equiv EQUIV_NETLIST=build/eg_finder_1200/3_place.v``
proved the placed netlist, scan chains stitched, equal to the RTL at 30 cycles
(EQUIVALENT, exit 0). The same netlist against the RTL at 27 cycles
(``SYNTH_DEFINES=EG_CROSSING_CYCLES=27``) ended NOT-EQUIVALENT (exit 1), with
5,931 points that differ (``prdata``, which carries the ``ID``, among them),
so the define does reach the reference.

.. image:: ../doc/images/grade_1200_place.png
   :alt: Placed 1.20 GHz grade, banks in the north and south rows

The picture is ``build/eg_finder_1200/place.png`` (``make GRADE=1200
build/eg_finder_1200/place.png``), reduced with ImageMagick to 700 pixels
across and 64 colours.

The bench and the model, which take the grade from commit 6e49ff0, pass all
12 runs, coverage and mutants at 27 and at 30 cycles (``make ci`` in a fresh
clone of 2e847fe), and are locked from that commit for the grade's layout.

Not run or not judged
---------------------

Detailed routing, extraction and sign-off timing of the grade are step 2.
Group slack at global route is not given: estimates from the saved guides read
up to 18 ps below the stage's own figure at the same endpoint, so only the
stage's figures are quoted. Power and static drop were not estimated. The
divider's speed-up is a synthesis figure of the module alone.
