Release notes
=============

Release 1.6
-----------

Release 1.6 mends the resets of the two clock-domain crossings in all three
levels. Up to release 1.5 ``rst_any`` and ``prst_any``, which carry the AND of
both reset ports into ``clk`` and ``pclk`` for the crossings' handshake
registers, were asserted asynchronously, and they sat in the enables of the
configuration shadow, the held buses and the status copies, which they do not
clear. Either port falling close before a clock edge could leave the shadow
or the copies with a mixture of two sets (``doc/design_review.rst``, X1 and
X2). The figures below are from the sign-off run of commit 5a6626a in
a fresh clone.

The RTL
~~~~~~~

``rst_any`` and ``prst_any`` come from ``reset_sync_clocked``, a ``sync_2ff``
on the domain's clock with the same test-mode bypass, so they assert as well
as release on that clock. No register that a reset port does not clear takes
an enable that the port reaches between clock edges: the tower input and
write gates and the track input gate take no reset, the gather engines load
their addresses, rows and tower masks on seed and grant alone, and the APB
write enable takes no reset (X3). ``make reset-enables`` checks that
structurally on the RTL of each level, and ``make crossing-reset`` drops each
reset port close before the edges of both clocks through a configuration
transfer and through status copies and fails on any watched enable that moves
between edges. Both fail on release 1.5's RTL and pass now. The function at
the ports is unchanged and the least reset length stays 4 ``pclk`` and 8
``clk`` cycles (``doc/plan.rst``, Resets). The released netlists of both
grades are those of this RTL (``make released-netlists``).

The layouts
~~~~~~~~~~~

The change reaches five modules, more than a metal-only change on the base of
1.2.1 could carry, so the 1.08 GHz grade is now laid out from the current RTL
as the 1.20 GHz grade is, on the released outline and pin places, and all
three levels were laid out again. The functional ECO of 1.3, the base RTL and
their own checks stay in the tree (``flow/functional_eco.tcl``,
``base/rtl``, ``scripts/eco_record.py``, ``scripts/compare_masks.py``); they
run at commit 91c0791. Every level's ECO now reads the parasitics for each
corner and repairs hold to 7 ps, the derivative keeps every signal pin where
its release 1.5 abstract has it, and the reset ports have an input delay of 0
in function (``runs/reset_crossings.rst``).

The three layouts at sign-off, against release 1.5 (paths through the
register files, power and drop are estimates on the macro's typical-only
model):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``eg_finder``
     - ``eg_finder_1200``
     - ``eg_finder_b8``
   * - setup at SS, hold at FF (ps)
     - +24.6, +9.7 (1.5: +23.0, +9.6)
     - +15.6, +9.1 (1.5: +14.4, +9.8)
     - +16.3, +3.9 (1.5: +24.9, +9.9)
   * - shift setup at SS (ps)
     - +759.0
     - +650.9
     - +785.3
   * - workload power at TT (mW)
     - 50.96 (1.5: 50.54)
     - 53.79 (1.5: 53.55)
     - 41.30 (1.5: 41.24)
   * - static drop, VDD and VSS
     - 0.68%, 1.07%
     - 0.94%, 1.10%
     - 0.86%, 1.04%
   * - hold cells of the cell area
     - 1.96% (1.5: 1.74%)
     - 2.47% (1.5: 2.51%)
     - 2.0001% (1.5: 1.92%)
   * - clock insertion and skew at SS (ps)
     - 254.8, 33.1
     - 254.3, 32.3
     - 239.4, 24.7
   * - SLVT share of the cells
     - 7.49%
     - 11.19%
     - 9.81%

Sign-off
~~~~~~~~

A fresh clone of 5a6626a beside the locked limits, with an empty ``HOME``,
ran ``make signoff SIGNOFF_FLAGS=--record`` in 78 minutes on 15 cores and
gave ``SIGNOFF PASS`` for ``eg_finder`` (30 passed, 16 of 16 planted faults),
``eg_finder_1200`` (30 passed, 16 of 16) and ``eg_finder_b8`` (30 passed, 23
of 23). Every own check of the three levels passed, and each routed netlist
is equivalent to the RTL. ``signoff run --release`` of each configuration in the same
clone, lock, faults and record compared, gave ``SIGNOFF PASS eg_finder: 31
passed`` (17 of 17 faults), ``SIGNOFF PASS eg_finder_1200: 31 passed`` (17 of
17) and ``SIGNOFF PASS eg_finder_b8: 31 passed`` (24 of 24), and ``make
handoff`` passed for all three. ``runs/signoff.rst``
gives the runs.

Known weaknesses of this release: the derivative's hold slack is +3.9 ps on
``tower_last[1]``, the hold cells take 2.47% of the cell area at 1.20 GHz and
2.0001% in the derivative, over the plan's 2%, the hand-off SDC check allows
5 ps, and branch coverage fell to 98.4% because three implicit ``else``
branches behind the tower and track gates cannot be reached (README, Open
items).

Views
~~~~~

All three levels' views are new (``views/``, ``views/1200``, ``views/b8``).
Every pin keeps its edge and layer, and the 1.08 and 1.20 GHz abstracts keep
the released outline, pins and free M7 tracks (``make compare-lef``). The
hand-off SDC names the reset ports with an input delay of 0 in function, and
its reference pins are chosen against the project's own at both corners.

Release 1.5
-----------

Release 1.5 signs off three levels of ``eg_finder`` from one tree. The
1.08 GHz grade (``eg_finder``) is release 1.3 and the 1.20 GHz grade
(``eg_finder_1200``) is release 1.4's, both with their layouts, views and
figures unchanged. The eight-bank derivative (``eg_finder_b8``) is new: the
function, ports, clocks and pin sides of the 1.08 GHz grade with eight
``fakeregfile_128x64`` tower banks in place of sixteen 64-word ones, nine
register files in all, on a die of 154.980 x 104.760 um (16,236 um2), 10%
under release 1.2's, and ``ID`` 0x45471002. The figures below are from the
release run of commit edf5b16 in a fresh clone.

The RTL, the bench and the lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The define ``EG_TOWER_BANKS`` (16 unless set) selects the bank wrapper, the
loader's mapping, the arbiters' twelve requesters, the engines' rotated read
order and the crossbar's selects (``doc/interface.rst``, The eight-bank
derivative). At sixteen banks ``rtl/`` synthesizes to both released netlists
byte for byte, which CI checks (``make released-netlists``). The
derivative's RTL is frozen since fb355e0. The bench and model of 633fb4d are
locked, and the derivative's locked limits hold its die goal at 16,236 um2.
Its workload's slot is 91 cycles of 162 and the model's worst-case search
finds 103 (``make slot-search``).

The derivative's layout
~~~~~~~~~~~~~~~~~~~~~~~

Eight banks stand in one row on the north edge, the track store on the south
edge beside the track pins, with the released pin sides, a third of the M7
tracks reserved, M8 and M9 for power and 47 spare clusters. The bank columns
step by 0.432 um, so that every bank's pins stand against the M5 tracks as
bank 0's do, and the derivative's ECO reads the parasitics for each corner and
repairs hold to 7 ps (``runs/b8_closure.rst``). The route, ECO, final, view
and clock-report scripts take the level's list of register-file masters, and
the released levels' DEFs and views came out byte for byte after the change.

At sign-off the derivative has +24.9 ps setup at SS, in the closeness
divider, and +9.9 ps hold at FF, no router or deck violation, 41.2 mW of
workload power at TT with 24.4 mW in the nine register files (against 50.5
mW and 33.5 mW with seventeen in release 1.3), and a static drop of 0.81% on
VDD and 1.10% on VSS (estimates, with the register files' 1.0 mW each).
Insertion is 243.6 ps, skew 22.9 ps, the 18 macro clock pins lie within
4.9 ps of the flop mean, hold cells take 1.92% of the cell area and SLVT
7.94% of the cells. The bench gives 91 cycles on the workload, mutants 28 of
30 and 19 of 20, lines 99.77% and branches 99.38%, and the 22 planted faults
of the level are caught.

Sign-off
~~~~~~~~

A fresh clone of edf5b16 beside the locked limits and bench, with an empty
``HOME``, ran ``make signoff SIGNOFF_FLAGS=--record`` for the three levels in
5,330 s: ``SIGNOFF PASS eg_finder: 31 passed``, ``SIGNOFF PASS
eg_finder_1200: 30 passed`` and ``SIGNOFF PASS eg_finder_b8: 30 passed``,
each with every own check passing. ``make base-check`` found 1.2.1's DEF, and
the patched DEF of 1.3 and the 1.20 GHz final DEF equal release 1.4's byte
for byte. ``--record`` added the derivative's rows to ``runs/signoff.csv``
and left the released levels' as they were. ``signoff run --release`` of
each configuration in the same clone then gave ``SIGNOFF PASS`` (32, 31 and
31 passed, with 19, 16 and 23 planted faults caught, lock and record
compared), and ``make handoff`` passed for all three levels in 1,983 s. CI
passed from a fresh clone of 8de6c10 in 621 s. ``signoff/pending`` is empty.
``runs/signoff.rst`` gives the runs. The commits after edf5b16 add the proof
of mutant 102 (``make mutant-proof``) and the records.

Views
~~~~~

``make GRADE=b8 handoff`` writes the derivative's views into
``build/eg_finder_b8/handoff`` and checks them as the released levels' are,
with ``make GRADE=b8 compare-pin-sides`` against ``views/eg_finder.lef`` in
place of the whole-abstract comparison of the 1.20 GHz grade. The LEF, both
Liberty models and both SDC files are committed under ``views/b8`` and
compared by the derivative's own ``[[rebuilt]]`` entries. The GDS, the routed
netlist, both SPEF files and the database stay in the hand-off folder with
their manifest, as for the released levels. The cell is ``eg_finder``.
Every signal pin keeps its released edge and layer, but the order along the
west, south and east edges is the derivative's own, and
``doc/integration.rst`` (The eight-bank derivative) gives what differs at the
top.

Release 1.4
-----------

Release 1.4 of ``eg_finder`` comes in two speed grades from one RTL. The
1.08 GHz grade (level ``eg_finder``) is release 1.3: the same layout, views
and figures. The 1.20 GHz grade (level ``eg_finder_1200``) runs the core clock
at 833.3 ps, 30 cycles a bunch crossing, one event every 180 cycles, and
reads ``ID`` as 0x45470102. It has the function, ports, outline, pins and pin
order of release 1.3, so the top places either grade in the same slot. The
figures below are from commit 34c301d and its sign-off run in a fresh clone.

The RTL and the bench
~~~~~~~~~~~~~~~~~~~~~

The define ``EG_CROSSING_CYCLES`` (27 unless set) gives every frame, slot,
walk and request-window constant, and each grade's design file sets it for
the RTL and the bench. At 27 cycles the current RTL synthesizes to the
netlist of release 1.3 byte for byte. At 30 the E/p products take copies of
the thresholds beside each engine, the closeness divider carries 3p through
its six steps, and the track store's input register loses its redundant
enable, all at the same latency (``runs/grade_1200_trial.rst``). The bench
and the model take the define too and are locked from commit 6e49ff0.

The 1.20 GHz layout
~~~~~~~~~~~~~~~~~~~

The grade is laid out from synthesis by the flow of release 1.3 on the
floorplan of release 1.2 (163.512 x 110.430 um, the macro places, 43 spare
clusters, the grid and the M7 reservation), with every signal pin placed
where the released abstract has it (``flow/settings/pin_places.tcl``). The
scripted ECO stage on the routed database balances the macro clocks and
repairs on extracted wires. ``runs/grade_1200_closure.rst`` records the runs.

At sign-off the grade has +14.4 ps setup at SS and +9.8 ps hold at FF, no
router or deck violation, 53.6 mW of workload power at TT and a static drop
of 0.80% on VDD and 1.05% on VSS (estimates, with the register files' 1.0
mW each). Insertion is 269.2 ps, skew 26.6 ps, the macro clock pins lie
within 5.5 ps of the flop mean, hold cells take 2.51% of the cell area
(over the plan's 2%), and SLVT 9.54% of the cells.

Sign-off
~~~~~~~~

A fresh clone of 34c301d with an empty ``HOME`` ran ``make signoff
SIGNOFF_FLAGS=--record`` for both levels in 3,565 s: ``SIGNOFF PASS
eg_finder: 30 passed`` and ``SIGNOFF PASS eg_finder_1200: 29 passed``, each
with every own check passing, and ``make handoff`` then checked both grades'
views. ``--record`` added the 1.20 GHz level's rows to ``runs/signoff.csv``
and left the 1.08 GHz level's as they were. ``signoff run --release`` of
each configuration in a clone of 2927f0e beside the locked limits gave
``SIGNOFF PASS`` (32 and 31 passed, lock, faults and record included), after
the 1.20 GHz late macro clock fault was made strong enough for that layout
(design review L6). A fresh clone of b0bb510 gave both ``SIGNOFF PASS``
verdicts again with the record unchanged, and ``make handoff`` passed for
both grades. ``runs/signoff.rst`` gives the runs.

Views
~~~~~

``make GRADE=1200 handoff`` writes the grade's views into
``build/eg_finder_1200/handoff`` and checks them as release 1.3's are, with
the LEF comparison against ``views/eg_finder.lef`` added. The LEF, both
Liberty models and both SDC files are committed under ``views/1200`` and
compared by the grade's own ``[[rebuilt]]`` entries. The cell is
``eg_finder`` in both grades. ``doc/integration.rst`` (Speed grades) gives
what differs at the top.

Release 1.3
-----------

Release 1.3 of ``eg_finder`` defines bit 63 of the candidate word as
``truncated`` and reads ``ID`` as 0x45470002. It is the layout of release
1.2.1 changed in metal only: twelve spare cells take the new logic and 28
nets are routed again, and no cell is added, removed, moved or resized. The
layout is built from commit 0d85890, and later commits add only records and
documents.

The change
~~~~~~~~~~

Bit 63 is 1 in all 16 words of a packet whose event left more than 16
survivors for the sort, and 0 in every word of any other packet. Survivors are
the candidates that reached the duplicate table by the end of the slot and
survive there, so tracks that an overrun dropped are not counted
(``OVERRUNS`` counts those). Bits 62:58 stay zero, an all-zero word stays all
zero, and every other field, cycle and register is unchanged. ``ID`` 0x45470002
tells software that bit 63 is defined (``doc/interface.rst``).

In the RTL the sorter clears a flag at each walk start and on reset, and sets
it on a kept fetch while its list already holds 16 (``rtl/cand_sorter.sv``).
The RTL of 1.2.1's sorter and APB block stays under ``base/rtl``, so the base
is synthesized and laid out as in 1.2.1, and the current RTL is synthesized
with the same settings as the reference that the ECO's netlist is proved
against.

The patch
~~~~~~~~~

``flow/functional_eco.tcl`` (``make functional_eco``) starts from the rebuilt
base's final database once ``make base-check`` has found the base's final
DEF equal to the one of 1.2.1 (SHA-256
3dc4e2806e16056ee02fd78acad168b47835a2a7e3cae989ab25390ad5d90148, the
hand-off DEF in the table of release 1.2 below). It connects the spares of
``flow/settings/functional_eco.tcl``, moves four base pins, destroys the wires
of every touched net and routes them again (incremental global route, then
detailed route), checks that no cell moved or changed, and writes the
database, DEF, netlist and SPEF. A second run gives the same DEF.

* The flag is a spare ``DFFHQNx1`` in cluster 20 on the clock leaf of
  ``data_q[63:58]``, with the reset and walk start folded into its D. It joins
  chain 6 between ``data_q[63]`` and ``data_q[60]`` through a spare AO22 and
  inverter on ``scan_en`` from cluster 19.
* Bit 63 keeps its own base register, ``u_cand_sorter.data_q[63]``, whose D
  moves from its tie cell to the flag ANDed with the output select. Each of
  ``data_q[63:58]`` had a register of its own in 1.2.1; the ``same_signal``
  of the views comes from equal arcs (design review rows E1 and F1).
* The ID read moves from bit 0 to bit 1 through a NOR2 (cluster 17) and an
  AOI22 with an inverter (cluster 19), on the D pins of ``read_q[0]`` and
  ``read_q[1]``.
* Clusters 20 and 17 are the nearest. Cluster 19 gives the cells whose use
  in 20 or 17 would have put the free spares' reach over 25 um.

``runs/eco.rst`` lists every spare with its place, function, nets and
distance, every rerouted net with its wire and layers before and after, the
timing of the new paths and the reach left.

Changed masks
~~~~~~~~~~~~~

The GDS of 1.2.1 and 1.3, compared layer by layer (``make compare-masks``),
differ on M2 to M7 and V1 to V6 only: 12 masks. Every layer below M1, M1, V7,
M8, V8, M9 and the pin and label layers are equal.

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
       ``HOME``: synthesis to GDS with the base check and the ECO, the whole
       sign-off run, the own checks
     - 0d85890
     - ``SIGNOFF PASS``, 30 passed; own checks pass
     - 48 minutes on eight cores (``runs/signoff.rst``). ``frozen`` passed
       (0 cells added, removed, resized or moved, 29 nets rerouted), 18 of 18
       planted faults caught, ``make equiv-final`` EQUIVALENT
   * - ``make handoff`` in the same clone
     - 0d85890
     - every check passes
     - 15 minutes (925 s)
   * - ``signoff run signoff/eg_finder.toml --release`` in a clone beside the
       locked limits, on the layout of the run above
     - 3b93007
     - ``SIGNOFF PASS``, 32 passed
     - 20 minutes (1,203 s); lock passed, 19 of 19 planted faults caught,
       the record compared (16 of 16)
   * - ``make ci`` through ``.ci/run``, fresh clone, empty ``HOME``
     - 0d85890
     - passes
     - 8.3 minutes (499 s)
   * - the same sign-off in a fresh clone of 5db33b0
     - 5db33b0
     - ``SIGNOFF FAIL``
     - ``size``, ``equiv`` and ``gatesim`` found no resynthesized reference,
       ``rebuilt`` found the two Liberty views changed, and one fault's
       build failed; 0d85890 builds the reference, carries the new views and
       mends the fault

``make views-update`` was needed for the two Liberty models, which
``cand_data[63]``'s new arcs change. The LEF and both SDC views are unchanged.

The bench's changed checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check of the 1.2.1 bench stays. Three changed with the two rules:

.. list-table::
   :header-rows: 1
   :widths: 30 20 22 28

   * - Check
     - 1.2.1
     - 1.3
     - Rule
   * - the ``ID`` read in every run
     - 0x45470001
     - 0x45470002
     - ``ID`` reads 0x45470002
   * - expected candidate words
     - bits 63:58 zero
     - bit 63 set in all 16 words above 16 survivors, bits 62:58 zero
     - bit 63 ``truncated``
   * - the model's survivor set
     - every track of the event
     - tracks whose result reached the table by slot cycle 160
     - survivors counted as the packet counts them

No existing run overruns, so the third row changes no expected word. New
directed cases, each of which fails when its stimulus misses its intended
counts: 16 survivors; 17 survivors (with the 17th at the last index, lowest or
highest ET); 17 passing of which 16 survive; 32 passing of which 16 survive;
24 passing of which 10 survive; 32 and 17 of equal ET; packets right after a
truncated one, an empty event among them; two framing-error packets after
truncated ones, then 16 survivors; a core reset at seven points of a
truncated event before a 16-survivor packet; and the ID read. The bench with
the 1.2.1 checks fails every run on the new RTL (0 of 12).

Views and checksums
~~~~~~~~~~~~~~~~~~~

SHA-256 of the hand-off folder that ``make handoff`` built in the fresh clone
of 0d85890 (its ``manifest.txt``, which names that commit "with uncommitted
changes", because ``--record`` had rewritten ``runs/signoff.csv`` there). The
GDS merge writes the date into the file, so a rebuilt GDS has another hash
with the same content. The five small views equal those in ``views/``. The
DEF is the ECO's, and the base's final DEF stays that of 1.2.1 (3dc4e280...).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``eg_finder.gds``
     - ad787ed5539539166295593d24b47c313907b79cd6d5c625aec64699e77f5627
   * - ``eg_finder.odb``
     - 0738a9236385115c80171628a6eb281b4580e87e95009eab82ff3f9a621e29e9
   * - ``eg_finder.def``
     - 0480fae8bb1c42f5cbf981ee8f82a36e908d97bf8a94aaad6acd539bda0e1843
   * - ``eg_finder.lef``
     - 8c94e1d4986f1c4bd9730a2fcf10a4d947bc785353cac5d9948f30d826348673
   * - ``eg_finder_slow.lib``
     - 23646785006c639fdfccae7b9b1e44d9f392195c374618f6346bb15528921b28
   * - ``eg_finder_fast.lib``
     - b52c39e0c4ef0a8d7a3482528a468db6fe0aac4fa75ad09128e69e648eb145d0
   * - ``eg_finder.v``
     - 7f93b8283d216a39b2a06b332d6947ee8a58ffa2c9841586acbb0cdac9fc18a6
   * - ``eg_finder_slow.spef``
     - 074ef09fc8f1fca627958028d62eed5f85bccab94763818a9e0eac4ed47031ed
   * - ``eg_finder_fast.spef``
     - 4affecc9d5a587810aedd9d160c10bb13bbf2241d57dde4f784fa91a60b0ef93
   * - ``eg_finder_func.sdc``
     - 7b1eac8f7d8edeaa72e0d6c25967f6ce0dd579a9abacc90d54b6d01fac836408
   * - ``eg_finder_shift.sdc``
     - f0a83b5b8954296aebc13f22c13864ef684ff45d2410620863c591ead1d98c2d
   * - ``clock_report.txt``
     - 5c6453f23772a14e63172c6cd29149516c26e44f33db4275b444e978bc023065

The hand-off checks found the register files empty in the GDS, the LEF in
agreement with the ECO's DEF (852 reserved M7 tracks open), every port's slack
through the models within the tolerance of flat timing at both corners, both
SDC files read back with nothing unmatched, and the netlist EQUIVALENT to the
current RTL.

What stays open
~~~~~~~~~~~~~~~

Nothing is pending. Open, and listed in the README:

* The bench's overrun case fails on its intent, since no port stimulus can
  overrun a slot with six engines, so bit 63 in an overrun is checked in the
  model only (design review row F5).
* A missing reset clear of the flag cannot be seen at the ports. The
  four-state reset check of the layout's netlist covers it.
* The chain tracers accept the spare multiplexer only with its enable through
  buffers.
* As in 1.2.1: mutant survivor 12 is equivalent in function mode,
  register-file writes during scan shift are checked by no test, the DRC deck
  runs on sampled windows, ASAP7 has no LVS deck, and the register-file
  figures are estimates.

Release 1.2.1
-------------

Release 1.2.1 of ``eg_finder`` is the routed block of release 1.2 signed off.
Its layout is that of commit a8e7fac byte for byte, built again from commit
2b03602, and it differs from 1.2 by three declarations of the RTL (commit
2121c7a). Every figure and every view other than the dated GDS equals 1.2's,
so a top level that took the 1.2 views keeps them.

The cause and the fix
~~~~~~~~~~~~~~~~~~~~~

Sign-off's proof of the 1.2 routed netlist against the RTL had found no
partner for ``g_engine[3].u_test.stage_saturated[5]`` and reported 16 next
states unequal. Run alone on the netlist of every stage of the 1.2 build, the
proof failed on the floorplan netlist (engine 4), passed after placement, and
failed from the clock tree on (engine 3). With another seed it passed on the
routed netlist. No layout step renamed, merged or inverted a register in
these cones. The three one-bit stage arrays of the cluster test were declared
counting up (``[DIVIDE_STAGES]``), and the check's RTL reader flattens them
with stage 5 at bit 0, so its pairing by name joined the wrong stages of
``stage_saturated``. Whether it then paired them by value depended on its
random draw. Declared ``[DIVIDE_STAGES-1:0]``, bit k is stage k. Synthesis
gives the 1.2 netlist byte for byte, so no layout stage ran again, and the
proof passes on the floorplan, placement, tree and routed netlists of 1.2
(``runs/rtl_proof.rst``, design review row V1).

Checks and verdicts
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Run
     - Commit
     - Verdict
     - Time, notes
   * - ``signoff run ... --only rtl`` on the netlist of each stage of the 1.2
       build, RTL of 1.2, then of 1.2.1
     - a8e7fac, 2121c7a
     - 1.2: fail on 2_floorplan and 4_cts to final, pass on 3_1 and 3_place;
       1.2.1: pass on all four run
     - 6 to 9.5 minutes each, eight side by side (``runs/rtl_proof.rst``)
   * - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
       ``HOME``: synthesis to GDS, the whole sign-off run, the own checks
     - 2b03602
     - ``SIGNOFF PASS``, 29 passed; own checks pass
     - 27 minutes on eight cores (``runs/signoff.rst``), 14 of 14 planted
       faults caught. The final DEF equals 1.2's byte for byte, and the record
       and the clock report came out unchanged. The lock was not compared
       there, because the clone has no locked copy beside it.
   * - ``make handoff`` in the same clone
     - 2b03602
     - every check passes
     - 8.2 minutes; every view equals 1.2's but the GDS, whose merge writes
       the date
   * - ``signoff run signoff/eg_finder.toml --release`` in a clone beside the
       locked limits, on the layout of the run above
     - 2126263
     - ``SIGNOFF PASS``, 31 passed
     - 18 minutes (1,083 s); lock passed, 15 of 15 planted faults caught,
       the record compared (16 of 16)
   * - ``signoff run --only lock,design,bench`` in clones of 1.2 and 1.1
       beside the locked limits, each built from its commit first
     - a8e7fac, bcbcabe
     - ``SIGNOFF PARTIAL``, lock, design and bench pass, for both
     - build to GDS on four threads 9.7 minutes (1.2) and 8.0 minutes (1.1),
       then 59 s and 52 s for the checks; each final DEF equals its
       release's byte for byte

``make views-update`` was not needed, since no view changed. ``make ci``
through ``.ci/run`` in a fresh clone of 6d415da with an empty ``HOME``
passed in 6.5 minutes (388 s).

Views and checksums
~~~~~~~~~~~~~~~~~~~

The hand-off folder of the fresh clone of 2b03602 (its ``manifest.txt``,
which names that commit) has the SHA-256 sums of release 1.2 below for every
file but the GDS, whose sum is
31df9d608d39e68ff4b81bd62dcf3489438a44df5a9d8878701420137efd0da8.

What stays open
~~~~~~~~~~~~~~~

Nothing is pending. The limits of 1.2 below remain: mutant survivor 12 is
equivalent in function mode, register-file writes during scan shift are
checked by no test, the spares were not exercised by a metal-only change, the
DRC deck runs on sampled windows, ASAP7 has no LVS deck, and the register-file
figures are estimates.

Release 1.2
-----------

Release 1.2 of ``eg_finder`` is the routed block built from commit a8e7fac.
It puts the RTL of release 1.1 on a die of 163.512 x 110.430 um (18,057 um2),
25.3% under the 24,165 um2 of 1.1, and adds 43 clusters of spare cells for
metal-only changes. Every target of the specification and the plan is met
with the same or more slack, but the release is not signed off: sign-off's
proof of the routed netlist against the RTL fails on this netlist and is
listed in ``signoff/pending`` as a tool item, with the equivalence of the
routed netlist against the RTL in its place. Later commits add only records
and documents, so every commit from a8e7fac on rebuilds the same layout.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The processor carries twelve of these blocks, so the region's footprint had
become the block's largest cost, and a late functional fix needed new base
layers. The RTL did not change.

* Outline. Three outlines at 3:2 were judged at placement and global route
  (18,057, 16,917 and 15,654 um2). All routed globally without overflow, and
  the largest was chosen because the others broke a rule set beforehand on
  hold cells or utilization (``runs/outline.rst``). The core is 159.192 x
  106.110 um, the pin channels are 5.4 um and keep their rows, with one tap
  each, and the banks stand at a pitch of 13.77 um (``doc/plan.rst``).
* Spare cells. 43 clusters of 15 cells (645 cells, 73.4 um2): inverters,
  buffers, NAND, NOR, AND-OR and OR-AND gates, a multiplexer as AO22 with an
  inverter, and two plain flops, each cluster on its own tie cell, made after
  the chains are stitched and kept from every repair. The floorplan check
  reports each type's reach (at most 23.4 um, limit 25 um) and fails on a
  layout without them (fault ``spares_removed``).
* Clock tree. The macro buffer pairs tap the tree at a fixed depth, three
  buffers below the clock port: in the shallower tree of the smaller core a
  fixed count of levels above the leaf reached the root or a net 22 ps late.
  Every macro pin lies within 6.0 ps of the flop mean at both corners.
* Hold cells. Setup repair had taken the HB delay cells as small buffers; they
  are now freed for hold repair alone. Hold cells fell from 1.97% to 1.74% of
  the cell area.
* Checks. The floorplan check holds the die to 18,100 um2 (fault
  ``die_area_setting``, which replaces ``utilization_setting``) and lets the
  channel rows take cells. ``make equiv-final`` joined the own checks.
  ``make cell-area`` gives the cell area by class.
* The review finding on mutant survivor 12 was worked: the mutant holds only
  the macro's ``wen_in`` pin and is equivalent in function mode, so the access
  comparison passes on it and its target is listed as a miss, while a
  held-open write gate is caught (``runs/mutants.rst``).

Against 1.1 (both whole sign-off runs) the block has 246 more standard cells,
645 of them spares, 63.4 um2 more cell area, 403 fewer hold cells, setup slack
+23.0 ps (1.1: +21.8 ps), hold slack +9.6 ps (+7.3 ps), 14.2% less wire
(291,747 um) and 50.5 mW of workload power (50.7 mW). The static drop rose to
0.74% on VDD and 1.04% on VSS (0.56% and 0.65%), and the fast-corner clock
skew to 29.1 ps (14.1 ps).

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
     - a8e7fac
     - ``SIGNOFF OPEN``, 28 passed, open: rtl; own checks pass
     - 31 minutes on eight cores (``runs/signoff.rst``), 14 of 14 planted
       faults caught. The final DEF equals the checkout's bit for bit. The
       lock was not compared there, because the clone has no locked copy
       beside it.
   * - ``make handoff`` in the same clone: every view, the manifest and the
       hand-off checks
     - a8e7fac
     - every check passes
     - 8.8 minutes; the five small views equal ``views/``
   * - ``make views-update`` in the project's checkout, then the same layout
     - a8e7fac
     - five views taken into ``views/``
     - the rebuilt check of the run above compared them (5 of 5)
   * - ``make handoff-check-test`` in the project's checkout
     - 510ea07
     - passes
     - each hand-off check fails on its planted fault
   * - ``signoff run signoff/eg_finder.toml --release`` in a clone beside the
       locked limits, on the layout of the first run
     - b55e675
     - ``SIGNOFF FAIL``, 30 passed, failed: rtl
     - 21 minutes; lock passed, 15 planted faults caught, the record
       compared. A release run takes no pending row, so the open RTL proof
       fails it.
   * - ``make ci`` through ``.ci/run``, fresh clone, empty ``HOME``
     - bb3e20c
     - passes
     - 6.0 minutes (357 s)

Views and checksums
~~~~~~~~~~~~~~~~~~~

SHA-256 of the hand-off folder that ``make handoff`` built in the fresh clone
of a8e7fac (its ``manifest.txt``). The manifest names the commit "with
uncommitted changes", because ``--record`` had rewritten ``runs/signoff.csv``
in that clone. The GDS merge writes the date into the file, so a rebuilt GDS
has another hash with the same content. The five small views equal those in
``views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``eg_finder.gds``
     - f58bb8db1800b2a8d93a27267cedf54dda49bf58e04bdb685a3757a99405bb80
   * - ``eg_finder.odb``
     - 3d5708fed6b6036ded2a04ba5d81b44c096ece7a9be1e806f71f4a8e440ee91c
   * - ``eg_finder.def``
     - 3dc4e2806e16056ee02fd78acad168b47835a2a7e3cae989ab25390ad5d90148
   * - ``eg_finder.lef``
     - 8c94e1d4986f1c4bd9730a2fcf10a4d947bc785353cac5d9948f30d826348673
   * - ``eg_finder_slow.lib``
     - 1d22e477ec7b6a5d31429507757b3dabe530c3a2a79dc0b535e3eb524f4c5452
   * - ``eg_finder_fast.lib``
     - ced469469b4c8348d0d148319e35dffa69d685f90ddcf5d89333db4ea7b163d7
   * - ``eg_finder.v``
     - 5bc499966309fb5455d169de033b8a6a133705d997d740ad76f43d3f7e54688f
   * - ``eg_finder_slow.spef``
     - 5412e09d6fe49b5d594ee2a049c351e4a39c1bc0d6e99616433230aa740aaf5d
   * - ``eg_finder_fast.spef``
     - 269c145349e2addf40d61a6ac95037f304ea90ada4b46a307a4c5846a289d915
   * - ``eg_finder_func.sdc``
     - 7b1eac8f7d8edeaa72e0d6c25967f6ce0dd579a9abacc90d54b6d01fac836408
   * - ``eg_finder_shift.sdc``
     - f0a83b5b8954296aebc13f22c13864ef684ff45d2410620863c591ead1d98c2d
   * - ``clock_report.txt``
     - c13a79cb2544dd1be8d856830818f283deaa8ea80f99ac9a10b56e2cae8bef2f

The hand-off checks of that build found the register files empty in the GDS,
the LEF's 501 ports, die, covers and 852 reserved M7 tracks in agreement with
the final DEF, every port's slack through the models within the tolerance of
flat timing at both corners, both SDC files read back with nothing unmatched,
and the netlist equivalent to the RTL.

What stays open
~~~~~~~~~~~~~~~

* Sign-off's RTL proof (``signoff/pending``, a tool item): on the routed
  netlist it finds no partner for ``g_engine[3].u_test.stage_saturated[5]``
  and reports 16 next states unequal without a counterexample, with or
  without the spare cells. The own equivalence of the routed netlist with the
  RTL stands in (EQUIVALENT), and sign-off proves the routed netlist equal to
  the synthesized one, which is that of 1.1 bit for bit.
* Mutant survivor 12 is equivalent in function mode, and register-file writes
  during scan shift are checked by no test.
* The spares were not exercised by a metal-only change, and the macros' write
  masks keep one tie cell a pin.
* The items of 1.1 below otherwise remain, with the DRC deck on sampled
  windows, no LVS deck, and the register-file figures estimates.

Release 1.1
-----------

Release 1.1 of ``eg_finder`` is the routed block built from commit bcbcabe. It
gates the clocks of the 17 register files, which took the workload power at
the typical corner from 136.0 mW to 50.7 mW, under the target of 70 mW, with
the outline, pins, power grid, M7 reservation and every other target kept.
Later commits add only the records of its runs and documents, so every commit
from bcbcabe on rebuilds the same layout.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The sign-off power report of release 1.0 gave 136.1 mW on the workload run,
and 118.1 mW of it in the register files. Each ``fakeregfile_64x64`` had
``rclk`` and ``wclk`` tied to the core clock, and the kit's Liberty charges
1.345 pJ for every edge on each, whether the macro reads, writes or neither.
The RTL was changed after its freeze for that reason:

* Each register-file clock pin has its own clock gate, enabled by the port's
  ``ren`` or ``wen``, the same net that drives ``ren_in`` or ``wen_in``
  (commit ee7a5f9). The bank read registers load only in the cycle after a
  read. No port, register or cycle changes, which the locked testbench, the
  gate-level simulation of the routed netlist, the three-cycle read assertion
  and a comparison of every register-file read and write with 1.0 show
  (``runs/register_file_reads.rst``).
* The design review gained rows G1 to G5 (``doc/design_review.rst``).
* The clock tree hangs each macro's two gates (SLVT ``ICGx4``) on its pair of
  buffers, sized from RVT to SLVT. Every macro pin lies within 5.0 ps of the
  flop mean at both corners, insertion is at most 259.6 ps and skew 27.1 ps,
  and the clock report lists all 193 gates with their arrivals.
* The four-state reset check also requires every gate enable known after the
  reset and no unknown gate output or register-file clock after it, with a
  planted fault of its own. The scan flush and the hand-off equivalence read
  the new cells.

Against 1.0 (the records of both whole sign-off runs and the flow's final
reports) the block has 50 more clock gates and 17 fewer standard cells after
layout (44,895), since the tree needs fewer buffers, 7.0 um2 more cell area
and 427 more hold cells (1.97% of the cell area against 1.71%, within the 2%
budget). Setup slack fell from +23.0 to +21.8 ps
and hold slack rose from +6.7 to +7.3 ps. The wire length grew by 0.5% to
339,867 um.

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
     - bcbcabe
     - ``SIGNOFF PASS``, 29 passed; own checks pass
     - 23 minutes on eight cores (``runs/signoff.rst``), 13 of 13 planted
       faults caught. The lock was not compared there, because the clone has
       no locked copy beside it.
   * - ``make handoff`` in the same clone: every view, the manifest and the
       hand-off checks
     - bcbcabe
     - every check passes
     - 7.4 minutes
   * - ``make views-update`` in the project's checkout, then the same layout
     - bcbcabe
     - five views taken into ``views/``
     - the rebuilt check of the run above compared them (5 of 5)
   * - ``signoff run signoff/eg_finder.toml --release`` in a clone beside the
       locked limits, on the layout of the first run
     - 872718b
     - ``SIGNOFF PASS``, 31 passed, lock passed
     - 17.5 minutes, 14 planted faults caught, the record compared
   * - ``make ci`` through ``.ci/run``, fresh clone, empty ``HOME``
     - 39ba593
     - passes
     - 6.4 minutes
   * - ``signoff run --only lock,design,bench`` in a clone of release 1.0
       beside the locked limits
     - ee21e8a
     - ``SIGNOFF PARTIAL``, 3 passed (lock, design, bench)
     - 34 s; release 1.0 stays buildable from its commit

Views and checksums
~~~~~~~~~~~~~~~~~~~

SHA-256 of the hand-off folder that ``make handoff`` built in the fresh clone
of bcbcabe (its ``manifest.txt``). The manifest names the commit "with
uncommitted changes", because ``--record`` had rewritten ``runs/signoff.csv``
in that clone. The GDS merge writes the date into the file, so a rebuilt GDS
has another hash with the same content. The five small views equal those in
``views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``eg_finder.gds``
     - 0b6699dc3f3a8ea4116182a6c04853a7e0134e6ce8c747ca4002c4b7a855df10
   * - ``eg_finder.odb``
     - 766ef82f3e0b70811169594275fedc3ca18c2a8fa8be0103c279bc833d1d49bb
   * - ``eg_finder.def``
     - 320c03bfdc843e6c88b325f1f4e7b2e9c907b2da9c1fae11f3317c747702629c
   * - ``eg_finder.lef``
     - ec11e6b32b3f013b08bde685625c272b07453d02914844f841ed66eaa3b63693
   * - ``eg_finder_slow.lib``
     - ce09ef552727eb862a857ccdb1f11fb72d027154d984721cf11a4bfe705415b2
   * - ``eg_finder_fast.lib``
     - 666c564a2a43361c2cba970eed89ab762faa4fdf2397a21aff6a32ea12203bda
   * - ``eg_finder.v``
     - 1122a352af8bcc24869a35d85d2f3ef09a9e26ecdf2a990e488a8fb7b9d2fcc0
   * - ``eg_finder_slow.spef``
     - d1dfb05b26b4b3e76b0b2aace1eb91eb3cafd073f42f085e080d47319b498708
   * - ``eg_finder_fast.spef``
     - e5460b442559c401f121fa547dadef112f90047d415d57507583b97afe06654d
   * - ``eg_finder_func.sdc``
     - f307c3cb2105b64b9c5e4c89f68ef0382255b916ea8b56c6816df3f9301a3885
   * - ``eg_finder_shift.sdc``
     - 95a8a45f9895c599cf78027ab4a4fec5633139fcd64686e4442fa3d46af44c94
   * - ``clock_report.txt``
     - f535704f5d5769408b1b23b834af0196abbd6771ed1d6a97ddc0de43c7c86c4b

The hand-off checks of that build found the register files empty in the GDS,
the LEF's 501 ports, die, covers and 986 reserved M7 tracks in agreement with
the final DEF, every port's slack through the models within the tolerance of
flat timing at both corners (worst +2.07 ps optimistic, -13.11 ps pessimistic
at ``pwdata[10]``), both SDC files read back with nothing unmatched, and the
netlist equivalent to the RTL.

What stays open
~~~~~~~~~~~~~~~

Nothing is pending in ``signoff/pending``. The open items of 1.0 below remain,
with the RTL proof now leaving 587 of 36,857 compare points to random
simulation and the fast hold slack at +7.3 ps on a register file's write
data. Also:

* The power includes the specification's fixed 1.0 mW a macro (17.0 mW), and
  the register-file figures rest on their abstract Liberty, so they are
  estimates.
* The engines' test pipelines are still clocked in every cycle. Gating them
  took the hold cells to 2.5% and more of the cell area (``runs/power.rst``).
* Hold cells are at 1.97%, just inside the 2% budget.
* A new mutant survivor holds a write gate open, which only the power shows
  (``runs/mutants.rst``).

Release 1.0
-----------

Release 1.0 of ``eg_finder`` is the routed block of route-11, built from commit
ee21e8a. It is one flat ASAP7 block of 189.216 x 127.710 um with 17
``fakeregfile_64x64`` register files and 44,912 standard cells after layout,
signed off at 1.08 GHz on the core clock and 100 MHz on the APB and scan
clocks. The commits after it up to ef2935f add only the records of its runs
and documents, so each of them rebuilds the same layout.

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
