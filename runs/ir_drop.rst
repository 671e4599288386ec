Static IR drop at the bank rows
===============================

The first whole sign-off run on the routed block (route-3, commit 64a5ad0)
failed the static drop on both rails, at the north-west banks::

   FAIL  ir           0 of 2 items passed, 729 s
           fail drop/VDD: 4.8166 % (at most 3), 33.7 mV at u_bank_1.u_sram.u_macro (30.91, 111.456)
           fail drop/VSS: 5.7926 % (at most 3), 40.5 mV at u_bank_0.u_sram.u_macro (14.44, 111.456)

Every one of the 16 banks and the track store was among the 17 worst points,
while the worst standard cell lost 14 mV. The analysis gives each macro the
power of its Liberty clock pins, 1.345 pJ a transition on ``rclk`` and ``wclk``
at 1.08 GHz, plus the specification's 1.0 mW, so 6.9 mW or 9.9 mA a macro. The
17 macros draw 118 mW of the block's 136 mW, in two rows 28 um tall.

Diagnosis
---------

The top mesh had one M8 strap of each net every 21.6 um. The nearest VDD strap
to the north row ran at y = 110 um, so the northern half of that row, up to
y = 125.5 um, was fed from one side over 15 um of M5 and M7. M5 (0.12 um,
3.9 ohm/um) and M7 (minimum width, 12.5 ohm/um) together give about 3 ohm/um
for each 5.4 um column. With 0.11 mA/um of macro load along the column that
comes to about 35 mV, close to what the run showed.

Inside each macro a second limit stood. The macro's supply pins are 18 VDD and
19 VSS M4 stripes, 0.1 um wide (5 ohm/um) and 8.2 um long. The core's M5 straps,
one of each net every 5.4 um, crossed each macro once, so each stripe was fed by
one via from one point. At 0.55 mA a stripe the via and the stripe took about
10 mV, and the five M6 crossings of that single M5 strap another 10 mV.

Fixes and runs
--------------

Both runs are the whole flow from the floorplan on the netlist of route-3,
judged by ``signoff run --only ir,grid``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VDD drop
     - VSS drop
     - Setup WNS (flow)
     - Hold cells
   * - route-3
     - top mesh at 21.6 um, core M5 straps only
     - 4.82%
     - 5.79%
     - 9.0 ps
     - 4.61%
   * - pdn-1
     - top mesh (M8 and M9) at 10.8 um
     - 3.36%
     - 3.34%
     - 18.2 ps
     - 5.46%
   * - pdn-2
     - as pdn-1, and a grid of M5 straps at 1.08 um over each macro
     - 1.95%
     - 2.25%
     - 23.2 ps
     - 5.06%

M8 and M9 carry no signals, so the denser mesh costs no routing. The macro
grid's straps replace the core's M5 straps over each macro, stop at the macro's
halo and leave the pin column at the west edge free. Both runs routed with no
router violation and no overflow, and grid passed in both. The hold-cell share
moved with the new placement and is discussed in ``runs/runs.rst``.

The drop figures rest on the macro's Liberty power and on the 1.0 mW that the
specification assumes, and are estimates.
