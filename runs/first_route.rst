First routed layout
===================

Run route-1 took the netlist of 41,007 cells from placement to a filled,
routed layout and its GDS in one pass of ``make final gds``, with the tree of
cts-4. Global routing met every layer's capacity at the stock adjustment of a
quarter, and the detailed router closed in one start::

   M4              534828        138455           25.89%             0 /  0 /  0
   M6              382776         90388           23.61%             0 /  0 /  0
   M7              286340         22955            8.02%             0 /  0 /  0
   Total          2998315        582004           19.41%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (125.4, 119.7) (127.7, 122.0) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.
   route: 0 router violations
   route: 0 wiring faults

The sign-off command then ran ``--only slack,electrical,clocks`` on
``final.def``::

   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        39 of 39 items passed, 139 s
   PASS  clocks       16 of 16 items passed, 478 s
   figures: period_ns=0.9259 setup_slack_ns=0.026681 hold_slack_ns=0.009749

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (final stage)
     - Sign-off
   * - setup slack, func SS
     - 22.3 ps
     - 26.7 ps
   * - hold slack, func FF
     - 9.8 ps
     - 9.7 ps
   * - clk insertion (mean, SS)
     - 218 ps
     - 216 ps
   * - clk skew
     - 29 ps spread over flops and macros
     - 22.5 ps
   * - clock pin slew
     -
     - 27 ps (limit 60)

The flow's extraction and sign-off agree to a few ps, so the flow's final
figures can be trusted between sign-off runs.

Two things were left over. The macro clock pins arrived 0 to 17 ps before the
flops' mean at the slow corner (within 6 ps at the fast one), because the
placement estimate had priced their wires slower than they routed. And hold
cells took 401 um2, 4.9% of the cell area, under the specification's 10% but
well over the 2% that the plan budgets.

Hold cells
----------

Tracing each hold cell to the pin that it serves, in route-2, gave:

.. list-table::
   :header-rows: 1

   * - Pin served
     - Hold cells
   * - scan input ``SI`` of an SDFH flop
     - 4,451
   * - data input ``D``
     - 1,053
   * - register file inputs (``wdata_in``, ``waddr_in``, ``raddr_in``, ``wen_in``, ``ren_in``)
     - 513
   * - scan enable ``SE``
     - 140
   * - ports
     - 85

The macro inputs take about what the plan expected. Seven in ten hold cells
sit on scan hops, where one flop's ``QN`` drives the next one's ``SI``
directly and the two clocks differ by a few ps of skew. The chains are
stitched by location, not by leaf of the tree, so most hops cross leaves.
Each repair stage also pads to its own margin (10 ps at the tree and at global
route), and global routing and extraction each took about 8 ps off the hold
slack that the stage before had left. Ordering the chains by leaf buffer would
remove most of these cells. That is a change to the scan stitching and was not
tried.
