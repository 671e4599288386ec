eg_finder design review
=======================

The plan was checked against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Only faults shown
with a failing case are kept. Rows R1 to R7 come from the first round and rows
S1 to S3 from a second round on the revised plan. Rows A1 to A5 are
changes found while the specification was written. Each row gives the fix as
``doc/interface.rst`` and ``doc/plan.rst`` now state it, and the bench run,
assertion or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slots were timed from each event's last words. An event that idles
       before its last word, followed by one that does not idle, opened the
       next slot 128 cycles after the last one. The two slots then shared 290
       cycles, and one half select flipped under tracks still in flight.
     - serious
     - Events sit on a fixed grid of 162-cycle frames with the first tower
       word in frame cycle 0. Slot N opens at a fixed offset into frame N+1,
       and a word off the grid is a framing error.
     - ``test=idle_skew``, and the slot overwrite order assertion
       (``eg_finder``, ``slot_control``)
   * - R2
     - A core reset asserted at word 60 of an event and released at word 80
       let word 80 be stored where word 0 belongs. The stream's
       ``tower_last`` then closed a normal-looking event, and wrong
       candidates went out.
     - serious
     - After a reset each input discards words up to and including its first
       ``*_last``. A frame gets a slot only when all five inputs are armed.
     - ``test=reset_core``
   * - R3
     - With toggle crossings a core reset alone cleared one side's state. The
       core then reloaded after one later write but ran on defaults after
       two, while ``prdata`` showed the programmed values. The status
       crossing failed the same way after an APB reset alone.
     - serious
     - Both crossings are four-phase handshakes whose registers either reset
       clears in both domains. The APB side sends its whole register set
       again after either reset.
     - ``test=reset_core`` and ``test=reset_apb``, each after one and after
       two writes
   * - R4
     - Two threshold writes before the links started found no slot boundary
       at which to apply the first, so the second write either held
       ``pready`` low with no end or changed a bus still being transferred.
     - serious
     - The core copies the bus into shadows and acknowledges at once. The
       shadows become the working thresholds at the next slot start, or at
       once while no slot is open.
     - ``test=apb`` and ``test=reset_apb``
   * - R5
     - A synchronous reset could not reach a register behind a closed clock
       gate. The sorter's word counter kept 7 through a reset at word 7, and
       the next packet put ``cand_last`` on its ninth word.
     - serious
     - ``clock_gate`` ORs the synchronized reset into its enable, and the
       least reset length counts the gate's latch cycle.
     - ``test=reset_output`` and the four-state reset check
       (``make reset-check``)
   * - R6
     - Failing tracks never reached the duplicate table, so the slot figure
       counted passing tracks only. With 29 of 32 tracks failing E/p the
       figure showed about 50 while track 31 finished near cycle 110, and a
       slot that overran still reported about 50.
     - serious
     - Every track ends with one result at the table's input carrying a pass
       bit. The slot figure, the overrun count and the 22-cycle bound count
       that result, and a slot without tracks has the figure 0.
     - ``test=failing``, ``test=conflict`` and the 22-cycle bound assertion
       (``gather_engine``, ``cluster_test``)
   * - R7
     - Advancing the macro clocks by 30 to 50 ps to save hold spent most of
       the 80 ps skew cap. With 5% OCV on about 250 ps of unshared tree the
       macro and bank register pair alone carried 54 to 72 ps of skew, to
       save about 1% of cell area in delay cells.
     - serious
     - Macro clock pins are balanced with the registers to within 10 ps,
       macro-input hold is met by delay cells, and hold cells are budgeted
       at 2% of cell area.
     - the clock report (``make clock-report``, ``runs/clock_report.txt``),
       which fails where a macro is more than 10 ps from the flop mean or the
       hold cells pass 10% of cell area; on the final layout the macros are
       within 10 ps and hold cells take 1.7% (``runs/scan_by_leaf.rst``)
   * - S1
     - Stream 2 sent 127 words inside the frame with ``tower_last`` on the
       last one. The event was processed as good data, while the bank place
       of the missing word still held a tower of event N-2.
     - serious
     - A stream without exactly 128 words in the frame is a framing error.
       The frame's packet is 16 zero words, and the grid is taken again as
       after a reset. A link that relocks one cycle late puts its first word
       off the grid, which is the same error.
     - ``test=framing``
   * - S2
     - A core reset alone could change the status bus while ``pclk`` copied
       it, so the status registers could hold a mixture of old and cleared
       bits.
     - serious
     - The held status bus has no reset and is loaded only when the
       handshake is idle and its acknowledge has been seen low since the
       reset. The full status is sent again after either reset.
     - ``test=status`` and ``test=reset_core``
   * - S3
     - A core reset after 7 of the 16 candidate words merged two packets at a
       receiver that frames on ``cand_last``.
     - serious
     - The 16 words occupy consecutive cycles, and ``cand_valid`` falling
       before ``cand_last`` cancels the packet, as ``doc/interface.rst``
       states.
     - ``test=reset_output``
   * - A1
     - Every bank arbiter had 2N request ports and every engine port a 16:1
       select over all banks, although the three etas of a window row always
       span two eta pairs of opposite parity.
     - none (refinement)
     - Port 0 of each engine reads the parity-0 banks of the north row and
       port 1 the parity-1 banks of the south row. Each arbiter serves
       ``N_ENGINES`` ports, and each engine has two 8:1 selects, with the
       same 1,024 wires and half the select depth.
     - ``test=conflict`` and the three-cycle read assertion
       (``read_crossbar``)
   * - A2
     - An engine that held its track until the result left four engines 8 x
       22 = 176 cycles of work for 32 tracks, more than the 151-cycle read
       window, so every full event overran.
     - serious
     - An engine takes its next track as soon as every read of the current
       one is granted. The fixed three-cycle read keeps the data of two
       tracks apart.
     - ``test=workload`` and ``test=conflict`` (``FIGURE slot_cycles``)
   * - A3
     - The 12-bit closeness quotient had no stage budget. At one quotient bit
       a cycle the result missed the 22-cycle bound on every track.
     - serious
     - The divider is pipelined at two quotient bits a stage after a
       saturation test.
     - the 22-cycle bound assertion, and the placed timing run
   * - A4
     - After a framing error a new grid that reused the failed frame's half
       could fill the candidate half while the sorter walked it for the
       failed packet, so the 16 zero words became the new event's
       candidates.
     - serious
     - The half toggles at every frame start, across a restart of the grid
       too.
     - ``test=framing``
   * - A5
     - A result in slot cycle 161, the last slot cycle, was counted as an
       overrun because the pipeline flush of that cycle also discarded it.
     - moderate
     - Slot cycle 160 is the last in which a result counts, and slot cycle
       161 clears the engine, crossbar and test pipelines. The specification
       states both, and the slot figure of a complete slot is at most 160.
     - ``test=workload`` and ``test=conflict``

The plan's budgets were recomputed for the specification. Every cycle at the
slow corner keeps at least 226 ps of the 925.9 ps period, with the E/p test the
tightest. The crossbar's 512 horizontal crossings take 18% of the 2,843 M4 and
M6 tracks in the band, the M7 reservation takes vertical tracks only, and the
delay cells for macro-input hold come to about 1.4% of cell area. The unit
estimates add up to about 35,000 cells at four engines rather than 36,000.
Static IR drop was not recomputed and is left to the sign-off run on the routed
grid. The figures that rest on the macro model are estimates.

Register-file clock gates
-------------------------

Before the register-file clocks were gated for release 1.1, the change was
worked through at every mode change and limit: scan shift and capture, each
reset, back-to-back events, the first access after a long idle, and a bank read
and written in one cycle. Rows G1 to G5 give the cases that fail without the
fix. A read or write in the first cycle after an idle gave no failing case,
because the gate's latch is open while the clock is low and passes the first
edge after any idle in full. An APB reset alone does not reach the core's
gates.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A gate whose test enable is tied low, as automatic gating in synthesis
       leaves it, stops the bank read registers in scan shift, so every
       chain through them breaks.
     - serious
     - Every new gate takes ``scan_en`` as its test enable, like the block's
       other gates. The register files stay out of the chains.
     - scan flush on the routed netlist, and shift timing in sign-off
   * - G2
     - A gate enable that no reset reaches would leave ``rclk`` or ``wclk``
       unknown after a reset, and with it every word that the macro returns.
       The bank read register's enable (``read_done``) has no reset of its own.
     - serious
     - ``ren`` is zero from the second reset edge, since ``req_en`` is
       reset, so ``read_done`` is known within the least reset of eight
       cycles. The macro gates need no reset, because the macros have none.
     - four-state reset check on the RTL and the netlist, which also checks
       every macro clock pin and gate output, and its planted fault
   * - G3
     - An enable taken from the arbiter's grant would pass through the
       priority pick and the address select before the gate's latch closes.
       The latch closes at the gate's clock, 20 to 40 ps ahead of the macro
       pin, so the grant cycle would lose that and the gate's setup.
     - moderate
     - The enable is the net that drives ``ren_in``, the OR of the engines'
       request registers under ``req_en``, two gate levels from registers and
       outside the grant. The write enables come from the loaders' registers
       and the framing logic. Grant, macro read and crossbar keep one cycle
       each.
     - sign-off timing of the gates' enables at both corners, and the
       three-cycle read assertion
   * - G4
     - With one gate for each port, ``rclk`` and ``wclk`` of a macro arrive a
       few ps apart. A read and a write of the same word in one cycle would
       then return the old or the new word depending on the layout, where
       one clock net gave them one edge before.
     - serious
     - The halves keep a bank's writes (loading event) and reads (processing
       slot) on different words. An assertion in ``sram_1r1w_64x64`` now
       states that no word is read and written in one cycle, beside the track
       store's slot-half assertion.
     - the assertion in every bench run, ``test=workload`` (32 events back to
       back) and ``test=conflict``
   * - G5
     - The bank read register loads every cycle. Gated by the read enable of
       the same cycle, it would load one cycle early and take the macro's
       previous word.
     - serious
     - It is gated by ``read_done``, the read enable one cycle later, which is
       the cycle in which the macro's output changes. Between reads the macro
       holds its output, so the register holds the same word as before.
     - comparison of every register-file read, and the bench

Compact outline and spare cells
-------------------------------

The smaller outline of release 1.2 and its spare cells were worked through
on the first layouts of the new core: the clock tree's depth, the hold cells,
the rows of the narrower pin channels, and how each repair step, the tree
builder and the scan chains treat a spare cell. Rows P1 to P5 give the cases
that failed or would fail without the fix. The pin channels' wiring gave no
failing case at global route (no overflow), and the static drop of the denser
core is left to the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - In the smaller core the register tree is a level shallower, so the
       macro buffer pairs, three levels above the nearest leaf, tapped the
       root. After routing, bank 14's pins came 17.5 ps early at the fast
       corner and four macros were over the 10 ps limit, whatever the sizes.
     - serious
     - The pairs tap the net three buffers below the clock port, the same
       depth for every macro, and the second buffer and the gates stand in
       the pin channel beside the clock pins. Two levels above the leaf left
       bank 10 on a net one buffer deeper and 13 ps late.
     - clock report (every macro pin within 10 ps of the flop mean at both
       corners), sign-off clocks
   * - P2
     - Setup repair after the tree found violations for the first time and
       took the HB delay cells as small buffers. It sized 1,485 buffers of the
       scan enable tree down to them and put 1,512 more into setup paths, so
       hold cells came to 3.26% of the cell area against the 2% budget.
     - serious
     - The HB cells are freed for hold repair alone, in the tree, global route
       and ECO stages.
     - hold-cell count of the final stage and of the clock report,
       ``scripts/cell_area.tcl``
   * - P3
     - The pin channels keep rows of 3.24 um, and the tap step put a tap at
       both ends of each: 1,836 more taps (53 um2) than a tap for each row.
     - minor
     - The east tap of every row shorter than the tap distance is taken out.
     - sign-off placement (tap reach), floorplan check (row lengths),
       ``scripts/cell_area.tcl``
   * - P4
     - A spare flop under ``dont_touch`` stops the tree builder, and a flop
       made before the scan step would be swapped and stitched into a chain.
     - serious
     - The spares are made after the chains are stitched, as plain
       ``DFFHQNx1`` flops, and the flops are left free of ``dont_touch``.
     - floorplan check (chains traced, every spare input on a tie and no
       spare output used), fault ``spares_removed``
   * - P5
     - The tie step gives each load its own tie cell, so spare inputs tied
       before it would get 600 ties, and a repair that rebuffers a tie net
       would cut a spare from its tie.
     - moderate
     - Each cluster gets its tie after the tie step, and the spare gates,
       ties and tie nets are under ``dont_touch``.
     - floorplan check on the placed and the final layout

RTL proof of release 1.2
------------------------

The sign-off RTL proof failed on the 1.2 routed netlist although the
equivalence check proved that netlist equal to the synthesized one.
``runs/rtl_proof.rst`` gives the stage runs and the traces behind row V1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - On 1.2's routed netlist the proof reported
       ``g_engine[3].u_test.stage_saturated[1..4]`` and ``res[14..25]``
       unequal and found no partner for ``stage_saturated[5]``. The floorplan
       netlist failed the same way on engine 4, placement passed, and the
       final netlist passed with another seed. The one-bit stage arrays
       counted up, so the RTL reader named stage 5-k as bit k while the
       netlist names stage k.
     - serious
     - ``stage_valid``, ``stage_pass`` and ``stage_saturated`` are declared
       ``[DIVIDE_STAGES-1:0]``. The synthesized netlist and the layout are
       unchanged byte for byte.
     - sign-off ``rtl`` on the floorplan, placement, tree and final netlists
       of 1.2 (all pass), whole sign-off run of release 1.2.1

Functional ECO of release 1.3
-----------------------------

The plan of the metal-only change of release 1.3 (bit 63 ``truncated`` and
``ID`` 0x45470002 on the base layers of release 1.2.1) was read beside the
specification, the RTL and the sign-off configuration before the change was
made. Rows E1 to E5 are that reading's findings. Rows F1 to F6 were found
while the change was made, on the 1.2.1 netlist, the ECO's layout and the
checks that judge it. ``runs/eco.rst`` gives the patch and its figures.
From release 1.6 the 1.08 GHz grade is laid out from the current RTL, so the
base, the ECO and the checks named below that judge them (``make
base-check``, ``make functional_eco``, the ECO record, the ECO paths and the
mask comparison) run at commit 91c0791 and are no longer part of the build.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``cand_data[63:58]`` appeared to share one driver (the Liberty views
       give them ``same_signal``), so a new D on it would put the flag on
       bits 62:58 too.
     - serious
     - Bit 63 gets a port register of its own. The netlist already has one
       (row F1), ``u_cand_sorter.data_q[63]``, whose D moves from its tie
       cell to the new logic, and bits 62:58 keep theirs.
     - the bench's 17-survivor cases check bits 62:58 zero in every word;
       the clock report lists the port registers of ``cand_data[63:58]``
   * - E2
     - The floorplan check held every ``spare_*`` cell to its tie net, so
       a used spare failed it, and a renamed spare could read to
       ``frozen`` as a cell removed and another added.
     - serious
     - Used spares keep their names. The floorplan check tells used from
       free spares by their connections and gives the reach over free
       spares only, still held to 25 um. ``frozen`` passes without an
       ``except``.
     - ``frozen`` (0 cells added, removed, resized or moved); fault
       ``eco_moves_base_cell`` fails ``frozen``; the ECO record shows each
       used spare with the same master in the same place
   * - E3
     - Both chain tracers followed only ``SDFH*`` flops and buffers, so a
       plain flop behind a spare scan mux broke the chain.
     - serious
     - Both tracers learn the spare stage (an AO22 taking the chain on A2,
       A1 on the ``scan_en`` tree, B1 on its inverse, into the D of one
       DFFHQN), and a used spare flop must be on a chain.
     - scan flush of the ECO's netlist (chain 6, 1,621 flops); faults
       ``scan_mux_select_swapped`` and ``scan_mux_select_swapped_flush``
   * - E4
     - ``flow/eco.tcl`` is the base's timing-ECO stage, and every base
       stage is keyed on its inputs' content, so editing it or the RTL
       would rebuild the base.
     - serious
     - The change is a stage of its own (``flow/functional_eco.tcl``,
       ``make functional_eco``). The base's two changed RTL files stay as
       they were under ``base/rtl``.
     - ``make base-check`` compares the base's final DEF with release
       1.2.1's checksum whenever the ECO stage is asked for
   * - E5
     - "More than 16 survivors" was ambiguous in an overrun, where tracks
       are dropped.
     - serious
     - Survivors are counted as the packet counts them, and the Overrun
       outcome says that bit 63 does not report dropped tracks.
     - the model; the bench's overrun case fails on its intent (row F5)
   * - F1
     - Row E1's premise does not hold in the netlist. Each of
       ``data_q[63:58]`` has its own scan flop, with D on its own tie cell,
       an inverter and an output buffer. A spare port register beside it
       would have left a register named ``data_q[63]`` with a constant D,
       which both proofs pair by name with the RTL's ``data_q[63]``.
     - serious
     - Bit 63 keeps its base register, already scanned and on the port's
       path. One spare flop (the flag) is new, not two.
     - ``equiv`` and ``rtl`` of the whole sign-off run; clock report
   * - F2
     - Taking every gate from the nearest clusters (20 and 17) left the
       free spares' reach at 29.5 um for AO21 and 26.6 um for AO22 and
       OA21, over the 25 um target.
     - serious
     - The scan mux with its inverter and the OR of read bit 1 come from
       cluster 19, and bit 63's AND is a NAND2 with an inverter. The
       largest reach left is 24.4 um (NAND2).
     - floorplan check on the ECO's layout
   * - F3
     - The own equivalence job, with the synthesis stages as hints, found
       no relation between the registers of the ECO's netlist and gave no
       answer after 9 minutes.
     - moderate
     - ``make equiv-final`` and the hand-off netlist check leave the
       stages out (``EQUIV_HINTS=no``): EQUIVALENT in 11 minutes.
     - ``equiv-final`` in the whole sign-off run
   * - F4
     - ``tools/layout.mk`` is an input of the tree stage (it holds the
       tree builder's options), so the ECO's make rules could not go there
       without rebuilding the base from the tree on.
     - moderate
     - The ECO stage's rule and the views' new prerequisite are in the
       Makefile.
     - ``make base-check`` in the fresh clone's run
   * - F5
     - No port stimulus was found that overruns a slot at six engines. The
       model's worst-case search, a heuristic and not a bound, found 91 of
       160 cycles at sixteen banks and 103 at eight, so the overrun case of
       E5 could not be built.
       A stall forced inside the DUT matched the model in a scratch run,
       but sign-off's design check refuses a bench that reaches inside the
       DUT.
     - moderate
     - ``+test=overrun`` stays in the bench and fails on its intent. It is
       left out of the sign-off runs and listed as a miss.
     - listed miss (README, release notes)
   * - F6
     - The four-state reset check read ``scan_out`` of a stitched netlist
       as an unknown output, and knew nothing of spare flops, so it could
       not check the flag's folded reset.
     - moderate
     - On a stitched netlist ``scan_out`` is left out, and every spare
       flop on a clock is checked.
     - ``make reset-check-layout``; ``reset-check-layout-test`` cuts the
       flag's reset term and fails

1.20 GHz grade
--------------

The plan of the 1.20 GHz grade (833.3 ps, 30 cycles a crossing, level
``eg_finder_1200``) was read beside the requirements, the locked limits of
both grades, the specification, the RTL, the bench, the make includes, the
constraints and the layout records before the grade was built. Its three
serious findings keep the IDs S1 to S3 of that reading, within this section.
Rows G1 to G5 were found while the define, the bench and the trial were made
(``runs/grade_1200_trial.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The closeness divider's worst endpoints on the 1.2 layout lie in
       three different steps within 2 ps, about 70 ps short at 833.3 ps in
       each. One more stage would leave five steps as they are, and radix 2
       needs six more cycles where two are spare.
     - serious
     - At 30 cycles 3p is formed once a track and carried through the six
       steps, and each step makes three ordered compares, three 14-bit
       subtractions and a one-hot select. Steps 2 to 5 take their shifted-in
       zeros as constants. Same stage count and latency, so the model is
       unchanged.
     - trial record, worst path of each divider stage before and after
       (steps 2 to 4 +35 to +45 ps placed, +17 to +31 ps after the tree);
       ``result_in_time``
       (22-cycle bound) in all 12 bench runs at 30 cycles
   * - S2
     - An exit bar of "within 5% of the period" accepts -41.7 ps placed,
       which lands near -60 to -80 ps after the tree, and the bench is then
       locked.
     - serious
     - The trial ends at a placed worst slack of at least +40 ps, or at
       least zero after the tree at global route with no overflow.
     - trial record: +29.5 ps placed, +18.0 ps after the tree, +16.6 ps at
       global route with no overflow, so the second arm holds
   * - S3
     - The flow lays out the base RTL (1.2.1's files under ``base/rtl``),
       passes no define to synthesis or equivalence, the reset bench drives
       162-cycle frames, the read log and the SDC state 925.9 ps, and the
       1.08 GHz level's view patterns and base stages would take the new
       grade's files.
     - serious
     - ``make GRADE=1200`` names level, design file, define, constraints and
       build folder; the grade synthesizes the current RTL with the define.
       The mode files set the period, which the clock and the four max-delay
       bounds take. Base-check, the ECO, the mask comparison and ``frozen``
       stay with the 1.08 GHz level. Every shared RTL file that changed has
       its 1.2.1 copy under ``base/rtl``.
     - ``make base-check`` after the edits (1.2.1's DEF byte for byte, the
       1.3 ECO's DEF and netlist unchanged); whole 1.08 GHz sign-off in a
       fresh clone; placed 1.20 GHz netlist EQUIVALENT to the RTL at 30
       cycles and NOT-EQUIVALENT at 27
   * - G1
     - Release 1.3's logic at 30 cycles, with no RTL change, placed at
       +20.9 ps and reached +8.6 ps at global route. The plan's 70 ps came
       from slack before the flow's repair, which recovers most of it.
     - moderate
     - None needed for the bar. The changes of S1 and the threshold copies
       were made as planned and give +8.0 ps at global route.
     - trial 0 in the trial record
   * - G2
     - The plan says a track is first tested at least 12 cycles after its
       take. A window clipped to three rows at the region's edge is tested
       eight cycles after it.
     - moderate
     - ``doc/plan.rst`` gives eight. The threshold copies lag the working
       set by one cycle, so they still cost no latency and no visible change.
     - ``test=edges`` and every other run at 30 cycles, which compare each
       packet with the model
   * - G3
     - The track store's input register was behind a clock gate on
       ``track_valid`` and also had ``track_valid`` as its enable. The port
       drove 30 D-pin multiplexers, the tightest port path after the tree
       (+13.3 ps in trial 0), where the plan had expected the gate's enable.
     - serious
     - At 30 cycles the register takes every gated edge. A word taken in
       reset is never written, since its valid flag is cleared.
     - trial record (+81.8 ps after the tree); all bench runs, coverage and
       mutants at 30 cycles; placed netlist EQUIVALENT to the RTL
   * - G4
     - Measured alone in synthesis, a divider step gained 40 to 55 ps, not
       the 70 ps that the plan asked for.
     - moderate
     - The redundant remainder was not built, since the trial met its bar
       without it. It stays the next step should closure of the grade need
       it.
     - trial record, causes and fixes
   * - G5
     - Group slack at global route estimated from the saved guides read up
       to 18 ps below the stage's own figure at the same endpoint.
     - minor
     - ``make trial-paths`` reports placement and the tree, and quotes the
       global route stage's own figures.
     - trial record

1.20 GHz layout and sign-off
----------------------------

Rows L1 to L5 were found while the grade was laid out, closed and signed off
(``runs/grade_1200_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The floorplan leaves the signal pins to the pin placer, which orders
       the bits of a bus by the netlist. The grade's first full layout, and
       the trial before it, had 474 of 499 signal pins elsewhere on their
       edges than the released abstract, in another order, so the top could
       not place either grade in one slot.
     - serious
     - At 1.20 GHz the floorplan places every signal pin at its centre and
       size in ``views/eg_finder.lef`` (``flow/settings/pin_places.tcl``,
       written by ``scripts/pin_places.py``). The 1.08 GHz grade keeps the
       pin placer and its base.
     - ``make GRADE=1200 compare-lef`` in the own checks and the hand-off
       check (501 pins and 852 free M7 tracks agree); ``compare-lef-test``
       and the fault ``pin_moved_in_abstract`` (cand_valid one pitch along
       its edge fails); ``make base-check`` after the floorplan change
   * - L2
     - The hand-off views read the functional ECO's database and the
       1.08 GHz mode files by name, so the grade's views could not be
       written (ORD-0007 on ``7_functional_eco.odb``).
     - serious
     - The views read the grade's final database and its func and shift
       SDC, and the hand-off check times the grade's constraints.
     - ``make GRADE=1200 handoff`` (every check passes, ``[[rebuilt]]``
       entries for ``views/1200``); the 1.08 GHz views written again equal
       the committed ones byte for byte
   * - L3
     - The clock report was copied to ``runs/clock_report.txt`` whatever
       the grade, over release 1.3's report.
     - moderate
     - The grade's report goes to ``runs/clock_report_1200.txt``.
     - ``make GRADE=1200 clock-report`` leaves ``runs/clock_report.txt``
       as it was
   * - L4
     - Past 3 GB of project a fault's copy lacks built files over 1 MB that
       it does not name. With both grades built, the floorplan check's
       DEFs, the scan flush's netlist and the late macro clock's SPEF were
       missing, and three of the grade's faults failed on the clean copy.
     - moderate
     - Those faults list the files under ``needs``, in both
       configurations.
     - ``signoff run ... --only faults`` of ``eg_finder_1200`` (15 of 15),
       and both levels' whole runs with both grades built
   * - L5
     - The test of the four-state reset check on the layout's netlist cut a
       spare cell's net of the 1.3 ECO, which the 1.20 GHz layout does not
       use.
     - minor
     - At 1.20 GHz the test cuts the D input of the synthesized
       ``truncated`` register.
     - ``make GRADE=1200 reset-check-layout-test`` (the register is
       reported unknown at the end of the reset)
   * - L6
     - The release-only fault ``late_macro_clock`` sizes bank 12's macro
       clock buffers down to BUFx2. In the 1.20 GHz layout they are BUFx4,
       so the macro moved by 2.5 ps, under the 10 ps limit, and the first
       ``--release`` run of ``eg_finder_1200`` failed its faults (15 of 16).
     - moderate
     - The fault script takes the cell as an argument, and the grade's
       fault swaps in the delay cell HB1xp67 (+76.9 ps at slow). The
       1.08 GHz level's fault is unchanged.
     - ``signoff run signoff/eg_finder_1200.toml --release`` beside the
       locked limits

Eight-bank derivative
---------------------

Rows D1 to D5 come from the review of the plan for ``eg_finder_b8``. Rows B1 on
were found while its RTL, model, bench and trial were built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With a rotation of one, a track over phi 10 to 16 has port 0 on phi 10
       (bank 2) and port 1 on phi 11 (bank 3). If port 1 loses and port 0
       wins, both ask bank 3 in the next cycle. A model that keys requests
       by engine would then grant two words of one bank in one cycle, and
       its slot figure would stop matching the RTL. At a phi edge a rotation
       over all seven rows can give both ports one order.
     - serious
     - The ports may meet. Each bank's arbiter takes twelve requesters, port
       p of engine e as 2e + p. The model takes requests and grants per
       port. Port 1's rotation is floor(n / 2) over the n rows inside the
       region.
     - ``test=conflict`` at eight banks (eight events whose ports meet,
       each checked in the model from 48 arbiter states), ``test=edges``
       (both phi and both eta edges), the bench's exact check of
       ``SLOT_CYCLES`` against the model, and the faults
       ``b8_requester_order_swapped`` and ``b8_rotation_off_by_one``
   * - D2
     - The 1.20 GHz grade has no frozen RTL, and synthesis names registers
       after the source text. An edit to a changed unit for the derivative
       would rerun the grade's synthesis and could give another netlist,
       and with it a new layout to close.
     - serious
     - The sixteen-bank text stands as it was beside the eight-bank text
       under ``EG_TOWER_BANKS``, and every register keeps its name and
       declaration. CI compares both released netlists with their
       checksums. The base synthesizes the 1.2.1 copies of the six changed
       files under ``base/rtl``.
     - ``make released-netlists`` in CI (fails in
       ``released-netlists-test``), ``make GRADE=1080 base-check``, and
       both released levels' whole sign-off from a fresh clone
       (``runs/signoff.rst``)
   * - D3
     - The plan expected a clustered event to overrun at eight banks. A
       search of the slot model gives a worst case well inside the 150-cycle
       request window, so the bench's overrun case still cannot be built,
       and an overrun, had it been reachable, would drop tracks that release
       1.3 keeps.
     - serious
     - The model's worst-case search runs at eight banks and its figure is
       in ``doc/plan.rst``. The overrun case stays a listed miss. An
       overrun found by the search would send the read order and
       arbitration back for redesign.
     - ``make slot-search`` (103 cycles at eight banks, no overrun; it
       fails in ``slot-search-test``), and ``doc/plan.rst`` (The eight-bank
       derivative, Throughput)
   * - D4
     - With the locked goal at release 1.2's die (18,057 um2), the
       derivative would sign off at any size up to it and miss the smaller
       slot that it exists for.
     - serious
     - The outline chosen by the study at global route is locked as the
       derivative's die goal at its RTL freeze, after the trial.
     - ``runs/b8_outline.rst``, and the sign-off goals item once the goal
       is locked
   * - D5
     - The requirements call for sixteen 64 x 64 banks interleaved by phi
       mod 8 and eta-pair parity, seventeen macros and windows read row by
       row. The derivative changes all three while the plan said that it
       keeps every target.
     - serious
     - ``doc/plan.rst`` and ``doc/interface.rst`` (Eight-bank derivative)
       name the three departures as the derivative's purpose. Every target
       of the requirements holds for it, and the released levels keep the
       requirements' organisation.
     - the specification's derivative tables, and the README's status of
       each level
   * - B1
     - The four-state reset check read only the 64-word model and expected
       34 register-file clock pins, so at eight banks it could not
       elaborate the RTL and then stopped on the pin count (18).
     - moderate
     - The check reads every register-file model and counts two clock pins
       for each bank and the track store under ``EG_TOWER_BANKS``.
     - ``make GRADE=b8 reset-check`` in CI (0 of 1,196 registers and 0 of
       169 gate enables unknown)
   * - B2
     - The trial report's grant group ended at every register file's read
       address and enable, the track store's included, so the twelve-way
       arbitration could hide behind a track-store path.
     - minor
     - The group ends at the tower banks' ``raddr_in`` and ``ren_in``
       alone. A rerun of the 1.20 GHz trial report could read that group
       differently from its record.
     - ``runs/b8_trial.rst`` (grant and address +182.3 ps placed)

Eight-bank derivative layout
----------------------------

Rows C1 on were found while the derivative was laid out, closed, signed off
and handed off, from the router's reports, the runs of the own checks on its
layout and the planted faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At the shared column pitch of 13.77 um (286.875 M5 pitches) the M5
       tracks cross the 24 nm pins of banks 4 to 7. The router drops its
       M4-M5 via inside the pin, and the via's M4 breaks the spacing to the
       macro's M4 obstruction 100 nm inside the edge: the first detailed
       route left 710 violations, 698 of them at those pins.
     - serious
     - The derivative's columns step by 0.432 um (nine M5 pitches, eight
       sites), so every bank's pins stand against the M5 tracks as bank 0's
       do. The floorplan check checks the step.
     - ``runs/b8_closure.rst`` (0 violations after the change), the
       floorplan check and the ``bank_off_column_step`` fault
   * - C2
     - The ECO stage's macro clock balance, the final stage's arrival report,
       the views and the clock report each took one register-file master. At
       eight banks the balance would count the track store's clock pins
       among the flops and miss the banks, and the clock report would find
       one of its seventeen macros.
     - serious
     - Every layout script and own check reads the level's list of masters;
       the clock report expects nine register files at eight banks.
     - ``runs/clock_report_b8.txt`` (nine register files, each within 4.9
       ps of the flop mean), and the released levels' DEFs, views and clock
       reports unchanged byte for byte
   * - C3
     - The scan flush and five layout fault scripts read only the 64-word
       model or LEF, so on the derivative they stopped at a missing
       module or master, and the faults they plant could not be judged.
     - moderate
     - Both register files' models and LEFs are read.
     - ``make GRADE=b8 scan-flush`` (8 chains, 0 wrong) and the derivative's
       faults
   * - C4
     - The derivative's pin placer set its own order along the west, south
       and east edges, so its abstract has the released sides and layers
       but not the released order, and a comparison of the whole abstract
       cannot apply to the smaller outline.
     - moderate
     - ``make GRADE=b8 compare-pin-sides`` fails on a pin off its released
       edge or layer and reports the order. ``doc/integration.rst`` tells
       the top to route to the derivative's own order.
     - the hand-off check, the own checks and the
       ``pins_swapped_in_abstract`` fault
   * - C5
     - The bank-0 clock fault of the clock report's test took the first
       64-word register file, which at eight banks is the track store.
     - minor
     - The test takes ``u_bank_0.u_sram.u_macro`` by name.
     - ``make GRADE=b8 clock-report-test``
   * - C6
     - At eight banks the planted slot flag without reset leaves every core
       output known, so the fault's text of the sixteen-bank levels is not
       printed.
     - minor
     - The derivative's entry expects the unknown output of the threshold
       load's clock gate, which the check reports in both runs.
     - the ``slot_open_without_reset`` fault of ``eg_finder_b8.toml``
   * - C7
     - Mutant 102 of the derivative's second draw (engine 1 loads its
       first-row register in every cycle) survived the bench, and its
       equivalence rested on reading. At the engine's own ports it is not
       equivalent: a grant without a request lets it differ.
     - moderate
     - It is proved equal to the RTL for one engine behind the arbiters'
       rule that a grant answers a request, and that rule is proved of the
       whole finder; the whole finder in one proof stays undecided, and the
       step between the two is reasoning.
     - ``make mutant-proof`` and ``make mutant-proof-test``
       (``tools/mutant_102_proof.rst``)

Reset crossings
---------------

Rows X1 on were found in the resets' paths into the crossings and then in
every enable that an asynchronously asserted reset reached. Each failing case
was shown in simulation or by the structural check on the RTL of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - ``presetn`` alone, falling within a few tens of ps of the ``clk`` edge
       at which ``cfg_sync`` copies a new set, raised ``rst_any`` at once and
       dropped ``copy``, the shadow gate's enable, inside its setup window.
       The shadow could take some bits of each set (an ET_MIN of 0x00128
       made of 0x00100 and 0x00028), ``cfg_received`` stayed set, and the
       next slot ran on thresholds that software never wrote.
     - serious
     - ``rst_any`` and ``prst_any`` come from ``reset_sync_clocked``, a
       ``sync_2ff`` on the domain's clock, so they assert as well as release
       on that clock and every enable they reach moves only at its edges.
       The least reset length is derived again (``doc/plan.rst``, Resets).
     - ``make crossing-reset`` (1,726 drops a level; it fails on release
       1.5's RTL at every level), ``make crossing-reset-test``,
       ``make reset-enables``
   * - X2
     - ``rst_n`` alone, falling just before the ``pclk`` edge at which
       ``status_sync`` copies the held bus, raised ``prst_any`` at once and
       dropped the load of the 66 copy registers inside their setup window,
       so the status registers could read values that the counters never
       held.
     - serious
     - As X1.
     - As X1, and the fault ``crossing_reset_asynchronous`` of each level
   * - X3
     - The core reset opened the clock gates of the tower input and write
       registers and of the track input register, none of which is reset,
       and stood in the load enables of the six gather engines' addresses,
       rows and tower masks, which have no reset either. ``presetn`` stood
       in the APB write enable, which sets ``cfg_sync``'s dirty flag, which
       only the clocked ``prst_any`` clears. Each such enable could move
       between clock edges when its reset port fell.
     - moderate
     - The gates take no reset, the engines load those registers on seed
       and grant alone, and the write enable takes no reset. No register
       that a reset port does not clear has an enable that the port reaches
       between edges.
     - ``make reset-enables`` (38 findings under ``rst_n`` and 5 under
       ``presetn`` on release 1.5's RTL, none now), ``make
       reset-enables-test``; the bench watches the tower and track gates
   * - X4
     - With both reset ports also at the D pins of the crossing resets' first
       stages, the timer counted those two endpoints as unconstrained, and
       the placement stage stopped on them.
     - minor
     - In function the reset ports get an input delay of 0 under the same
       bounds, whose written reasons name the new paths.
     - every layout stage's constraint check, sign-off ``constrained``
