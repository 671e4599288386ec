Outline of release 1.2
======================

Release 1.1 used the outline fixed at RTL freeze, a die of 189.216 x 127.710
um (24,165 um2) with 51.7% of the core placed. Release 1.2 keeps the RTL, the
pin sides, the M7 reservation, the layers and the power-grid pitches, and
takes the die to at most 18,100 um2 at 3:2. ``doc/plan.rst`` (Floorplan) gives
the arrangement and the channel widths. This record gives the outlines that
were judged, the runs on the chosen one, and what the release gains and
costs against 1.1.

Candidates
----------

Three outlines at 3:2 were taken to global route with the same flow: the
largest die under the target and two smaller ones, each with the 1.1
arrangement, 5.4 um pin channels with rows, the spare cells, and the global
placement density raised with the utilization. The flow then still tapped the
macro clocks two levels above the nearest leaf and put a tap at both ends of
every channel row. O1 ran on eight threads and O2 and O3 on four, side by
side. Setup is at the slow corner with scan, clock gates, OCV and uncertainty,
on the stage's wire estimate. The hold figure adds the hold cells of the tree
and global-route stages, as a share of the cell area at global route.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Figure
     - O1
     - O2
     - O3
     - 1.1
   * - core (um)
     - 159.192 x 106.110
     - 153.900 x 102.600
     - 147.852 x 98.550
     - 184.896 x 123.390
   * - die (um2), under 1.1
     - 18,057, 25.3%
     - 16,917, 30.0%
     - 15,654, 35.2%
     - 24,165
   * - placed utilization
     - 68.7%
     - 73.4%
     - 79.6%
     - 51.7%
   * - setup WNS placed, tree, global route (ps)
     - +43.1, +5.6, +9.3
     - +35.0, +17.6, +9.0
     - +24.1, +16.4, +11.7
     - +44.6, +29.6, +14.0
   * - global-route overflow
     - none
     - none
     - none
     - none
   * - routing demand, all layers and M6
     - 25.1%, 32.5%
     - 26.3%, 35.2%
     - 29.2%, 39.9%
     -
   * - tightest area, share of the die over 100%
     - 109%, 0.1%
     - 104%, 0.1%
     - 100%, 0.0%
     -
   * - hold cells at global route
     - 1,640, 110.0 um2, 1.40%
     - 2,134, 143.3 um2, 1.81%
     - 1,269, 87.3 um2, 1.12%
     - 1,756, 109.7 um2, 1.41%
   * - wire length at global route (um)
     - 386,974
     - 376,926
     - 378,837
     - 436,763

None of the three overflowed. In each the congestion map has one hot spot,
where the read data of south-row banks 10 and 11 turn into the band, and M7
carries less than a tenth of its tracks. The worst paths at global route are
the engines' cluster-test pipelines in all three, as in 1.1, and not the
crossbar. So the outline is bounded by area, not by routing or by the
crossbar's reach.

We chose by two rules set before the candidates ran. Hold cells grew by a
factor of 1.40 from global route to the final layout in 1.1 (1.41% to
1.97%), so an outline must show at most 1.43% at global route to end under
the plan's 2%. And the placed utilization must stay at most 75%, which leaves
rows near every unit for a metal-only change's spares to be joined, for the
cells of a later ECO, and for fill and decap, and keeps legalization from
moving cells far on a full core. O3 fails the second rule and O2 the first, so
O1 was chosen and routed. O2 and O3 were not routed. Their hold figures come
from one run each, and O3's being the lowest shows that the figure varies
from run to run by more than the rule's margin, so O1's 1.40% was not a safe
margin either. The runs below on O1 end at 1.74%.

Runs on O1
----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 10 12 44

   * - Run
     - Stage
     - Setup
     - Hold
     - Hold cells
     - Change and finding
   * - outline-1
     - final
     - +13.5
     - +8.9
     - 3.07%
     - first run of the core at 160.11 x 105.30 um: macro pairs tapped three
       levels above the leaf, which was the root. Bank 14 came 17.5 ps early
       at the fast corner, four macros over 10 ps
   * - outline-2
     - final
     - +13.8
     - +9.6
     - 3.26%
     - pairs two levels above the leaf: macros within 4.4 ps. Hold cells
       rose, and 1,485 of them were scan enable buffers and 1,512 setup
       buffers that setup repair had sized to delay cells
   * - outline-3
     - final
     - +12.8
     - +7.9
     - 1.91%
     - core 159.192 x 106.110 um (3:2), spare cells, delay cells for hold
       repair alone; the candidate O1 above
   * - outline-4
     - final
     - +13.0
     - +9.0
     - 1.88%
     - one tap in each short row (1,836 taps fewer). Bank 10 now tapped a net
       one buffer deeper, 22 ps later than the others, and stayed 13.4 ps
       late with the largest sizes
   * - outline-5
     - final, GDS
     - +18.5
     - +9.7
     - 1.74%
     - pairs tap the net three buffers below the clock port, the same depth
       for every macro: macros -0.8 to +3.2 ps midway at the slow corner.
       Release 1.2

Setup and hold are the flow's own final figures in ps, and hold cells are
the flow's count as a share of the cell area. The sign-off figures of
outline-5 are below.

Cell area by class
------------------

``make cell-area`` (``scripts/cell_area.tcl``) sorts every standard cell of a
layout into one class. The columns are the final DEF of release 1.1 (commit
bcbcabe) and that of outline-5.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Class
     - 1.1 cells
     - 1.1 um2
     - 1.2 cells
     - 1.2 um2
   * - combinational logic
     - 27,897
     - 3,090.0
     - 27,914
     - 3,093.4
   * - flops
     - 11,547
     - 4,219.5
     - 11,547
     - 4,220.6
   * - repair buffers
     - 1,731
     - 135.0
     - 1,870
     - 143.8
   * - hold cells
     - 2,416
     - 153.9
     - 2,013
     - 137.3
   * - clock tree and gates
     - 924
     - 185.3
     - 856
     - 178.2
   * - scan enable tree
     - 380
     - 38.7
     - 298
     - 39.3
   * - tie cells
     - 1,200
     - 52.5
     - 1,198
     - 52.4
   * - taps
     - 1,927
     - 56.2
     - 3,267
     - 95.3
   * - spare cells
     - 0
     - 0.0
     - 645
     - 73.4
   * - all standard cells
     - 48,022
     - 7,931.2
     - 49,608
     - 8,033.7

The logic and the flops are those of the same netlist. Two wastes showed in
the first runs and were taken out. Setup repair had taken the HB delay cells
as small buffers, in the scan enable tree and on setup paths, which put about
100 um2 of extra delay cells into the hold class; the delay cells are now
freed only for hold repair (``flow/settings/cts.tcl``). And the channel rows
had a tap at both ends, 1,836 taps or 53 um2 more than they need. The taps
still take 39 um2 more than in 1.1, one for each of the 1,836 channel rows,
which is the price of cells beside the pins. Hold cells fell by 16.6 um2,
since the write data now reach the macros over shorter wires with their
delay cells beside the pins. The tie cells are one for each tied pin, 1,100
of them on the macros' write masks, because the tie step gives every load a
tie of its own. Sharing one tie among the pins of a macro would save about
45 um2 and was not done. The spares add 73.4 um2 (0.91%).

Release 1.2 against 1.1
-----------------------

The 1.1 column is the recorded whole sign-off run of the fresh clone of
bcbcabe (``runs/signoff.rst`` of 1.1) and its clock report. The 1.2 column is
the whole sign-off run of the outline-5 layout (commit a8e7fac) in the
project's checkout, its own checks and the flow's final report. Power and
drop rest on the register files' abstract model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.1
     - 1.2
     - Change
   * - die area (um2)
     - 24,165
     - 18,057
     - -25.3%
   * - core area (um2)
     - 22,814
     - 16,892
     - -26.0%
   * - utilization, cells, taps and macros over the core (sign-off)
     - 52.2%
     - 71.1%
     - +18.9 points
   * - standard cells placed (sign-off)
     - 46,095
     - 46,341
     - +246, of which 645 spares
   * - cell area without taps (sign-off)
     - 7,875.0 um2
     - 7,938.4 um2
     - +63.4 um2, spares 73.4 um2
   * - hold cells (flow's final report)
     - 2,416, 1.97%
     - 2,013, 1.74%
     - -403
   * - setup slack, func SS
     - +21.8 ps
     - +23.0 ps
     - +1.2 ps
   * - hold slack, FF
     - +7.3 ps
     - +9.6 ps
     - +2.3 ps
   * - shift setup slack, SS
     - +778.3 ps
     - +788.5 ps
     - +10.2 ps
   * - wire length
     - 339,867 um
     - 291,747 um
     - -14.2%
   * - workload power, TT
     - 50.65 mW
     - 50.53 mW
     - -0.12 mW
   * - clock tree power
     - 4.82 mW
     - 4.70 mW
     - -0.12 mW
   * - static drop VDD, VSS
     - 0.56%, 0.65%
     - 0.74%, 1.04%
     - +0.18, +0.39 points
   * - clk insertion slow, fast (clock report)
     - 259.6, 148.0 ps
     - 250.9, 153.4 ps
     - -8.7, +5.4 ps
   * - clk skew slow, fast, with the macros
     - 27.1, 14.1 ps
     - 30.4, 29.1 ps
     - +3.3, +15.0 ps

The block gains a quarter of its die and a seventh of its wire, and it keeps
every target with the same or more slack. It costs density: the cells now
fill 71% of the core, the taps of the channel rows take 39 um2 more, and the
spares 73 um2. The static drop rose by about half, because the same power
flows through a grid of the same pitches over less area. The worst cells now
sit in the pin channel of column 5 in both rows (VDD at
``clkbuf_leaf_124_clk``, x 74.9 um, y 14.9 um; VSS at x 74.3 um, y 101.5 um).
A channel row of 3.24 um meets one pair of the 5.4 um M5 straps, where a core
row meets one every 5.4 um. The skew at the fast corner rose from 14.1 to
29.1 ps against the 80 ps cap. It lies among the flops (124.3 to 153.4 ps),
while every macro stays within 6.0 ps of the flop mean, and the branch that
sets it was not traced.

Not done
--------

O2 and O3 were not routed, so their figures stop at global route. The
spread of the hold figure between runs was not measured. The sign-off RTL
proof failed on the 1.2 routed netlist. The cause was in three declarations
of the RTL, not in this layout, and release 1.2.1 passes on the same layout
(``runs/rtl_proof.rst``).
