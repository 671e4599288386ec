Release notes
=============

Release 1.0
-----------

Release 1.0 of ``eg_finder`` is the routed block of route-11, built from commit
ee21e8a. It is one flat ASAP7 block of 189.216 x 127.710 um with 17
``fakeregfile_64x64`` register files and 44,912 standard cells after layout,
signed off at 1.08 GHz on the core clock and 100 MHz on the APB and scan
clocks. Later commits add only the records of its runs and documents, so every
commit from ee21e8a on rebuilds the same layout.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Where
   * - RTL, one module a file
     - ``rtl/``, listed in ``design.json``; frozen at commit 993a203
   * - testbench, reference model, four-state reset bench
     - ``tb/``
   * - constraints of the functional and scan shift modes
     - ``constraints/``
   * - synthesis, floorplan, power grid, scan, placement, clock tree,
       routing, ECO and view scripts
     - ``flow/``, ``tools/`` (what names the tools), ``Makefile``
   * - own checks and their bad inputs
     - ``scripts/``, ``tests/cases/``, ``tests/faults/``
   * - sign-off configuration and the specification's limits
     - ``signoff/``
   * - specification, interface, design review, integration notes
     - ``doc/``
   * - run records, the clock report and the sign-off record
     - ``runs/``
   * - committed hand-off views (LEF, Liberty at both corners, both SDCs)
     - ``views/``

The GDS, routed database, netlist and SPEF are built files. ``make handoff``
writes them, with the small views, into ``build/eg_finder/handoff``.

Checks and verdicts
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Run
     - Commit
     - Verdict
     - Time, notes
   * - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
       ``HOME``: synthesis to GDS, the whole sign-off run, the own checks
     - ee21e8a
     - ``SIGNOFF PASS``, 29 passed; own checks pass
     - 22 minutes on eight cores (``runs/signoff.rst``). The lock was not
       compared there, because the clone has no locked copy beside it.
   * - ``make handoff`` in the same clone: every view, the manifest and the
       hand-off checks
     - ee21e8a
     - every check passes
     - 8 minutes
   * - ``signoff run signoff/eg_finder.toml --release`` on that layout
     - ee21e8a
     - ``SIGNOFF PASS``, 30 passed
     - 16 minutes, 13 planted faults caught, the record compared
   * - ``signoff run signoff/eg_finder.toml --release`` in a clone beside the
       locked limits, on the same layout
     - c55cae0
     - ``SIGNOFF PASS``, 31 passed, lock passed
     - 15 minutes, 13 planted faults caught, the record compared
   * - ``make ci`` through ``.ci/run``, fresh clone, empty ``HOME``
     - ee21e8a
     - passes
     - 5.4 minutes
   * - ``signoff run --only drc --seed N`` for N = 2 to 5 on route-11
     - ee21e8a layout
     - each passes
     - ``runs/signoff.rst``

The main figures are in the README's targets table, from the first run above.
Setup slack is +23.0 ps at the slow corner and hold slack +6.7 ps at the fast
one, the clock reaches every sink within 266.5 ps with 26.7 ps of skew, and the
static drop is 1.95% on VDD and 2.25% on VSS (an estimate).

Views and checksums
~~~~~~~~~~~~~~~~~~~

SHA-256 of the hand-off folder that ``make handoff`` built in the fresh clone
of ee21e8a (its ``manifest.txt``). The manifest names the commit "with
uncommitted changes", because ``--record`` had rewritten ``runs/signoff.csv``
in that clone. The GDS merge writes the date into the file, so a rebuilt GDS
has another hash with the same content; every other file was rebuilt
bit-identical. The five small views equal those in ``views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``eg_finder.gds``
     - 2d0df30095c3776273ea0162251fe12d17bb108f3eb3f4011b8eac8c930f8566
   * - ``eg_finder.odb``
     - 6078cdd5b2ad882453667074768153d337e8da11d732d316e48cad541248725a
   * - ``eg_finder.def``
     - 6db73136714588d80d92ff728edc30d9a0124e6faadfd3e029c9eb2605de8774
   * - ``eg_finder.lef``
     - d659473151d0d584da0a0d5ceff09813baae3e6be557d04bdc0296662eea035c
   * - ``eg_finder_slow.lib``
     - 054ad8279ec207a3ede726b72d6af23c6251cec352e7b4e9f5bb44168c1698f0
   * - ``eg_finder_fast.lib``
     - 53f18abed3a9adfec4891df6eda02da454824d2c9a69ac34117307aaf0a77569
   * - ``eg_finder.v``
     - 90f32d8baa4b614b55752fe2e49ef630dfc31a0bc7d7c49f24c538c3b052fb42
   * - ``eg_finder_slow.spef``
     - f08da5ecceef7938b9791371c75f89c2dfe315ae68f964da0abdd596fd8e9719
   * - ``eg_finder_fast.spef``
     - 004ca5fade2e75e6686920a8608aee36cbf97c8b0b2f558b5bf7bdd42a3c114c
   * - ``eg_finder_func.sdc``
     - d154255d4b20e4d1e2a612224dabb65ca05513dd82070663043ab5ac822ce381
   * - ``eg_finder_shift.sdc``
     - ad18754da2fe2d8b10cef79d527f27982b0902e2043bd73bae5fc034b448049d
   * - ``clock_report.txt``
     - 3b4c1962c18b7dccc48c0df32ec0f360663fb678c45e82641edb23d962768db8

The hand-off checks of that build found the register files empty in the GDS,
the LEF's 501 ports, die, covers and 986 reserved M7 tracks in agreement with
the final DEF, every port's slack through the models within the tolerance of
flat timing at both corners (worst +0.80 ps optimistic, -13.83 ps pessimistic at
``pwdata[15]``), both SDC files read back with nothing unmatched and within
2.3 ps of the project's constraints, and the netlist equivalent to the RTL.

Changes since route-10
~~~~~~~~~~~~~~~~~~~~~~

* The ECO balances the macro clocks on the measure that the clock report
  judges, and the report reads the SPEF for each corner. Every macro is now
  within 5.6 ps of the flop mean by both timers at both corners, where bank 8
  was at -9.8 ps (``runs/macro_clock_timers.rst``).
* ``make handoff`` builds every view with a manifest and checks each against
  the block, and sign-off compares the committed views.
* Every own check has a sign-off fault. The floorplan check also reads the
  signal wiring on M7 and above, and the reset check also runs on the netlist.
* The specification fixes the grant order and the bench predicts
  ``SLOT_CYCLES`` after every event. The seed-2 mutant draw now catches 26 of
  30.
* The locked limits hold the die area at most 24,165 um2, which the layout
  meets.

What stays open
~~~~~~~~~~~~~~~

Nothing is pending in ``signoff/pending``. These weaknesses and estimates
remain, as the README lists them:

* Sign-off's proof of the netlist against the RTL leaves 593 of 36,775 compare
  points to random simulation.
* The hold slack at ``scan_in[1]`` is +6.7 ps at the fast corner.
* DRC runs on sampled windows, so part of the die is unchecked even with the
  further draws.
* ASAP7 has no LVS deck, and the register files are black boxes.
* Every figure that involves the register files rests on their typical-only
  model and is an estimate.
* The timing models are up to 13.8 ps pessimistic on the APB hold arcs, and
  their clock-to-output arcs carry no derate.
* The reset check sees a clock gate left shut by the reset only on the
  netlist.
* The design has about 45,000 standard cells, under the planned 50,000.
