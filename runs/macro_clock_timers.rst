Macro clock balance as the two timers read it
=============================================

The ECO sizes the two clock buffers of each register file so that its ``rclk``
and ``wclk`` arrive with the ``clk`` flops, and the clock report then holds
every macro within 10 ps of the flop mean. On route-10 the ECO's own reading
left bank 8 at -4.2 ps at the slow corner, and the clock report put it at
-9.8 ps. The macro figures here rest on the typical-only model of
``fakeregfile_64x64``, whose Liberty states no internal clock delay, so they
are estimates.

Measurements
------------

We read the route-10 layout (``final.def`` and the router's own database)
with the router's final SPEF in both timers, with one corner loaded and with
both, over the same 11,326 flop clock pins (every edge-triggered register on
``clk`` except the macros, which are also the sinks of sign-off's mean
arrival). A macro's figure is the mean of its two pins, less the flop mean.
OpenROAD was then run on its own extraction of the same DEF, as sign-off
extracts afresh.

.. list-table::
   :header-rows: 1

   * - Reading of route-10, in ps
     - flop mean, slow
     - bank 8, slow
     - flop mean, fast
     - bank 0, fast
     - bank 8, fast
   * - ECO while sizing (router, midway, wires of the route stage)
     - 231.8
     - -4.2
     - 136.9
     - +3.3
     - -2.5
   * - router, final SPEF, midway
     - 232.7
     - -5.0
     - 137.6
     - +3.2
     - -2.9
   * - router, final SPEF, late edge
     - 252.6
     - -9.7
     - 148.3
     - +1.7
     - -4.9
   * - OpenROAD, final SPEF read for each corner, late edge
     - 252.6
     - -9.8
     - 148.3
     - +1.8
     - -4.8
   * - OpenROAD, final SPEF read once in a two-corner session, late edge
       (the clock report until now)
     - 252.6
     - -9.8
     - 141.7
     - +4.4
     - -2.1
   * - OpenROAD, own extraction, late edge
     - 250.7
     - -8.2
     - 147.7
     - +3.2
     - -3.7

On the same database and SPEF the two timers agree to 0.3 ps on every macro
at the slow corner and 0.1 ps at the fast one, and their flop means to
0.1 ps. Both read the same Liberty at both corners (the macro's typical view
for slow and fast alike, 25 fF on each clock pin), the same SDC with its 5%
and 10% derates, and pin loads from Liberty, since the SPEF states none.
Wire values from ``set_wire_rc`` play no part once every net is extracted.
The gap came from three other places.

The reading. The ECO took the flop mean from sign-off's ``mean_clock_arrival``
and each macro pin midway between its early and late arrival. The clock
report reads the late edge of both. The two readings differ by 4.0 to 5.0 ps
for every macro at the slow corner, and by 1.5 to 2.3 ps at the fast one,
because the derated early and late slews part further at every stage. From
the last buffer that bank 8 shares with the flop
``g_engine[0].u_gather.addr_q[2]`` (``clkbuf_2_0__f_clk``, 15.0 ps between
early and late) the flop sits four buffers deeper and ends 41.4 ps apart, while bank 8's two buffers and its 25 um wire end 30.2 ps
apart. Over all flops early and late lie 39.8 ps apart on average, so bank 8
reads (30.2 - 39.8) / 2 = 4.8 ps lower by the late edge than midway.

The report's fast corner. Read once without ``-corner`` in a session with two
corners, the SPEF left the fast corner's flops 6.6 ps early and made every
macro read 2.4 to 3.3 ps later against them than in a session of the fast
corner alone. Read with ``-corner`` for each corner, the figures equal the
one-corner session's exactly. The router reads one SPEF for all its corners
correctly.

Sizing ahead of the reroute. The ECO sized the buffers on the route stage's
wires and then legalized and rerouted the resized cells. Up to ten trunk
buffers share one tap net with tree buffers, so their new sizes and wires also
moved the flops: the flop mean rose 0.9 ps at the slow corner, and the macros
moved -2.4 to +0.5 ps from what the sizing had seen.

OpenROAD's own extraction, which sign-off uses, puts the flops 1.9 ps earlier
at the slow corner than the router's SPEF, and the macros 0.5 to 2.7 ps later
against them (0.1 to 1.4 ps at the fast corner). The two extractors differ
by that much, and the balance keeps room for it.

Fix
---

The clock report (``scripts/clock_report.tcl``) reads the SPEF for each
corner, and prints and judges each macro's midway offset beside its late one,
so that it holds a macro to the flop mean as sign-off forms that mean too.

The ECO (``balance_macro_clock_pairs`` in ``flow/clock.tcl``, called from
``flow/eco.tcl``) now works as follows:

* It reads the flop means itself, late and midway at both corners, over the
  report's sinks, and keeps for each macro the pair of sizes whose worst of
  the four offsets is least.
* It sizes one macro at a time with the others held, and visits every macro
  twice, reading the flop means again after each visit. Trying one pair on
  all macros at once, as before, misjudged the shared tap nets once the
  measure changed: the first trial left bank 0 at +13.7 ps.
* A macro takes a new pair only for a gain of more than 0.5 ps.
* Sizing, legalization, rerouting and extraction repeat until no size
  changes, at most three times, and the slew, setup and hold repairs follow
  on the final clock wires.

The tree stage's sizing on the placement estimate is unchanged, and the
database up to the route stage is the same as route-10's. The ECO now takes
about three minutes, where it took eleven seconds, and the flow from the tree
to the GDS about four.

Run route-11
------------

Route-11 is route-10's netlist and tree with this ECO (``make final gds`` at
eight threads). The three rounds changed 26, 3 and 2 cells::

   eco: balance 3: u_bank_14.u_sram.u_macro arrives +1.3 midway, -3.2 late at slow, -3.3 and -5.5 at fast, with BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L
   eco: balance 3: u_track_store.u_sram.u_macro arrives +3.0 midway, -1.5 late at slow, -3.3 and -5.4 at fast, with BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_L
   eco: 0 router violations
   final: 1989 hold cells, 134.0 um2, 1.71% of cell area

The clock report (``make clock-report``) gives::

   clk flops                           11326     239.8     252.9     266.5      26.7   midway mean 233.0
   u_bank_1.u_sram.u_macro                 2     253.8     253.8     253.8      26.7   +0.8, +5.0
   clk flops                           11326     136.6     148.6     158.4      21.7   midway mean 137.9
   u_bank_14.u_sram.u_macro                2     142.9     143.0     143.0      21.7   -5.6, -3.4
   Result: every target met

and ``signoff run signoff/eg_finder.toml --only timing`` passed parasitics,
electrical, slack, corners, exceptions, constrained, clocks and sdc::

   setup/func/SS   0.022984 ns, u_slot_control.cfg[14] to g_engine[2].u_test.s1_ep_high[20]/D
   hold/func/FF    0.006694 ns, scan_in[1] to u_bank_1.rdata_q[39]/SI
   clock_skew_ns=0.028827 port_skew_ns=0.010965 clock_latency_ns=0.23104

Each cell below gives a macro's offset from the flop mean in ps, by the late
edge and midway. The route-10 report printed the late edge only, and its fast
column carries the SPEF fault.

.. list-table::
   :header-rows: 1

   * - Macro
     - route-10 router, slow
     - route-10 report, slow
     - route-10 router, fast
     - route-10 report, fast
     - route-11 router, slow
     - route-11 report, slow
     - route-11 router, fast
     - route-11 report, fast
   * - ``u_bank_0``
     - -0.5 / +3.4
     - -0.8
     - +1.7 / +3.2
     - +4.4
     - -3.3 / +1.2
     - -3.4 / +1.1
     - -1.5 / +0.2
     - -1.5 / +0.3
   * - ``u_bank_1``
     - -4.7 / -0.1
     - -4.8
     - -2.7 / -0.8
     - +0.4
     - +0.9 / +5.1
     - +0.8 / +5.0
     - +2.0 / +3.6
     - +2.0 / +3.6
   * - ``u_bank_2``
     - -3.1 / +1.0
     - -3.3
     - +0.3 / +1.9
     - +3.0
     - -3.4 / +1.0
     - -3.5 / +0.9
     - -1.7 / +0.1
     - -1.7 / +0.1
   * - ``u_bank_3``
     - -6.9 / -1.9
     - -7.0
     - -6.7 / -4.4
     - -3.3
     - -3.6 / +1.2
     - -3.7 / +1.1
     - -3.8 / -1.7
     - -3.7 / -1.6
   * - ``u_bank_4``
     - -0.0 / +4.4
     - -0.2
     - -1.1 / +0.8
     - +2.1
     - -2.9 / +1.6
     - -3.1 / +1.4
     - -2.8 / -0.8
     - -2.7 / -0.8
   * - ``u_bank_5``
     - -0.8 / +3.2
     - -1.0
     - +0.2 / +1.8
     - +2.6
     - +0.1 / +4.0
     - -0.2 / +3.8
     - +0.7 / +2.2
     - +0.7 / +2.2
   * - ``u_bank_6``
     - -5.9 / -1.2
     - -6.1
     - -3.8 / -1.8
     - -0.9
     - +0.5 / +4.7
     - +0.2 / +4.5
     - +1.7 / +3.4
     - +1.8 / +3.4
   * - ``u_bank_7``
     - -3.2 / +1.1
     - -3.3
     - -4.1 / -2.2
     - -1.5
     - -2.5 / +1.7
     - -2.6 / +1.6
     - -3.8 / -1.9
     - -3.8 / -1.9
   * - ``u_bank_8``
     - -9.8 / -5.0
     - -9.8
     - -4.9 / -2.9
     - -2.2
     - -1.1 / +3.2
     - -1.2 / +3.1
     - +0.6 / +2.2
     - +0.6 / +2.3
   * - ``u_bank_9``
     - -8.9 / -4.2
     - -9.0
     - -4.4 / -2.4
     - -1.6
     - -0.4 / +3.8
     - -0.5 / +3.8
     - +1.0 / +2.7
     - +1.1 / +2.7
   * - ``u_bank_10``
     - -6.9 / -2.2
     - -7.2
     - -2.1 / -0.2
     - +0.9
     - -2.6 / +2.0
     - -2.6 / +2.0
     - -3.3 / -1.3
     - -3.3 / -1.2
   * - ``u_bank_11``
     - -7.0 / -2.0
     - -7.1
     - -6.2 / -3.9
     - -2.8
     - -3.3 / +1.5
     - -3.4 / +1.4
     - -3.3 / -1.2
     - -3.2 / -1.1
   * - ``u_bank_12``
     - -2.4 / +2.0
     - -2.6
     - +0.6 / +2.4
     - +3.7
     - -3.4 / +1.1
     - -3.7 / +0.8
     - -2.7 / -0.8
     - -2.6 / -0.7
   * - ``u_bank_13``
     - -3.0 / +1.6
     - -3.0
     - -4.7 / -2.6
     - -1.6
     - -2.3 / +2.3
     - -2.3 / +2.2
     - -4.6 / -2.5
     - -4.6 / -2.5
   * - ``u_bank_14``
     - -3.6 / +1.1
     - -3.8
     - -5.4 / -3.2
     - -2.3
     - -3.2 / +1.4
     - -3.5 / +1.1
     - -5.5 / -3.3
     - -5.6 / -3.4
   * - ``u_bank_15``
     - -5.9 / -1.1
     - -6.0
     - -6.4 / -4.1
     - -3.2
     - -0.8 / +3.6
     - -0.8 / +3.7
     - -3.9 / -1.7
     - -3.9 / -1.7
   * - ``u_track_store``
     - -2.0 / +2.4
     - -2.1
     - -6.0 / -3.9
     - -3.1
     - -1.5 / +3.0
     - -1.5 / +3.0
     - -5.4 / -3.3
     - -5.4 / -3.3

Every macro is now within 5.6 ps of the flop mean by both timers, at both
corners and by both readings. The worst are bank 14 and the track store, 5.5
to 5.6 ps early by the late edge at the fast corner. Their branches gain less
from the slow to the fast corner than the flops do, and no pair of the eight
sizes fits both corners closer. The router's final readings and the report's
agree to 0.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10
     - route-11
   * - macros from the flop mean, slow (report, late edge)
     - -9.8 to -0.2 ps
     - -3.7 to +0.8 ps
   * - macros from the flop mean, slow (report, midway)
     - -5.1 to +4.2 ps
     - +0.8 to +5.0 ps
   * - macros from the flop mean, fast (report, late edge)
     - -6.6 to +1.8 ps (printed -3.3 to +4.4)
     - -5.6 to +2.0 ps
   * - macros from the flop mean, fast (report, midway)
     - -4.3 to +3.3 ps
     - -3.4 to +3.6 ps
   * - macros on OpenROAD's own extraction, slow, late and midway
     - -8.2 to +1.7, -3.5 to +5.6 ps
     - -3.0 to +2.7, +1.9 to +6.5 ps
   * - clk insertion and skew over flops and macros, slow (report)
     - 267.5 ps, 27.7 ps
     - 266.5 ps, 26.7 ps
   * - sign-off setup and hold slack
     - 22.9 ps, 6.4 ps
     - 23.0 ps, 6.7 ps
   * - sign-off port skew
     - 10.8 ps
     - 11.0 ps
   * - hold cells (report)
     - 132.1 um2, 1.69%
     - 134.0 um2, 1.71%

The route-10 report figures in the midway rows and the corrected fast row come
from the fixed report run on the route-10 layout.

Tried and not kept
------------------

* The new measure with one pair tried on all macros at once: bank 0 at
  +13.7 ps and four macros over 10 ps after three rounds.
* Twelve sizes, with ``BUFx4f``, ``BUFx12``, ``BUFx16f`` and ``BUFx24``. The
  large trunks load the shared tap nets, the flop mean rose 4 ps, the rounds
  did not settle, and bank 0 ended at -6.7 ps.
* A fourth round. Bank 5 then alternates between two pairs with the same
  worst offset, and nothing improves.

Not run
-------

The whole sign-off was not run on route-11. Of its checks only timing
(parasitics, electrical, slack, corners, exceptions, constrained, clocks and
sdc) and placement and routing were run. Drc, lvs, power, ir, gatesim and the
other own checks were not rerun. The macro offsets on OpenROAD's own
extraction reach +6.5 ps, inside the limit but above the ±5 ps aimed at.
