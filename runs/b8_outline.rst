Outline of the eight-bank derivative
====================================

The derivative holds eight ``fakeregfile_128x64`` tower banks (8.36 x 33.6 um)
and the track store's ``fakeregfile_64x64`` (8.36 x 28 um), 2,481 um2 of
macros against the 3,979 um2 of release 1.2. Its die is at most 16,250 um2 at
3:2, 10% under release 1.2. Inside the 2.16 um margin a core of 3:2 is then at
most 150.73 x 100.49 um, which snaps to 2,790 sites and 372 rows: a core of
150.660 x 100.440 um and a die of 154.980 x 104.760 um (16,236 um2). The pin
sides, the M7 reservation, the power grid, the pin channels and the spare
clusters are those of release 1.2. ``flow/settings/floorplan_b8.tcl`` holds
what differs, and ``B8_ARRANGEMENT`` and ``B8_CORE_SIZE`` on make's command line
override its arrangement and core.

Two arrangements of the banks were taken to global route on that die:

- A: banks 0 to 3 on the north edge in R0 and banks 4 to 7 on the south edge
  in MX, four columns in the west half, so that stream s writes the two
  neighbours 2s and 2s+1 near the tower pins. The band between the rows is
  33.2 um high.
- B: all eight banks on the north edge in R0, with the logic in the 66.8 um
  below them.

In both the track store stands on the south edge after the last bank column,
beside the track pins, with the APB pins east of it. The tower pins take the
west edge between the rows in A and below the row in B.

Runs
----

Each candidate ran ``make GRADE=b8 BUILD=build/b8_study_A B8_ARRANGEMENT=A
global_route trial-paths`` (and likewise for B) on the RTL of commit fb355e0,
on four threads, two side by side. That is the flow of the trial: scan flops
swapped in and stitched, clock gates, the macro clock pins on the register
tree, 5% OCV and the 28 ps setup uncertainty against 925.9 ps, at the slow
corner on the stage's wire estimate. The flow has no seed of its own, so a
second draw of each (A2 and B2) used a core one site column wider (150.714 x
100.440 um, die 16,241 um2), which moves every placement, to show how far the
figures move from run to run.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - A
     - B
     - A2
     - B2
   * - die (um), area (um2)
     - 154.980 x 104.760, 16,236
     - 154.980 x 104.760, 16,236
     - 155.034 x 104.760, 16,241
     - 155.034 x 104.760, 16,241
   * - placed utilization
     - 66.96%
     - 66.97%
     - 66.87%
     - 66.92%
   * - setup WNS placed, tree, global route (ps)
     - +26.3, +19.0, +11.9
     - +30.9, +19.4, +12.8
     - +26.3, +6.5, +12.1
     - +29.7, +15.5, +16.3
   * - grant cycle placed and after the tree (ps)
     - +172.7, +92.4
     - +182.3, +111.4
     - +190.9, +129.9
     - +195.4, +166.4
   * - global-route overflow
     - none
     - none
     - none
     - none
   * - gcell edges over the adjusted capacity, first route and after repair
     - 3, 0
     - 13, 4
     - 1, 0
     - 12, 2
   * - routing demand, all layers, M4 and M6
     - 21.4%, 27.9%, 24.8%
     - 23.0%, 32.2%, 32.1%
     - 21.4%, 27.8%, 24.4%
     - 23.1%, 32.1%, 32.4%
   * - tightest area, share of the die over 100%
     - 93%, 0.0%
     - 109%, 0.4%
     - 93%, 0.0%
     - 108%, 0.4%
   * - wire length at global route (um)
     - 328,904
     - 347,744
     - 328,478
     - 348,839
   * - hold cells of the tree and global route stages, share of the cell area
     - 1,786, 122.6 um2, 1.55%
     - 1,521, 105.9 um2, 1.34%
     - 1,851, 129.4 um2, 1.64%
     - 1,606, 107.0 um2, 1.36%
   * - farthest core point from a free spare of each type
     - 24.4 um
     - 23.6 um
     -
     -

The figures are the flow's own (``logs/place.log``, ``cts.log``,
``global_route.log``, the router's GRT-9010 and GRT-9011 lines) and
``make trial-paths`` for the grant cycle, which ends at the banks' read
address and enable. The routing demand and the tightest area are the first
route's. The spare reach is ``make check-floorplan`` on the placed DEF. In
every run the worst paths are the cluster test's E/p products and divider
stages and the gather engines' tower sums, at +19 to +35 ps after the tree,
the logic of release 1.3 that repair stops at.

The congestion maps below come from ``scripts/congestion_map.py``, which
takes the global route's guides and marks each gcell with its fullest layer
against that layer's tracks less the route's adjustment. It leaves power
straps on the tracks, so it is an estimate. In A the demand spreads over the
band and the east end, with no gcell over the estimated capacity. In B it
gathers under banks 1 to 3, where their read data turns south and the banks'
write data and addresses run along the row on M6, and 0.3% of the gcells are
over it (the router's tightest area lies there too, at (42.2, 63.8) um).

.. image:: ../doc/images/eg_finder_b8_congestion_a.png
   :alt: Congestion map of arrangement A at global route

.. image:: ../doc/images/eg_finder_b8_congestion_b.png
   :alt: Congestion map of arrangement B at global route

.. image:: ../doc/images/eg_finder_b8_study_a.png
   :alt: Arrangement A placed, two rows of four banks in the west half

Arrangement B placed is the trial's picture, ``doc/images/eg_finder_b8_place.png``
(``runs/b8_trial.rst``).

Choice
------

None of the four runs overflowed, and each meets the trial's bar on its second
arm (at least zero after the tree at global route); none reaches +40 ps
placed. We chose by the rules of the release 1.2 study (``runs/outline.rst``):
a placed utilization of at most 75%, which all four keep, and at most 1.43% of
the cell area in hold cells at global route, since release 1.1 grew that share
by a factor of 1.40 to its final layout and the plan budgets 2%. B keeps it in
both draws (1.34% and 1.36%), and A misses it in both (1.55% and 1.64%). B
also leads on setup in both draws: +3.4 to +4.6 ps placed, +0.9 to +4.2 ps at
global route and +19 to +37 ps on the grant cycle after the tree.

A routes more easily: 5.4% less wire, M6 a quarter full against a third, and
no area over what detailed routing can fill. B's tightest area (109%, 0.4% of
the die over 100%) and its M6 demand (32.1%) equal those of release 1.2's
chosen outline (109%, 0.1%, M6 32.5%), which routed with no violation, so B
stays within what this flow has routed. B is therefore the outline of the
derivative: die 154.980 x 104.760 um (16,236 um2), eight banks in one row on
the north edge. ``flow/settings/floorplan_b8.tcl`` takes it by default.

Not run or not judged
---------------------

No candidate was routed in detail, so the congestion judgement rests on the
global route alone. Each core had a single draw, and the second draws show
the setup figures moving by up to 12.5 ps after the tree, more than the gap
between the arrangements there. No die under 16,236 um2 was tried. Hold
figures come from the tree and global route stages only, and rest on the
typical-only models of both register files.
