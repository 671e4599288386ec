Macro clock pins on the register tree
=====================================

The 34 clock pins of the register files (``rclk`` and ``wclk`` of 17 macros)
are taken off ``clk`` before the tree is built and hung on the register tree
afterwards, so that they arrive with the flops. Runs cts-1 to cts-4 tried four
ways of hanging them, on the placed netlist of that day (34,451 cells). The
arrivals below come from the placement's wire estimate, with the clock wires
priced as M5.

The tree itself was the same in every run::

   [INFO CTS-0901]  Latency 227.5 - 246.1 ps, skew 18.6 ps, largest slew at a register 38.8 ps, wire 19215 um

cts-1: one buffer under the nearest leaf's input
------------------------------------------------

Each macro got one buffer beside its clock pins, fed from the input net of the
nearest leaf buffer, and sized up until it came within 10 ps. Every macro
stayed 16 to 29 ps late at the largest size::

   cts: WARNING u_bank_0.u_sram.u_macro arrives +29.0 ps from the flops
   cts: WARNING u_bank_5.u_sram.u_macro arrives +15.7 ps from the flops

The pin channels beside the macros hold no rows, so legalization moved each
buffer to the end of its macro, about 25 um from the pins. The pins load the
buffer with 50 fF, and that wire adds about a tree level. The sizes had been
chosen before legalization, so the loop never saw the long wire.

cts-2 and cts-3
---------------

Legalizing before sizing showed the true figures. Stepping one size a round
and moving up the tree when late at the largest size climbed to nets two
levels below the root, up to 86 ps late, because every move restarted from the
smallest buffer (cts-2). Two buffers in series, one beside the leaf's parent
and one at the macro, as deep as a leaf and its parent, were still 20 to 39 ps
late (cts-3).

cts-4: two buffers, two levels above the leaf
---------------------------------------------

The two buffers now tap the net two levels above the nearest leaf, one level
higher than their own depth, which pays for the wire to the pins. Each stage
tries every size on all macros at once and keeps, for each macro, the size
that is nearest the flops' mean at both corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro arrival from the flop mean, slow
     - Fast
     - Spread over flops and macros, slow
   * - cts-1
     - +16 to +29 ps
     - (not measured)
     - 52 ps
   * - cts-3
     - +20 to +39 ps
     - +16 to +36 ps
     - 48 ps
   * - cts-4
     - -5 to +16 ps
     - 0 to +24 ps
     - 26 ps

cts-4 became the flow. The macros still came out up to 24 ps late at the fast
corner there, and the placement estimate proved pessimistic for these wires
once they were routed (see :doc:`first_route`), so the ECO sizes the buffers
again on extracted wires (:doc:`eco_macro_clocks`).

In all four runs the overall WNS of -3,228 ps was a constraint fault of that
netlist, a path from ``presetn`` through logic to ``prdata`` that took the
port's 925.9 ps bound less the 4 ns output budget. The RTL no longer has that
path, and the clk group met setup by 42 to 46 ps in every run.
