RTL proof on the 1.2 layout
===========================

Release 1.2 met every figure, but the sign-off command's proof of the routed
netlist against the RTL (the ``rtl`` check) failed on one engine. The cause
was a declaration in the cluster test, not a layout step. Three one-bit stage
arrays counted up, and the check's RTL reader gave their flattened bits the
reverse of the netlist's stage numbers. Release 1.2.1 declares them counting
down. The synthesized netlist does not change by a single byte, so the 1.2
layout stands as it was, and the proof now passes on it.

The failure
-----------

The whole sign-off run of 1.2 (fresh clone of a8e7fac) gave::

   fail registers: 16 of 11613 registers' next states differ from the RTL: g_engine[3].u_test.stage_saturated[1], ...
   note: 24 registers of the RTL have no partner: g_engine[5].u_test.s1_ep_high[3], ...
   note: 1 registers of the final netlist have no partner: g_engine[3].u_test.stage_saturated[5]

and ``points.txt`` in the check's folder held, besides 566 points left to
the random runs::

   unmatched registers g_engine[3].u_test.res[14]
   ...
   unmatched registers g_engine[3].u_test.res[25]
   differs registers g_engine[3].u_test.stage_saturated[1]
   ...
   differs registers g_engine[3].u_test.stage_saturated[4]
   only in the final netlist: g_engine[3].u_test.stage_saturated[5]

The twelve ``res`` bits are the closeness field, which the last stage's
saturated flag forces to 0xFFF. The 24 RTL registers without a partner
(``s1_ep_high[3:0]`` of each engine) are bits that synthesis removes as
constant. They are listed in passing runs too and play no part here.

The check's folder shows two reads of the RTL. Next to ``read_slang-written``
(the RTL as written) it holds ``read_slang-optimised`` (the RTL after coarse
synthesis), made 80 s after the first one, and the report comes from that
second read. The 1.1 run, which passed, has only the first read. We did not
read the command's own code, so we take from these folders only that the
check gave up on the first read and tried again.

First stage that fails
----------------------

The check was run alone (``signoff run ... --only rtl -j 2``, each with its own
``--out``) on the netlist of every stage of the 1.2 build. Each run used a
copy of ``signoff/eg_finder.toml`` whose ``def`` names the stage's DEF, in a
scratch clone. No locked file was touched. DEFs of the global-route and ECO
stages were written from their databases. All eight ran side by side.

.. list-table::
   :header-rows: 1
   :widths: 26 40 12 22

   * - Stage's netlist
     - Flow step
     - Verdict
     - Engine without partner
   * - 2_floorplan
     - synthesized netlist with taps, before scan
     - fail
     - 4
   * - 3_1_global_place
     - scan flops, timing-driven placement, chains
     - pass
     -
   * - 3_place
     - ties, spare cells, repair, detailed placement
     - pass
     -
   * - 4_cts
     - clock tree, setup and hold repair
     - fail
     - 3
   * - 5_1_grt
     - global route, repair
     - fail
     - 3
   * - 5_2_route
     - detailed route
     - fail
     - 3
   * - 5_3_eco
     - macro clock balancing
     - fail
     - 3
   * - final
     - fill, spare cells kept
     - fail
     - 3

The failing runs took 553 to 568 s and the passing ones 360 to 365 s. The
netlist of the floorplan is the synthesized one, which no layout step has
touched, and it fails. Placement passes, and every stage from the clock tree
on fails. The verdict therefore does not follow any one step, and the engine
that it names moves from 4 to 3.

The same check with ``--seed 2`` passed on both the final netlist (11,004
registers proved, 583 points on random runs) and the placement netlist
(11,007 proved). With the RTL unchanged, the verdict depends on the check's
random draw.

What the layout did in the cone
-------------------------------

The routed netlists of 1.1 (bcbcabe) and 1.2 were compared in the fan-in and
fan-out of ``g_engine[3].u_test.stage_saturated[1..5]`` and ``res[14..25]``.
Every register keeps its instance name, its cell family (SDFH, output QN), its
output net and its polarity. No register was merged, cloned or renamed, and
no tie cell or scan mux entered the cones. The differences are all buffering,
sizing and scan order.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Cells in 1.2, not in 1.1
     - Where
     - Step
   * - INV pair ``rebuffer415``, ``rebuffer416``
     - ``stage_saturated[5]`` QN to ten closeness gates
     - timing-driven global placement
   * - HB1 ``hold5345``
     - ``stage_saturated[5]`` QN to ``res[22]`` and ``res[25]``
     - hold repair after the tree
   * - HB cells ``hold5628``, ``hold5560``
     - D of ``stage_saturated[1]`` and ``[4]``
     - hold repair after the tree
   * - HB cells ``hold6226``, ``hold6172``, ``hold6569``, two more
     - D of ``stage_saturated[5]`` and ``[4]``, ``res[23]``, ``res[24]``
     - hold repair at global route
   * - INV ``rebuffer227``
     - quotient side of ``res[14]`` and ``res[15]``
     - timing-driven global placement
   * - three gates of another size or Vt
     - quotient side of ``res[14]`` and ``res[15]``
     - repair
   * - ``stage_saturated[5]`` SDFHx1, where 1.1 had SDFHx2
     - the register itself
     - repair (1.1 sized it up)

Scan stitching by location also changed the SI neighbours of each register,
so that the QN of ``stage_saturated[5]`` now feeds the SI of
``g_engine[5].u_test.s2_remainder[9]``. Scan enable is held at 0 in the proof.
Inverter pairs on a QN output occur 139 times in the 1.2 netlist and 167
times in 1.1's, and 511 QN outputs of 1.2 drive a delay cell, nearly all in
registers that the check pairs. Engine 3 is the only one whose
``stage_saturated[5]`` has both an inverter pair and a delay cell on its
output, but the floorplan netlist fails on engine 4 with no such cells. So
these cells are not the cause.

The structure
-------------

``rtl/cluster_test.sv`` declared the divider's one-bit stage flags as
unpacked arrays that count up::

   logic        stage_valid     [DIVIDE_STAGES];
   logic        stage_pass      [DIVIDE_STAGES];
   logic        stage_saturated [DIVIDE_STAGES];

Synthesis names the flops after the stage, so ``stage_saturated[5]$_DFF_P_``
is the last stage, the one that feeds ``res``. The check's first RTL read
flattens each array to a six-bit vector, and an array declared ``[0:5]`` puts
element 0 at the top. We ran the read script that the check left in its
folder, ``read_slang-written/read.ys``, with only its output path changed,
and traced each bit's D input in the written JSON:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bit of ``stage_saturated``
     - Declared ``[DIVIDE_STAGES]``
     - Declared ``[DIVIDE_STAGES-1:0]``
   * - ``[0]``
     - stage 5, D from bit 1
     - stage 0 (``s2_saturated``)
   * - ``[1]``
     - stage 4, D from bit 2
     - stage 1, D from bit 0
   * - ``[4]``
     - stage 1, D from bit 5
     - stage 4, D from bit 3
   * - ``[5]``
     - stage 0 (``s2_saturated``)
     - stage 5, D from bit 4

Counting up, the RTL bit named ``stage_saturated[k]`` is stage 5-k, while the
netlist register of that name is stage k. A pairing by name then joins stage
1 with stage 4 and stage 2 with stage 3. That pairing makes ``[1..4]``
"differ", and it gives the netlist's stage 5 only the name of an RTL bit that
is the ``s2_saturated`` flop, which already has its own partner. The check
passes whenever it pairs these registers again by their simulated values.
It failed where it did not, and that depends on its draw. The flag is set only
when |E - p| >= 16p, which random stimulus is likely to make rare, so the
stages' simulated values give little to tell them apart. The same reversal
exists in all six engines and in ``stage_valid`` and ``stage_pass``. Those two
change often in random runs, and they were always paired. The multi-bit stage
arrays carry names that no RTL bit shares (``stage_et[5][3]`` against a flat
96-bit vector), so they are paired by value alone.

The fix
-------

The three arrays are declared ``[DIVIDE_STAGES-1:0]``, with a short comment
on why. Every index in the RTL is unchanged. Synthesis of the changed RTL
gives a netlist equal to 1.2's byte for byte, and the flow's stages are keyed
on their inputs' content, so nothing after synthesis runs again. The final DEF
of the rebuilt checkout equals 1.2's byte for byte. No ``[[retimed]]`` or
``[[inserted]]`` entry was added or changed.

The check, run alone on the 1.2 stage netlists with the changed RTL:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Stage's netlist
     - Verdict
     - Registers item and note
   * - 2_floorplan
     - pass
     - 11,096 of 11,677 proved, 581 of 37,127 points on random runs
   * - 3_place
     - pass
     - 11,106 of 11,677 proved, 571 on random runs
   * - 4_cts
     - pass
     - 11,091 of 11,677 proved, 586 on random runs
   * - final
     - pass
     - 11,091 of 11,677 proved, 586 on random runs, 0 differences in 64
       random runs

Each took 362 to 371 s, and only the first RTL read was made. The check
now counts 11,677 registers against 11,587 before. The 90 more are as many as
five stages of the three flags in six engines, but the RTL read holds 11,571
flops either way, and we did not look further into how the check counts. The
whole sign-off run of release 1.2.1 is in :doc:`signoff`.

Not done
--------

We did not read the check's own code. The account of its second read and of
its pairing by value rests on its output folders and on the runs above. We
did not measure how often random stimulus sets the saturated flag in the
check's runs. The seed runs show only that the verdict followed the draw.
