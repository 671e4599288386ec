Reset crossings and the layouts of release 1.6
===============================================

Cause
-----

Both crossings' handshake registers took ``rst_any`` and ``prst_any``, the AND
of the two reset ports carried into ``clk`` and ``pclk`` by ``reset_sync``,
which asserts asynchronously. Those two resets also sat in enables of
registers that they do not clear: ``copy`` in ``cfg_sync`` (the shadow's clock
gate and ``cfg_arrived``), ``start`` and ``load`` (the two held buses) and
``copy`` in ``status_sync`` (the 66 copy registers). A port falling close
before an edge of the other domain's clock moved such an enable inside the
setup window, so that the shadow or the copies could keep some old bits and
take some new ones. With ``presetn`` alone the core then applied thresholds
that software never wrote.

A structural check of the RTL (``make reset-enables``) then looked for every
register, clock-gate enable and register-file pin that a reset port reaches
between clock edges and that the port does not clear. On release 1.5's RTL
(commit 91c0791) it found 38 such items under ``rst_n`` and 5 under
``presetn``: besides the crossings, the four tower input gates, the four
tower write gates and the track input gate opened on the core reset in front
of registers without reset, and the six gather engines' addresses, rows and
tower masks had ``!rst`` in their load enables. After the crossing resets were
clocked it also found the APB write enable, whose ``!prst`` term reached
``cfg_sync``'s dirty flag, which only the clocked ``prst_any`` sets.

Fix
---

``rst_any`` and ``prst_any`` come from ``reset_sync_clocked``, a ``sync_2ff``
on the domain's clock with the test-mode bypass of ``reset_sync``, so they
assert and release only at that clock's edges (commit 186213c). The gates
without a reset register behind them take no reset (186213c, f41bd69), the
engines load those registers on seed and grant alone, and the APB write
enable takes no reset (45eb53c). ``doc/plan.rst`` (Resets) derives the least
reset length again: 3 T_pclk + 2 T_clk = 31.9 ns against the 40 ns of four
``pclk`` cycles.

Both reset ports now also reach the D pins of the crossing resets' first
stages. The first placement of each level stopped on two unconstrained
endpoints there::

  Warning: There are 2 unconstrained endpoints.
    u_prst_any_sync.u_sync.meta$_SDFF_PP0_/D
    u_rst_any_sync.u_sync.meta$_SDFF_PP0_/D
  Error: place.tcl, 59 place: unconstrained endpoints

In function the ports get an input delay of 0, under the same bounds of one
core period with the hold check removed (e686bd9).

Tests
-----

========.. list-table:: Layouts of release 1.6 (setup / hold, ps)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Layout
     - global route
     - final
     - sign-off
     - hold cells
   * - 1.08 GHz, first, ECO of release 1.5
     - not kept
     - hold +5.7
     - not run
     - not kept
   * - 1.20 GHz, first, ECO of release 1.5
     - not kept
     - hold +5.5
     - not run
     - not kept
   * - 1.08 GHz, final
     - +14.7 / +10.0
     - +18.6 / +6.7
     - +24.6 / +9.7
     - 1.96%
   * - 1.20 GHz, final
     - +9.0 / +10.1
     - +10.3 / +10.1
     - +15.6 / +9.1
     - 2.47%
   * - eight banks, own pins, taps at depth 3
     - not kept
     - not kept
     - not run
     - 1.50%, clock report FAIL
   * - eight banks, own pins, taps at depth 2
     - not kept
     - not kept
     - not run
     - 2.45%
   * - eight banks, release 1.5 pins, taps at depth 2
     - not kept
     - not kept
     - not run
     - 2.98%
   * - eight banks, final: release 1.5 pins, taps at depth 3
     - +10.8 / +10.0
     - +11.8 / +1.8
     - +16.3 / +3.9
     - 2.0001%

Every final layout has no overflow at global route and no router or deck
violation at sign-off. The ECO of each final layout read +10.1 to +10.3 ps of
hold with the parasitics of each corner (+9.8 ps at 1.08 GHz), where the
final stage's single reading is lower. "Not kept" marks a figure of a layout
that was replaced before its record was written.

The first full layouts, with the ECO of releases 1.3 and 1.4 (parasitics read
once for both corners, hold repaired to 5 ps), ended at +5.7 and +5.5 ps of
hold in the final stage's report at 1.08 and 1.20 GHz, where the derivative's
ECO, which reads the parasitics for each corner and repairs to 7 ps, had
given its release-1.5 layout 3 ps more at sign-off. Every level's ECO now
does the same (ff3005e).

The derivative's first layout let the pin placer order its pins again (344
of its 501 signal pins moved along their edges from release 1.5's) and
tapped banks 3 to 6 off the output of one leaf buffer, which the tree reached
about 5 ps later than its neighbours. With the largest buffer sizes those four
macros stayed 11 to 18 ps after the flop mean, and the clock report failed
them against the plan's 10 ps::

  FAIL: u_bank_3.u_sram.u_macro clock pins +17.4 ps from the clk flop mean at slow, over 10 ps

Tapping the macro clocks one level nearer the clock port (5b53a6f) balanced
every macro within 5.1 ps at the tree stage, but the macros then shared less
of their clock path with the flops that write them, and about 800 macro
inputs took hold cells: 2.45% of the cell area with the placer's pins and
2.98% with release 1.5's, over the plan's 2%. The derivative now keeps every
signal pin where its release 1.5 abstract has it
(``flow/settings/pin_places_b8.tcl``, 2dfb903) and taps at depth 3 as
before (6a55e9b). With those pins the tree gives every macro within 3.5 ps
of the flop mean and the hold cells take 2.0001% of the cell area, just
over the plan's 2%.

The hand-off SDC counts the port budgets from a register pin of the layout,
and its check compares them with the budgets of the project's constraints,
which count from the register nearest the mean midway arrival at each
corner. On the new layouts the registers within 0.5 ps of that mean span 4.1
to 4.7 ps of late arrival at SS, so which of them the project takes moves its
budgets by up to that much. The hand-off's pin is now the ungated register
nearest the middle of those registers' early and late ranges (deab8ba), the
port timing check reads the reset ports' delays, written without ``-min`` or
``-max``, as both (42f0423), and the check allows 5 ps in place of 3 ps, the
range and the pin's distance from its middle (7279621). The derivative with
release 1.5's pins differed by 3.15 ps under the old tolerance.

Not checked
-----------

Zero-delay simulation shows when an enable moves, not what a register does
when it moves inside the setup window. The structural check reads the RTL
in function only (``test_mode`` and ``scan_en`` low), and its three-valued
simulation is pessimistic, so every finding was read and mended rather than
waived.
