Whole sign-off run
==================

Release 1.6, three levels
-------------------------

A fresh clone of 5a6626a beside the locked limits and bench, with an empty
``HOME`` and its ``build/`` linked to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` in 78 minutes on 15 cores. It built the three
layouts side by side from the committed files and then ran the whole sign-off
and the own checks of each level in turn. Every own check passed, among them
the equivalence of each routed netlist with the RTL (EQUIVALENT at all three
levels), ``make reset-enables`` and ``make crossing-reset``. The record took
the new figures of all three levels::

   SIGNOFF PASS eg_finder: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS eg_finder_1200: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS eg_finder_b8: 30 passed; not applicable: frozen, antenna, levels, record

The 1.08 GHz level, from ``build/signoff_full``::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  faults       16 of 16 items passed
   setup/func/SS 0.024554 ns (at least 0), g_engine[1].u_test.stage_seed[2][0]$_DFF_P_/QN to g_engine[1].u_test.stage_remainder[3][1]$_DFF_P_/D
   hold/func/FF 0.009688 ns (at least 0), g_engine[3].u_gather.tag_valid[5]$_SDFF_PP0_/QN to g_engine[3].u_gather.tag_mask[11]$_DFF_P_/SI
   drop/VDD 0.67943 % (at most 3), 4.76 mV at clkbuf_5_20__f_clk (127.98, 24.03)
   drop/VSS 1.0661 % (at most 3), 7.46 mV at _51064_ (86.454, 98.82)

The derivative's worst hold path, from ``build/signoff_full_b8``::

   hold/func/FF 0.003928 ns (at least 0), tower_last[1] to u_tower_loader.word_last[1]$_DFF_P_/D

==========================  ==================  ==================  =================
Figure                      ``eg_finder``       ``eg_finder_1200``  ``eg_finder_b8``
==========================  ==================  ==================  =================
setup at SS, hold at FF     +24.6, +9.7 ps      +15.6, +9.1 ps      +16.3, +3.9 ps
shift setup at SS           +759.0 ps           +650.9 ps           +785.3 ps
power at TT, workload       50.96 mW            53.79 mW            41.30 mW
register files' power       33.52 mW            33.63 mW            24.41 mW
drop, VDD and VSS           0.68%, 1.07%        0.94%, 1.10%        0.86%, 1.04%
bench slot figure           72                  73                  91
mutants, control mutants    86.7%, 95%          86.7%, 90%          90%, 95%
lines, branches             99.77%, 98.44%      99.77%, 98.73%      99.77%, 98.46%
planted faults              16 of 16            16 of 16            23 of 23
==========================  ==================  ==================  =================

A fresh clone of 9eef64d had run the same command an hour before, in 88
minutes beside a CI run. It built the three layouts byte for byte as above
(the final DEFs, the record and the clock reports are equal) and gave the
same two verdicts for the sixteen-bank levels, but the derivative failed::

   ERROR faults       22 of 23 items passed, 376 s
           error b8_wrap_skipped: patch exited with 1: 1 out of 1 hunk ignored -- saving rejects to file rtl/gather_engine.sv.rej
   SIGNOFF FAIL eg_finder_b8 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The planted fault removed a branch of the gather engine that release 1.6
split in two, so the patch no longer applied. 5a6626a writes it against the
new engine, and ``signoff run --only faults`` then caught all 23.

The clone was then brought to 8286700, which adds only that record, and
``signoff run --release`` of each configuration ran there one after the
other, the first two beside ``make handoff`` for the three levels (38
minutes, every check passed, each hand-off netlist EQUIVALENT)::

   SIGNOFF PASS eg_finder: 31 passed; not applicable: frozen, antenna, levels
   release eg_finder exit 0 after 1239 s
   SIGNOFF PASS eg_finder_1200: 31 passed; not applicable: frozen, antenna, levels
   release eg_finder_1200 exit 0 after 1018 s
   SIGNOFF PASS eg_finder_b8: 31 passed; not applicable: frozen, antenna, levels
   release eg_finder_b8 exit 0 after 1209 s

Each compared the record (16 of 16 figures) and caught every planted fault
including those planted only at a release (17, 17 and 24).

Release 1.5, three levels
-------------------------

A fresh clone of edf5b16 beside the locked limits and bench, with an empty
``HOME`` and its ``build/`` linked to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` in 89 minutes (5,330 s) on 15 cores, beside a CI
run in its first ten minutes. It built the three layouts side by side from
the committed files and then ran the whole sign-off and the own checks of
each level in turn. ``make base-check`` found 1.2.1's final DEF, the patched
DEF of 1.3 and the 1.20 GHz final DEF equal release 1.4's byte for byte, and
the derivative's final DEF equals the one of the project's checkout. The
record added the derivative's rows to ``runs/signoff.csv`` and left the
released levels' as they were. Every own check of the three levels passed::

   SIGNOFF PASS eg_finder: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS eg_finder_1200: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS eg_finder_b8: 30 passed; not applicable: frozen, antenna, levels, record
   signoff exit 0 after 5330 s

The derivative, from ``build/signoff_full_b8``::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       22 of 22 items passed
   setup/func/SS 0.024864 ns (at least 0), g_engine[4].u_test.stage_dividend[3][2]$_DFF_P_/QN to g_engine[4].u_test.stage_remainder[4][13]$_DFF_P_/D
   hold/func/FF 0.00986 ns (at least 0), g_engine[3].u_gather.tag_mask[9]$_DFF_P_/QN to u_read_crossbar.port_data[576]$_DFF_P_/SI
   drop/VDD 0.80957 % (at most 3), 5.67 mV at clkbuf_leaf_8_clk (102.816, 81.27)
   drop/VSS 1.0989 % (at most 3), 7.69 mV at clkbuf_leaf_200_clk (74.898, 80.46)
   bench_slot_cycles 91 (at most 162)
   die_area_um2 16236 (at most 16236)

==========================  ===================  ===================  ===================
Figure                      ``eg_finder``        ``eg_finder_1200``   ``eg_finder_b8``
==========================  ===================  ===================  ===================
setup at SS, hold at FF     +23.0, +9.6 ps       +14.4, +9.8 ps       +24.9, +9.9 ps
shift setup at SS           +788.5 ps            +701.2 ps            +737.2 ps
power at TT, workload       50.54 mW             53.55 mW             41.24 mW
register files' power       33.52 mW             33.62 mW             24.41 mW
drop, VDD and VSS           0.74%, 1.04%         0.80%, 1.05%         0.81%, 1.10%
bench slot figure           72                   73                   91
mutants, control mutants    90%, 90%             90%, 90%             93.3%, 95%
lines, branches             99.76%, 99.37%       99.77%, 99.36%       99.77%, 99.38%
planted faults              18 of 18             15 of 15             22 of 22
==========================  ===================  ===================  ===================

The released levels' figures equal release 1.4's. Beside the locked files
the lock check ran and passed in each level, which is why the released levels
count one more passed check than in the runs below.

``signoff run --release`` of each configuration then ran in the same clone,
one after the other, beside ``make handoff`` for the three levels (1,983 s,
every check passed)::

   SIGNOFF PASS eg_finder: 32 passed; not applicable: antenna, levels
   release eg_finder exit 0 after 1142 s
   SIGNOFF PASS eg_finder_1200: 31 passed; not applicable: frozen, antenna, levels
   release eg_finder_1200 exit 0 after 1052 s
   SIGNOFF PASS eg_finder_b8: 31 passed; not applicable: frozen, antenna, levels
   release eg_finder_b8 exit 0 after 1040 s

Each compared the record (16 of 16 figures) and caught every planted fault
including the release-only late macro clock (19, 16 and 23).

Both released levels with the derivative's bench and model
----------------------------------------------------------

The model and bench of the eight-bank derivative replace the locked ones, and
the RTL now carries the bank-count define, so both released levels ran their
whole sign-off again. A fresh clone of fa19b59, with an empty ``HOME`` and its
``build/`` linked to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` in 66 minutes (3,954 s) on 15 cores, beside a CI run
and a fault run of the derivative. Both layouts were built again from the
committed files: ``make base-check`` found 1.2.1's final DEF, and the patched
DEF of 1.3 and the 1.20 GHz final DEF equal release 1.4's byte for byte. The
record wrote the same figures to ``runs/signoff.csv``, which came out
unchanged, and every own check of both grades passed::

   PASS  frozen       9 of 9 items passed
   PASS  faults       18 of 18 items passed
   SIGNOFF PASS eg_finder: 30 passed; not applicable: lock, antenna, levels, record
   SIGNOFF PASS eg_finder_1200: 29 passed; not applicable: lock, frozen, antenna, levels, record
   signoff exit 0 after 3954 s

==========================  =====================  =====================
Figure                      ``eg_finder``          ``eg_finder_1200``
==========================  =====================  =====================
setup at SS, hold at FF     +23.0 ps, +9.6 ps      +14.4 ps, +9.8 ps
shift setup at SS           +788.5 ps              +701.2 ps
power at TT, workload       50.54 mW               53.55 mW
drop, worst net             1.04%                  1.05%
bench slot figure           72                     73
mutants, control mutants    90%, 90%               90%, 90%
lines, branches             99.76%, 99.37%         99.77%, 99.36%
==========================  =====================  =====================

Every figure equals release 1.4's. The clone had no locked limits beside it,
so the lock check was not applicable, and the release runs with ``--release``
were not repeated.

Release 1.4, both grades
------------------------

A fresh clone of 34c301d, with an empty ``HOME`` and its ``build/`` linked
to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` in 59
minutes (3,565 s) on 15 cores. It built both layouts side by side, then ran
the whole sign-off and the own checks of ``eg_finder`` and then of
``eg_finder_1200``. ``make base-check`` found the rebuilt base's final DEF
equal to 1.2.1's, and the 1.20 GHz final DEF equals the one built in the
project's checkout byte for byte. The clone had no locked limits beside it,
so the lock check was not applicable.

The 1.08 GHz level gave the same items and figures as release 1.3 (+23.0
ps, +9.6 ps, 50.54 mW, 0.74% and 1.04%)::

   PASS  frozen       9 of 9 items passed
   PASS  faults       18 of 18 items passed
   PASS  rebuilt      5 of 5 items passed
   SIGNOFF PASS eg_finder: 30 passed; not applicable: lock, antenna, levels, record

The 1.20 GHz level, from ``build/signoff_full_1200``::

   PASS  rebuilt      5 of 5 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       15 of 15 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eg_finder_1200: 29 passed; not applicable: lock, frozen, antenna, levels, record

Lines from its report::

   setup/func/SS   0.014362 ns (at least 0), g_engine[3].u_gather.tag_valid[5] to g_engine[3].u_gather.sum_energy[16]
   hold/func/FF    0.009806 ns (at least 0), g_engine[1].u_gather.tag_valid[5] to g_engine[1].u_gather.tag_mask[11]/SI
   output_setup/func/SS  0.21201 ns, u_cand_sorter.data_q[52] to cand_data[52]
   total           53.55 mW on the run test=workload, mode func, corner TT
   drop/VDD        0.80314 % (at most 3);  drop/VSS  1.0496 % (at most 3)
   goals           bench_slot_cycles 73 (at most 180), die_area_um2 18057 (at most 24165)
   deck            ran 258 rules on 41 of the die's 204 windows, 0 violations

Every own check of both grades passed in the same run: for the 1.20 GHz
grade the clock report (``runs/clock_report_1200.txt``, every target met),
Vt mix, scan flush of the eight chains, the floorplan checks, the four-state
reset check of the RTL and the layout's netlist, the LEF comparison with
``views/eg_finder.lef`` and the routed netlist EQUIVALENT to the RTL at 30
cycles. ``--record`` added the 14 figures of ``eg_finder_1200`` to
``runs/signoff.csv`` and left those of ``eg_finder`` and both clock reports
unchanged.

A clone of 2927f0e beside the locked limits (the bench and model of 6e49ff0
among them), its ``build/`` linked to that clone's layouts, then ran
``signoff run --release`` of each configuration, one after the other::

   signoff/eg_finder.toml --release, 1,203 s
   PASS  lock         3 of 3 items passed
   PASS  faults       19 of 19 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS eg_finder: 32 passed; not applicable: antenna, levels

   signoff/eg_finder_1200.toml --release, 1,188 s
   PASS  lock         3 of 3 items passed
   PASS  faults       16 of 16 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS eg_finder_1200: 31 passed; not applicable: frozen, antenna, levels

The first release run of ``eg_finder_1200``, in a clone of 5fa59c1, failed
its faults (15 of 16): the release-only ``late_macro_clock`` moved bank 12's
macro by 2.5 ps, under the limit, because that layout's buffers were already
BUFx4. Commit 2927f0e plants a delay cell instead (design review L6), and
the runs above are on it. The 1.08 GHz release run of 5fa59c1 had passed
(32 passed, 1,001 s). ``make handoff`` in the clone of 34c301d passed for
both grades in 1,011 s. Its manifests name 34c301d "with uncommitted
changes", since ``--record`` had rewritten ``runs/signoff.csv`` there.

A last fresh clone of b0bb510, the commit with the records above, ran the
same ``make signoff SIGNOFF_FLAGS=--record`` in 4,107 s, beside a CI run:
``SIGNOFF PASS eg_finder: 30 passed`` (frozen, 18 of 18 faults) and
``SIGNOFF PASS eg_finder_1200: 29 passed`` (15 of 15 faults), every own
check passing, and ``--record`` left ``runs/signoff.csv`` and both clock
reports unchanged. ``make handoff`` then passed for both grades (1,500 s).
CI in a fresh clone of b0bb510 passed in 732 s beside it.

Release 1.3 on the RTL of two grades
------------------------------------

The RTL now takes the speed grade from ``EG_CROSSING_CYCLES``, the
constraints take the period from the grade's mode file, and the base keeps
1.2.1 copies of the shared files that changed. A fresh clone of 2e847fe, with
an empty ``HOME`` and its ``build/`` linked to an empty folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` for the 1.08 GHz level in 42 minutes
(2,537 s) on eight cores, synthesis to GDS and every own check included.
``make base-check`` found the rebuilt base's final DEF equal to 1.2.1's. The
clone had no locked limits beside it, so the lock check was not applicable.
The command gave ``SIGNOFF PASS eg_finder: 30 passed``, every check at the
item count of the run of 0d85890 below, with these lines among them::

   PASS  frozen       9 of 9 items passed
   PASS  faults       18 of 18 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eg_finder: 30 passed; not applicable: lock, antenna, levels, record

``frozen`` again counts 0 cells added, removed, resized or moved and 29 nets
rerouted. Setup (+23.0 ps), hold (+9.6 ps), the worst output (+281.0 ps at
``cand_data[63]``), power (50.54 mW) and drop (0.74% and 1.04%) are those of
the run of 0d85890, and ``--record`` left ``runs/signoff.csv`` and the clock
report as they were. Every own check passed in the same run, the routed
netlist's proof against the current RTL at 27 cycles (EQUIVALENT) among
them, and ``make handoff`` in the same clone then passed every hand-off check
(731 s).

A clone of 4ca88cb beside the locked limits, its ``build/`` linked to that
layout, ran ``signoff run signoff/eg_finder.toml --release`` in 20 minutes
(1,229 s)::

   PASS  lock         2 of 2 items passed
   PASS  faults       19 of 19 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS eg_finder: 32 passed; not applicable: antenna, levels

Release 1.3
-----------

Release 1.3 is the base layout of release 1.2.1 with the functional ECO of
``flow/functional_eco.tcl`` (``runs/eco.rst``). A fresh clone of 0d85890, with
an empty ``HOME`` and its ``build/`` linked to an empty folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` in 48 minutes (2,862 s) on eight cores,
synthesis to GDS and every own check included. ``make base-check`` found the
rebuilt base's final DEF equal to 1.2.1's. The clone had no locked limits
beside it, so the lock check had nothing to compare and was not applicable.
The sign-off command gave::

   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       9 of 9 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       18 of 18 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eg_finder: 30 passed; not applicable: lock, antenna, levels, record

The lines of the checks that the change concerns::

   PASS  frozen       9 of 9 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29
   slack output_setup/func/SS 0.28096 ns, u_cand_sorter.data_q[63]$_DFF_P_/QN to cand_data[63]
   note not a full proof: 566 of 37130 compare points rest on 20000 random cycles

``frozen`` counts 29 rerouted nets: the 28 that the ECO stage unrouted and
``net1140``, a neighbour whose vias near (157.5, 28.5) um the detailed router
moved by under 0.1 um, with its pins unchanged. Setup (+23.0 ps), hold
(+9.6 ps), shift setup (+788.5 ps), power (50.54 mW) and drop (0.74% and
1.04%) equal 1.2.1's within 0.01. The worst output is now ``cand_data[63]``
(+281.0 ps), a timed path since bit 63 left its tie cell. ``--record`` wrote
the power, setup slack, endpoint count, wire length and the synthesized cell
count of the new reference into ``runs/signoff.csv``, and the clock report
gained its section on the ECO's sinks.

Every own check passed in the same run: the clock report (every target met,
hold cells 1.74%), the Vt mix (SLVT 7.77%), the scan flush (chain 6 with
1,621 flops), the floorplan check on the floorplan, placed and ECO layouts
(used and free spares, reach at most 24.4 um), the four-state reset check on
the RTL, its synthesis and the ECO's netlist, the ECO record, the ECO paths at
both corners in both modes, the mask comparison (only M2 to M7 and V1 to V6
differ) and ``make equiv-final`` (EQUIVALENT). ``make handoff`` in the same
clone then passed every hand-off check in 15 minutes (925 s), with the
hand-off netlist EQUIVALENT to the current RTL and the five small views equal
to those committed.

A clone of 3b93007 beside the locked limits, its ``build/`` linked to that
layout, ran ``signoff run signoff/eg_finder.toml --release`` in 20 minutes
(1,203 s)::

   PASS  lock         2 of 2 items passed
   PASS  faults       19 of 19 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS eg_finder: 32 passed; not applicable: antenna, levels

An earlier clone of 5db33b0 failed ``size``, ``equiv`` and ``gatesim``
because ``make signoff`` did not yet build the resynthesized reference,
``rebuilt`` on the two Liberty views, which were then updated, and one fault,
whose build failed in extraction after it moved a cell. 0d85890 mends all
three.

Release 1.2.1
-------------

Release 1.2.1 is the layout of release 1.2 with the one-bit stage arrays of
the cluster test declared counting down (commit 2121c7a, ``runs/rtl_proof.rst``).
A fresh clone of 2b03602, with an empty ``HOME`` and its ``build/`` linked to
an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` in 27 minutes
(1,605 s) on eight cores. Its synthesized netlist and final DEF equal those of
1.2 byte for byte, and ``--record`` left ``runs/signoff.csv`` and the clock
report as they were. The sign-off command gave::

   PASS  rebuilt      5 of 5 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       14 of 14 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eg_finder: 29 passed; not applicable: lock, frozen, antenna, levels, record

The RTL proof's lines::

   pass registers 11091 of 11677 registers' next states proved equal to the RTL
   pass random 0 differences from the RTL in 64 random runs of 20000 cycles
   note not a full proof: 586 of 37127 compare points rest on 20000 random cycles

Every figure of the report equals that of 1.2 below (setup +23.0 ps, hold
+9.6 ps, 50.53 mW, drop 0.74% and 1.04%, mutants 27 of 30 and 18 of 20), and
every own check passed again with the same figures, ``make equiv-final``
included (EQUIVALENT).

``make handoff`` in the same clone then passed every hand-off check in 8.2
minutes. A clone of 2126263 beside the locked limits, its ``build/`` linked to
that layout, ran ``signoff run signoff/eg_finder.toml --release`` in 18
minutes (1,083 s)::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  faults       15 of 15 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS eg_finder: 31 passed; not applicable: frozen, antenna, levels

Every other check passed as in the run above.

Release 1.2
-----------

Release 1.2 is the layout of commit a8e7fac. A fresh clone of that commit,
with an empty ``HOME`` and its ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` in 31 minutes (1,883 s) on eight
cores, with a self-test of the hand-off checks running beside it in the
project's checkout for three of them. The final DEF equals the checkout's bit
for bit. The sign-off command gave::

   PASS  rebuilt      5 of 5 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  grid         7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  rtl          5 of 6 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       14 of 14 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN eg_finder (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, antenna, levels, record

The lock, frozen, antenna and levels lines read N/A as in 1.1. The RTL
proof's registers item is the one row of ``signoff/pending``::

   fail registers: 16 of 11613 registers' next states differ from the RTL: g_engine[3].u_test.stage_saturated[1], ...
   note: 1 registers of the final netlist have no partner: g_engine[3].u_test.stage_saturated[5]

Its solver wrote no counterexample, the same failure came in a run of this
check alone on the layout with the 645 spare cells taken out, and the same
run's equivalence proved the routed netlist equal to the synthesized one in
all 11,581 registers. That synthesized netlist is 1.1's bit for bit. The own
check ``make equiv-final``, RTL against the routed netlist with the registers
free, gave EQUIVALENT in the same run.

Lines of the report::

   setup/func/SS   0.022974 ns, u_slot_control.cfg[22] to g_engine[4].u_test.s1_ep_low[21]/D
   hold/func/FF    0.009584 ns, g_engine[2].u_gather.tag_mask[9] to u_read_crossbar.port_data[422]/SI
   setup/shift/SS  0.78851 ns, u_cfg_sync.held[43] to u_cfg_sync.cfg_shadow[43]/D
   output_setup/func/SS 0.29962 ns, u_cand_sorter.data_q[21] to cand_data[21]
   port_skew/func/SS/clk 0.012211 ns (at most 0.046295), 0 of 376 port registers over
   slew/func/SS    0 pins over; worst scan_enable_buffer_1_9/A 0.277 ns (at most 0.32)
   drop/VDD        0.74357 % (at most 3), 5.2 mV at clkbuf_leaf_124_clk (74.898, 14.85)
   drop/VSS        1.0357 % (at most 3), 7.25 mV at _50170_ (74.25, 101.52)
   power           50.53 mW on the run test=workload, mode func, corner TT
   mutants         27 of 30 caught (90%), control 18 of 20 (90%)
   faults          14 of 14 planted faults caught by the own checks
   goals           die_area_um2 18057 (at most 24165), bench_slot_cycles 72

Every own check passed in the same run: the clock report (insertion at most
250.9 ps and skew 30.4 ps at the slow corner, 153.4 and 29.1 ps at the fast
one, every macro within 6.0 ps of the flop mean, hold cells 1.74% of the cell
area), the Vt mix (SLVT 7.77% of 46,341 cells), the scan flush of all eight
chains, the floorplan check (die 18,057 um2, 852 of 2,555 M7 tracks
reserved, 11,390 M7 signal shapes off them, 43 spare clusters with every type
within 23.4 um of every core point), the four-state reset check on the RTL
and the synthesized netlist, and ``make equiv-final``. ``make handoff`` then
passed every hand-off check in 528 s, and its five small views equal those
in ``views/``.

``signoff run signoff/eg_finder.toml --release`` in a clone of b55e675 beside
the locked limits, on the build of that fresh clone, took 21 minutes (1,284 s)
and gave::

   PASS  lock         3 of 3 items passed
   FAIL  rtl          5 of 6 items passed
   PASS  faults       15 of 15 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL eg_finder (not signed off): 30 passed; failed: rtl; not applicable: frozen, antenna, levels

A release run takes no pending row, so the RTL proof's tool item fails it.
Every other check passed, the lock among them, the record compared with the
fresh clone's ``runs/signoff.csv``, and all 15 planted faults, the
release-only one too, were caught.

Release 1.1
-----------

Release 1.1 is the layout of commit bcbcabe. A fresh clone of that commit,
with an empty ``HOME`` and its ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` in 23 minutes (1,371 s) on eight cores:
synthesis and the layout to GDS, the hand-off views that the rebuilt check
compares, ``signoff run signoff/eg_finder.toml`` and then the project's own
checks. The sign-off command gave::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       13 of 13 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eg_finder: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock line is left out above: it read N/A, because the clone has no
locked copy beside it. The layout is the same, bit for bit, as the one built
in the project's own checkout at the same commit.

Lines of the report::

   setup/func/SS   0.02177 ns, g_engine[1].u_test.stage_seed[2][1] to g_engine[1].u_test.stage_remainder[3][0]/D
   hold/func/FF    0.007329 ns, u_tower_loader.write_data[113] to u_bank_2.u_sram.u_macro/wdata_in[49]
   setup/shift/SS  0.77833 ns, u_status_sync.held[7] to u_status_sync.copies[7]/D
   output_setup/func/SS 0.2317 ns, u_cand_sorter.data_q[52] to cand_data[52]
   port_skew/func/SS/clk 0.010416 ns (at most 0.046295), 0 of 375 port registers over
   slew/func/TT    27.718 ps (at most 60) on the clock pins, 0 of 11547 pins over
   slew/func/SS    0 pins over; worst u_cfg_sync.held[17]/SI 0.2837 ns (at most 0.32)
   drop/VDD        0.55914 % (at most 3), 3.91 mV at u_bank_4.u_sram.u_macro
   drop/VSS        0.65071 % (at most 3), 4.55 mV at u_bank_4.u_sram.u_macro
   power           50.65 mW on the run test=workload, mode func, corner TT
   mutants         27 of 30 caught (90%), control 18 of 20 (90%)
   faults          13 of 13 planted faults caught by the own checks
   goals           die_area_um2 24165 (at most 24165), bench_slot_cycles 72

The notes are those of release 1.0 below, with 587 of 36,857 compare points of
the RTL proof left to random cycles. Every own check passed in the same run:
the clock report (``runs/clock_report.txt``: insertion at most 259.6 ps and
skew 27.1 ps at the slow corner, 148.0 and 14.1 ps at the fast one, every
macro within 5.0 ps of the flop mean on both readings at both corners, the 193
clock gates listed, the gate enables' worst setup slack 32.0 ps and hold slack
62.4 ps, hold cells 1.97% of the cell area), the Vt mix (SLVT 8.28% of 46,095
cells), the scan flush of all eight chains (96 bits each, none wrong), the
floorplan check (51.73% utilization placed, 986 of 2,957 M7 tracks reserved,
13,342 M7 signal shapes off them, no signal above M7) and the four-state reset
check on the RTL and the synthesized netlist, which also found every gate
enable known at the end of the reset and no unknown gate output or
register-file clock after it.

Release run of 1.1
~~~~~~~~~~~~~~~~~~

``signoff run signoff/eg_finder.toml --release`` ran in a fresh clone of
commit 872718b, which holds this record, placed beside the locked limits and
given the built files of the clone above (17.5 minutes). A first release run,
in a clone of 39ba593, failed its faults check: the late macro clock fault
sized down only LVT buffers, and bank 12's leaf buffer is now SLVT, so the
fault found nothing to plant. Commit 872718b lets it take any Vt, and the
run gave::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       14 of 14 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS eg_finder: 31 passed; not applicable: frozen, antenna, levels

Release 1.0
-----------

Release 1.0 is route-11, commit ee21e8a. A fresh clone of that commit, with an
empty ``HOME`` and its ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` in 22 minutes on eight cores: synthesis
and the layout to GDS, the hand-off views that the rebuilt check compares,
``signoff run signoff/eg_finder.toml`` (15.5 minutes) and then the project's
own checks. ``make handoff`` followed in 8 minutes. The sign-off command gave::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       12 of 12 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eg_finder: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock line is left out above: it read N/A, because the clone has no
locked copy beside it.
In the project's own checkout, on the same layout (the same final DEF),
``signoff run signoff/eg_finder.toml --only lock,placement,design,bench,goals``
passed the lock and both goals (die area 24,165 um2, at most 24,165;
``bench_slot_cycles`` 72, at most 162).

Lines of the report
-------------------

::

   setup/func/SS   0.022984 ns, u_slot_control.cfg[14] to g_engine[2].u_test.s1_ep_high[20]/D
   hold/func/FF    0.006694 ns, scan_in[1] to u_bank_1.rdata_q[39]/SI
   setup/shift/SS  0.76933 ns, u_cfg_sync.held[22] to u_cfg_sync.cfg_shadow[22]/D
   output_setup/func/SS 0.23786 ns, u_cand_sorter.list_et[141] to scan_out[6]
   port_skew/func/SS/clk 0.010965 ns (at most 0.046295), 0 of 375 port registers over
   slew/func/TT    28.82 ps (at most 60) on the clock pins, 0 of 11531 pins over
   slew/func/SS    0 pins over; worst hold4902/Y 0.3068 ns (at most 0.32)
   drop/VDD        1.9467 % (at most 3), 13.6 mV at u_bank_4.u_sram.u_macro
   drop/VSS        2.2511 % (at most 3), 15.8 mV at u_bank_3.u_sram.u_macro
   power           136.1 mW on the run test=workload, mode func, corner TT
   mutants         28 of 30 caught (93.3%), control 18 of 20 (90%)
   coverage        lines 842 of 844 (99.76%), branches 312 of 314 (99.36%)
   rebuilt         views/ equal to the views built from the layout (5 of 5)
   faults          12 of 12 planted faults caught by the own checks
   goals           die_area_um2 24165 (at most 24165), bench_slot_cycles 72

Its notes say what it did not judge in full:

* Paths that touch ``fakeregfile_64x64`` rest on its typical-only timing view,
  and power and drop on its Liberty power plus the specification's 1.0 mW a
  macro. Those figures are estimates.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
* The DRC deck ran on 50 of the die's 247 windows. Further draws on the same
  layout are listed below.
* The proof against the RTL left 593 of 36,775 compare points (sums in the
  gather engines among them) to 20,000 random cycles, which found no
  difference. That part is not a full proof.

Own checks
----------

Every one of the project's own checks passed in the same ``make signoff``: the
clock report (``runs/clock_report.txt``: insertion at most 266.5 ps and skew
26.7 ps at the slow corner, 158.4 and 21.7 ps at the fast one, every macro
within 5.6 ps of the flop mean on the late edge and 5.0 ps on the midpoint at
both corners, hold cells 1.71% of the cell area), the Vt mix (SLVT 8.38% of
46,111 cells), the scan flush of all eight chains (96 bits each, none wrong),
the floorplan check on the floorplan, placed and final layouts (outline, 51.70%
utilization placed, pin sides, macro orientation, 986 of 2,957 M7 tracks
reserved and 12,615 M7 signal shapes off them, no signal above M7, chains) and
the four-state reset check on the RTL and the synthesized netlist.

Release run
-----------

``signoff run signoff/eg_finder.toml --release`` ran twice on the layout of
route-11. The first ran in the same clone of ee21e8a after ``make handoff``
(16 minutes) and gave ``SIGNOFF PASS`` with 30 checks passed, all 13 planted
faults caught (the slow clock report fault included) and the main figures
equal to the record just written. The lock was again not compared there. The
second ran in a fresh clone of c55cae0, which holds the record, placed beside
the locked limits and given the built files of the first clone (15 minutes)::

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  crossings    5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS eg_finder: 31 passed; not applicable: frozen, antenna, levels

Further DRC draws
-----------------

Four more draws of 50 windows each ran on the final layout of route-11 with
``signoff run signoff/eg_finder.toml --only drc --seed N``. Each judged the
GDS against the database and the deck's rules, and each passed. The same draws
had passed on route-10.

=======  ======  ===========================================================
Seed     Result  Markers in rules that stock blocks also break (not judged)
=======  ======  ===========================================================
default  PASS    28,460 in 14 rules (the whole run)
2        PASS    30,730 in 15 rules
3        PASS    27,795 in 15 rules
4        PASS    26,639 in 15 rules
5        PASS    28,751 in 15 rules
=======  ======  ===========================================================

The draws overlap, so they cover less than all 247 windows, and the rest of
the die was not checked by the deck.
