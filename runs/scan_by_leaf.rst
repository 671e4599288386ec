Scan chains ordered by clock-tree leaf
======================================

The first routed layouts carried 6,000 to 6,500 hold cells, 4.6 to 5.1% of the
cell area. That is under the specification's 10% but well over the 2% that the
plan budgets. Tracing them in route-2 (``runs/first_route.rst``) put seven in
ten on scan hops, where one flop's ``QN`` drives the next one's ``SI``.

Diagnosis
---------

The chains are stitched by location after the first global placement, before
the clock tree exists. The tree builder then clusters the flops into leaves by
its own measure, and a chain that walks the die in lanes crosses from one leaf
to another at about every second hop. On route-4b (``pdn-2`` with the port
fix), 5,533 of 11,515 hops crossed leaves. A hop across leaves sees the skew
between the two leaf buffers, up to about 20 ps at the fast corner, against a
clock-to-``QN`` of about 25 ps, the ``SI`` hold time and the 8 ps uncertainty.
Almost every such hop needed a delay cell. Within one leaf the skew is a few ps.
In a trial of the same change on the commit before the port fix, only 18 of the
585 ``SI`` hold cells left sat on a hop inside a leaf.

Fix
---

Right after ``clock_tree_synthesis`` the clock tree stage orders each chain
again (``scan_order_by_leaf`` in ``flow/scan.tcl``). Each chain keeps its flops,
its clock and its scan ports. Its flops are grouped by the net on their clock
pin, which also makes a leaf of each clock gate's output. Each group is walked
in the lanes of the first stitching, and from the chain's old start the next
group is the one with an end nearest the last flop. The rule that no chain ends
on a synchronizer's first stage is applied again. Hold repair then runs as
before.

Results
-------

Route-4b is the whole flow at commit 879baac and route-5 the same at 21e1524,
which adds the new ordering. Figures are the flow's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4b
     - route-5
   * - hops across leaves
     - 5,533
     - 721
   * - chain hops, estimated length
     - 15.6 mm
     - 23.7 mm
   * - hold cells at the tree stage
     - 2,970
     - 1,137
   * - hold cells at the final stage
     - 6,470, 402.4 um2, 4.99%
     - 2,768, 181.5 um2, 2.32%
   * - standard cells, final
     - 49,186
     - 45,399
   * - setup WNS, slow corner
     - 15.5 ps
     - 15.5 ps
   * - hold WNS, fast corner
     - 9.9 ps
     - 5.1 ps
   * - router violations, overflow
     - 0, 0
     - 0, 0

The chains grow by about half, most in the eastern chains 5 and 6, whose many
small gated leaves overlap. The scan flush passes on the routed netlist of
route-5. The hold-cell share is still 0.3 points over the plan's 2% budget.
About 2,000 of the remaining cells serve data inputs, the macros' write inputs
and ports, roughly what the plan expected for the macros alone. That
remainder is listed as open.

What the rest of the hold cells serve
-------------------------------------

Following each delay cell of route-6 (route-5 with the ECO's slew repair) to the
pins it serves gave 1,119 cells on data inputs ``D``, 538 on ``SI``, 514 on
other logic inputs, 463 on nets that end at ports or at pins that the trace
did not name (the macros' bus pins among them), and 33 on the macros' read and
write enables. Two trials on the same layout then lowered the hold margin of
the earlier repairs, where the estimate still stands in for extraction:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells, final
     - Hold WNS, final
   * - route-6, margins 10 ps at the tree and at global route
     - 2,768, 2.32%
     - 5.5 ps (sign-off)
   * - tree stage without margin, 10 ps at global route
     - 2,824, 2.36%
     - 9.8 ps (flow)
   * - 5 ps at both
     - 2,804, 2.33%
     - 4.8 ps (flow)

Global routing took up what the tree stage left, and neither trial saved
cells, so the margins are kept.

The cause lay in the macro clocks. At the tree stage, on the placement's wire
estimate, the macro pins arrived 13 to 21 ps after the flop mean at the fast
corner even with the largest buffers, and hold repair padded the macro inputs
for that lateness. The ECO later brought the pins back to about 10 ps on
extracted wires, but the padding stayed. Route-7 taps the two macro buffers three tree
levels above the nearest leaf instead of two (``macro_clock_tap_level``). The
tree stage then balances the macros within 8 ps at both corners, and the ECO
within 2.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-7
   * - hold cells at the tree stage
     - 1,137
     - 622
   * - hold cells added at global route
     - 1,077
     - 516
   * - hold cells, final
     - 2,768, 2.32%
     - 1,946, 1.68%
   * - cells served: ``D``, ``SI``, other logic
     - 1,119, 538, 514
     - 685, 586, 122
   * - cells served: macro inputs, ports
     - 408, 64
     - 375, 56
   * - macro pins from the flop mean, fast corner (clock report)
     - -1.4 to +11.7 ps
     - -9.7 to +5.1 ps (both corners)
   * - setup and hold WNS, flow
     - 15.5 and 5.1 ps
     - 18.6 and 10.0 ps

The hold cells now stay within the plan's 2% budget. The cells on data
inputs and other logic fell more than those on the macro inputs. The new taps
also change the loads high in the tree, and we have not traced which paths
gained hold slack from that.
