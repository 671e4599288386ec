Mutant survivors of the testbench
=================================

The mutant check runs every mutant of its draw against the twelve testbench
runs, and a mutant survives when all of them pass. With the draw of seed 1 the
bench caught 28 of 30 mutants of the whole design and 16 of 20 control mutants,
which met the limits but left six survivors. We reproduced them first, with the
same numbers (3, 25, 90, 92, 107 and 108), then read the changed lines of the
mutated netlist to see what each mutant does at the ports.

Two survivors changed behaviour that the specification fixes, and the bench now
catches both. Mutant 108 makes the gather engine that takes a track only when
the other five are busy keep the row count of its previous track for the first
request of the next one. A window cut by the top of the region (phi 28 to 31)
followed on that engine by one cut by the bottom then loses rows. The ``edges``
run now sends 18 more full events whose 32 seeds all stand on the two phi
edges, in random order. The bottom seeds are isolated in eta (eta 0 and 31
included) and pass with a high ET, so a lost row shows in the packet::

   ERROR cycle 3649: output: expected valid 1 last 0 data 01a4602d50001599, seen valid 1 last 0 data 0005004c83fb0068

Mutant 92 lets the APB side copy the held status bus in every ``pclk`` cycle,
even while the core is in reset. In normal running that only makes the copies
fresher, which the specification allows. It shows when ``presetn`` is pulsed
while ``rst_n`` is held. The APB reset clears the copies, the core's counters
have been 0 since its reset began, and the mutant then copies the counters from
before the core reset. The ``status`` run now does exactly this after two events,
and reads every register for 540 cycles before the core is released. The bench's
status model had allowed an old value for the whole length of a core reset. It
now allows it only while no APB reset has cleared the copies since the core
reset began, because a copy taken after that must show the cleared counters::

   ERROR cycle 13973: apb: FRAME_ERRORS read 1, allowed 0
   ERROR cycle 14038: apb: EVENTS read 2, allowed 0

The other four survivors cannot be seen at the ports. They are listed below with
the reason.

* 107 changes only the select of the drop flags of half 1 of the duplicate
  table (``dropped_q``), not its valid flags. At the clear of the half the flags
  take a stale insertion's update instead of holding. The valid flags are still
  cleared, so a flag is read only for an index inserted since the clear, and
  that insertion writes the index's own flag. What the mutant writes is
  therefore never read. Its description suggests stale entries. We checked the
  fault that the description suggests, valid flags of half 1 never cleared, in a
  scratch copy of the RTL outside the project. The ``edges`` run already fails on
  it at the third packet. We also added two rounds of event pairs to ``edges``
  for either half: 20 isolated passing tracks with closeness 0, and two frames
  later 8 tracks with a worse closeness on the seeds of indices 12 to 19. They
  fail on that copy as well.
* 90 opens the clock gate of candidate store entry 11 of half 1 whenever the
  store's half and index point at it, with or without a store. The duplicate
  table loads those registers only together with a store, so the entry takes the
  value that it already holds. The one exception is a pending result at the
  first edge of a core reset. There the registers load without a store, and the
  entry can take that result's payload. The reset ends the slot and the walk, and
  the entry is read again only after the same index has been stored anew in a
  later slot of that half.
* 3 and 25 invert the clock of one entry gate, of candidate store entry 8 of half
  1 and of duplicate table entry 10 of half 0. The entry then takes its data at
  the falling edge in the middle of the cycle of its store instead of at the
  rising edge that ends it. The data come from registers on ``clk`` and do not
  change in that half cycle. The duplicate table never compares a new result
  with its own entry, and the walk reads a half two slots away from its next
  write. So no port can tell the two edges apart in a zero-delay simulation.
  Only a timing check on the gated clock would show it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Mutant
     - Place
     - Verdict
     - Test that catches it, or why none can
   * - 108
     - ``rtl/gather_engine.sv:127``, engine 5 ``row_last``
     - caught
     - ``edges``: full events of phi-edge seeds, top then bottom windows
   * - 92
     - ``rtl/status_sync.sv:107``, ``copy``
     - caught
     - ``status``: APB reset inside a long core reset, all registers read
   * - 107
     - ``rtl/dup_table.sv:204``, half 1 ``dropped_q``
     - not observable
     - the flags it writes are never read before their own index rewrites them
   * - 90
     - ``rtl/cand_store.sv:38``, half 1 entry 11 gate
     - not observable
     - rewrites the entry with its own value, or, at a core reset, with a
       payload that is never read
   * - 3
     - ``rtl/clock_gate.sv:17``, candidate store half 1 entry 8
     - not observable
     - falling-edge capture of data that is stable for the whole cycle
   * - 25
     - ``rtl/clock_gate.sv:17``, duplicate table half 0 entry 10
     - not observable
     - as for 3

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - mutants caught, whole design (seed 1)
     - 28 of 30
     - 28 of 30
   * - control mutants caught (seed 1)
     - 16 of 20
     - 18 of 20
   * - bench runs, total simulation time
     - 0.8 to 1.5 s
     - 1.8 s
   * - bench build, generated C++
     - 6.5 MB
     - 6.6 MB

All twelve runs pass on the design, also with bench seeds 2 to 4 on the RTL
with its assertions on. The verdicts on 90, 107, 3 and 25 come from reading the
mutated netlist and were not proven by equivalence checking.

Draw of seed 2
--------------

The same bench failed the mutant check with the draw of seed 2. Control mutants
passed (18 of 20 caught), but the whole-design group had 23 of 30 caught, under
its limit of 85%::

   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

We reproduced the nine survivors with the same numbers and read each change in
the mutated netlist. Two of them change results that the specification fixes, and
the bench now catches both.

Mutant 9 turns the constant 29 of the index tie-break into 31. A candidate of
index 30 or 31 then beats an earlier entry of index 29 with the same closeness,
where the lower index must survive. The old tie events gave equal closeness only
to indices 0 to 23, and the random tracks after them never tie exactly. The
``edges`` run now adds six tie-group events. Every track has a pT equal to its
window ET, so every passing track has closeness 0 and every overlap is a tie.
The tracks stand in groups of consecutive indices on overlapping seeds, groups
apart from each other, and the first group holds 0, 1 or 2 tracks, so every index
pair (i, i + 1) and (i, i + 2) shares a group in some event::

   ERROR cycle 2506: output: expected valid 1 last 0 data 0055b0005f34055b, seen valid 1 last 0 data 0055f000f75b055f

Mutant 11 inverts the synchronized-request term of the configuration copy. The
shadow then follows the held set whenever the handshake is idle, and the core
marks a set as received a few cycles after a core reset, before the APB side has
sent anything. A frame that opens in that time is processed with the set from before
the reset, where the specification makes it ineligible. No run opened a frame so
soon after a core reset, because the bench took a set as possibly arrived from
the release on. The APB side of the crossing leaves reset through its own
two-stage synchronizer on ``pclk``, so no set sent after a reset can reach the
core within one ``pclk`` period of the release. The bench model now takes the
earliest arrival as the release plus one ``pclk`` period less two ``clk``
cycles. The ``reset_core`` run then primes the inputs four cycles after a core
reset is released and sends an event whose frame opens four cycles later. It
expects no packet from that frame and a processed event in the next one::

   ERROR cycle 3743: output: expected nothing, seen valid 1 last 0 data 00844042259f061f

The other seven survivors cannot be told apart from the design at the ports by a
test that keeps to the specification. Each of them passed all twelve runs with
bench seeds 1 to 3.

* 2 drops port 2 from the round-robin mask of the arbiter of bank 13. After a
  grant to engine 0 or 1, engine 2 waits until neither of them asks for that
  bank. Every engine asks for a bank at most once a track, so engine 2 loses a
  few cycles and the slot still ends far from its limit (the largest slot
  figure in ``workload`` is 72). The specification leaves the order free and
  says that it shows only in timing. It gives no slot figure for a given
  workload, so the bench cannot check one. The plan now states the arbiters'
  rule (The read path). A monitor of the 16 arbiters written from that rule
  failed seven of the twelve runs on a scratch copy of the RTL with this mutant
  applied by hand, but it cannot be part of the bench. The design check rejects
  a bench that reaches inside the design, and the mutant check simulates a
  flattened netlist in which the arbiters' names are gone.
* 8 forces the write of bank 14 (stream 3, word numbers with bit 0 set and bit
  4 clear) whenever the stream pauses. The write register still holds the last
  word k, so word k is written to the place of word k + 1 in the same half. Word
  k + 1 must arrive later in the same frame and overwrites it before any slot
  reads that half. A stream that stops before its 128th word makes a framing
  error, and the slot of such a frame reads nothing.
* 15 holds ``test_mode`` low in the bypass of the synchronizer of the combined
  reset on ``clk``, which resets only the core side of the two crossings. With
  ``test_mode`` at 0, as in function, the cell is unchanged. With ``test_mode``
  at 1 that side leaves reset two ``clk`` cycles later. This delay is hidden
  because the APB side waits two ``pclk`` cycles after its own reset before it
  starts a transfer, and a status copy two ``clk`` cycles later stays far inside
  its 250 ns bound. The specification defines ``test_mode`` at 1 only in scan
  shift, with both resets held high, so no functional run can show it.
* 19 leaves the ``sum_valid`` flag of engine 5 set through a flush or reset.
  Engines are granted reads only in slot cycles 0 to 150, so the last tag of a
  window passes by slot cycle 153. At the flush in slot cycle 161 the flag is
  always clear. At a reset the flag stays high for one cycle, and every later
  stage is held clear for the whole reset, at least eight cycles.
* 24 holds the closeness saturation flag of engine 5 at 0. A track passes only
  if 16E is at most 255p, so the distance between E and p reaches 16p only with p = 0 and E = 0. The
  divider then takes every quotient digit as 3 and gives 4095, the saturated
  value. The closeness of a failed track never leaves the engine.
* 94 (control) holds bit 11 of the ``OVERRUNS`` counter at 0, so it shows only
  after 2,048 overruns. No workload that the bench can build overruns a slot at
  six engines, and every run fails on any overrun. A core reset that cuts a slot
  clears the count with the slot.
* 100 (control) keeps the word count of a stream at a frame start without a word
  on that stream. Such a frame already has a framing error from its first cycle,
  its slot processes no tracks, and the next frame that starts a stream on time
  restarts the count at 0.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Mutant
     - Place
     - Verdict
     - Test that catches it, or why none can
   * - 9
     - ``rtl/dup_table.sv:177``, tie-break constant of entry 29
     - caught
     - ``edges``: tie-group events, every overlap a tie in closeness
   * - 11
     - ``rtl/cfg_sync.sv:85``, ``copy``
     - caught
     - ``reset_core``: a frame opening eight cycles after a core reset is
       ignored
   * - 2
     - ``rtl/bank_arbiter.sv:57``, arbiter 13 ``mask_next[2]``
     - not observable
     - changes only the grant order, which shows only in timing
   * - 8
     - ``rtl/tower_loader.sv:150``, bank 14 write enable
     - not observable
     - the extra write is overwritten by the next word of the same frame
   * - 15
     - ``rtl/reset_sync.sv:28``, ``test_mode`` of ``u_rst_any_sync``
     - not observable
     - acts only with ``test_mode`` at 1, and then the APB side's own wait hides
       it
   * - 19
     - ``rtl/gather_engine.sv:250``, engine 5 ``sum_valid``
     - equivalent in function
     - no window ends after slot cycle 153, and a reset lasts at least eight
       cycles
   * - 24
     - ``rtl/cluster_test.sv:169``, engine 5 closeness saturation
     - equivalent in function
     - a passing track saturates only with p = 0, where the divider also gives
       4095
   * - 94 (control)
     - ``rtl/slot_control.sv:220``, ``OVERRUNS`` bit 11
     - not observable
     - no workload overruns a slot at six engines
   * - 100 (control)
     - ``rtl/tower_loader.sv:103``, word count at frame start
     - not observable
     - differs only in frames that already have a framing error

.. list-table::
   :header-rows: 1

   * - Figure (seed 2)
     - before
     - after
   * - mutants caught, whole design
     - 23 of 30
     - 25 of 30
   * - control mutants caught
     - 18 of 20
     - 18 of 20

The draw of seed 2 still fails its whole-design bar by one mutant (83.3%
against 85%), and stays open in ``signoff/pending``. The draw of seed 1, which
sign-off uses, passes with the same four survivors as before (3, 25, 90 and
107). Both figures come from ``signoff run --only mutants`` on the bench of this
commit, with and without ``--seed 2``.

Grant order and test-mode resets
--------------------------------

Mutant 2 changes only the order in which the arbiter of bank 13 grants its
requests. The specification had left that order free, so no test could
expect one. ``doc/interface.rst`` (Slot timing) now fixes it. It states the take
order (next track to the lowest-numbered free engine), the request sequence of
each engine port, the arbiters' round-robin rule, which the plan states, and the
12 cycles from the last grant to the duplicate table. With these rules every
slot figure in ``SLOT_CYCLES`` follows from the event's tracks and the
arbiters' last grants. The plan is silent on the take order, on the seed cycle
and on a lost request, so we read the RTL to confirm those three points before
writing them down.

The reference model (``predict_slot_figure`` in ``tb/eg_model_pkg.sv``) is a
cycle model of these rules. It keeps the last grant of all 16 arbiters from slot
to slot and clears them with a core reset. Before it became a check we compared
its figure with the design's at the end of every slot, in a scratch copy of the
RTL that prints the figure. All 2,146 slots of the twelve runs at bench seeds 1
to 5 agreed.

The scoreboard now expects both fields of ``SLOT_CYCLES`` exactly, in every run.
A status copy may be 250 ns (270 cycles) old, which is longer than a slot, so in
back-to-back traffic a read can show the figures of the slot that just ended or
of the one before. The ``workload`` and ``conflict`` runs read ``SLOT_CYCLES``
after every event, 110 to 161 cycles after its slot ends, where exactly these
two values are possible, and the read after the traffic has only one. In the
first ten ``conflict`` events, whose 32 tracks share one seed, the mutant gave the
same figures as the design. We added 12 events whose tracks stand on two seeds
one to four rows apart, and there the mutant changes several figures. From the
sign-off run of seed 2::

   ERROR cycle 2256: apb: SLOT_CYCLES last figure read 58, allowed 69 57
   ERROR cycle 2904: apb: SLOT_CYCLES last figure read 54, allowed 73 53
   BENCH FAIL 6 errors in test conflict

Mutant 15 keeps the synchronizer of the combined reset on ``clk`` in the path
while ``test_mode`` is 1. ``doc/interface.rst`` (Test modes) now states what each
reset does in scan capture (``test_mode`` at 1, ``scan_en`` at 0). Two of those
cycles can be seen at a port, and the bench tests both. The ``reset_core`` run
pulses ``rst_n`` twice with ``test_mode`` at 1. A last in the cycle in which
``rst_n`` rises must be ignored, and one in the next cycle must arm the inputs.
The ``reset_apb`` run pulses ``presetn`` twice with ``test_mode`` at 1 and expects
``pready`` high from the first ``pclk`` edge on, with no wait state in the first
access. On scratch copies of the RTL in which ``u_rst_sync`` or ``u_prst_sync``
keeps its synchronizer with ``test_mode`` at 1, ``reset_core`` fails with 12
errors and ``reset_apb`` with 6.

Mutant 15 itself still passes. It delays only the release of the handshake
registers of both crossings on the ``clk`` side, by two ``clk`` cycles. The
crossings are specified by bounds in time (100 ns for a set, 250 ns for a status
copy), and two core cycles stay far inside them, so no port shows that cycle.

We read the changed lines of 8, 19 and 24 again against the current RTL, and
their reasons in the list above still hold. A bench at the ports has nothing to
add for them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Mutant
     - Place
     - Verdict
     - Test that catches it, or why none can
   * - 2
     - ``rtl/bank_arbiter.sv:57``, arbiter 13 ``mask_next[2]``
     - caught
     - ``conflict`` and ``workload``: exact slot figures after every event
   * - 15
     - ``rtl/reset_sync.sv:28``, ``test_mode`` of ``u_rst_any_sync``
     - not observable
     - delays only the crossings' release in test mode, inside their time
       bounds
   * - 8, 19, 24
     - as listed above
     - unchanged
     - as listed above

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - mutants caught, whole design (seed 2)
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - control mutants caught (seed 2)
     - 18 of 20
     - 18 of 20
   * - mutants caught, whole design (seed 1)
     - 28 of 30
     - 28 of 30
   * - control mutants caught (seed 1)
     - 18 of 20
     - 18 of 20
   * - bench runs on the RTL, CPU time of all twelve
     - 1.32 s
     - 1.43 s
   * - bench runs on the synthesized netlist, one start
     - 12.9 s
     - 17.9 s

All twelve runs pass on the RTL (``signoff run --only design,bench``, 16 of 16
items, ``bench_slot_cycles`` still 72), and coverage is 99.8% of lines and 99.4%
of branches (``--only coverage``, limits 90%). The mutant figures come from
``signoff run --only mutants`` with and without ``--seed 2`` (about 3.5 minutes
each), before and after this change. The seed 1 survivors are 3, 25, 90 and 107
as before, and the seed 2 survivors are 8, 15, 19 and 24, with 94 and 100 among
the control mutants. The bench times are the shortest of repeated runs of the
sign-off builds on a loaded machine. On the netlist the runs take longer because
``test_mode`` now changes, so the simulator no longer folds the reset bypass
away. The gate-level check was run on the synthesized netlist only, where all
twelve runs passed from all four starts. The final netlist was not built, so its
runs were not made.

Release 1.1
-----------

The gated register-file clocks change the RTL, so the default draw changes too.
In the whole sign-off run of the 1.1 layout in the working checkout (commit
bcbcabe) the bench caught 27 of 30 mutants of the whole design (90%) and 18 of
20 control mutants (90%). The survivors are 3, 25, 90 and 107 as before, and a
new one::

   survivor 12 (all): rtl/sram_1r1w_64x64.sv:37: u_bank_4.u_sram.u_write_gate.en stuck at 1 at pin wen_in of u_bank_4.u_sram.u_macro

Mutant 12 holds ``wen_in`` of bank 4's macro at 1 and leaves the write gate
alone. The check names the net after the gate's enable because ``wen`` feeds
both pins. In the mutated netlist of ``signoff run signoff/eg_finder.toml
--only mutants`` on 62a342d, which gives the same draw and survivors, the
mutant's select bit reaches the macro pin only::

   assign _05269_ = _03764_ | _05422_[12];
       .wen_in(_05269_),
       .ENA(_03764_),

In function mode the mutant is equivalent to the design. The macro samples
``wen_in`` only at a rising edge of ``wclk``, and with ``scan_en`` low the gate
gives that edge only in a cycle with ``wen`` high, when the pin is 1 anyway.
In scan shift ``scan_en`` opens the gate in each cycle, so the mutant would
write bank 4 in each shift cycle, where the design writes only with ``wen``
high. Neither the locked testbench nor any of our own tests checks register
file writes during scan shift. This is a weakness of the verification, and it
follows from the RTL only, without a simulation.

The first version of this record read the mutant as the write gate held open
and said that the access comparison (``runs/register_file_reads.rst``) would
see it. That was wrong. ``make read-compare-mutant-12`` builds the mutant in a
copy of the RTL in which the pin has a net of its own (``macro_wen``), and
``tests/cases/mutant_12_write_pin.sv`` forces that net to 1 in ``u_bank_4``.
A force on ``wen`` or ``u_write_gate.en`` of the unchanged RTL would reach
both pins, because the simulator joins a port's net with the net outside it.
Bank 4 then writes in each cycle and the testbench fails from cycle 562 on.
The target passes only when each comparison fails on bank 4's ``wclk`` edges
without an access and on nothing else. It fails (make exit code 2), and it
stays listed as a miss. The testbench passes and each access matches 1.0,
although the pin differs from ``wen`` in most cycles::

   MUTANT 12 wen_in of u_bank_4 at 1 while wen is low in 5379 of 6403 cycles
   u_bank_4       855    1024    10927           0                  PASS
   register file accesses PASS: 17 macros, reads and writes equal in cycle, address and data
   mutant 12 FAILED: the workload comparison passes on the mutant

The held-open gate that the first version described is caught.
``make read-compare-gate-open`` gives the gate's ``en`` a net of its own
(``gate_wen``) in a copy of the RTL, and ``tests/cases/write_gate_open.sv``
forces it to 1 in bank 4 and stops the run if ``wen_in`` leaves ``wen``. The
testbench passes, and both comparisons fail on bank 4's idle ``wclk`` edges
alone, one for each cycle with ``wen`` low, from the first edge on (cycle 1,
before the first reset)::

   u_bank_4       855    1024    10927           5379             FAIL
     u_bank_4: 5379 wclk edges without an access in open, first in cycle 1
   register file accesses FAILED: 1 of 17 macros differ or fail, 1 findings

.. list-table::
   :header-rows: 1

   * - Target and run
     - Testbench
     - Idle ``wclk`` edges of bank 4
     - Comparison
     - Target
   * - ``read-compare-mutant-12``, ``workload``
     - pass
     - 0
     - pass
     - fails
   * - ``read-compare-mutant-12``, ``conflict``
     - pass
     - 0
     - pass
     - fails
   * - ``read-compare-gate-open``, ``workload``
     - pass
     - 5,379
     - fails on bank 4 alone
     - passes
   * - ``read-compare-gate-open``, ``conflict``
     - pass
     - 4,057
     - fails on bank 4 alone
     - passes

On the unchanged RTL ``make read-compare`` (8.0 s) and
``make read-compare-test`` (3.7 s) still pass. The two targets above take about
9 s each. ``signoff run --only lock`` passes, and the RTL, the testbench and the
draw are unchanged, so mutant 12 stays a survivor. A copy of the new target
without the force, one with the force on ``wen``, and one with a simulator that
cannot start all fail. Scan shift and the netlists were not simulated.

Release 1.6
-----------

The clocked crossing resets add a wrapper and change five modules, so the
draw changes at every level. In the whole sign-off run of a fresh clone of
5a6626a the bench caught these (``signoff run``, check ``mutants``):

=============  ================  ===============  ===============================
Level          whole design      control          survivors
=============  ================  ===============  ===============================
1.08 GHz       26 of 30 (86.7%)  19 of 20 (95%)   3, 12, 19, 26; control 90
1.20 GHz       26 of 30 (86.7%)  18 of 20 (90%)   3, 12, 19, 26; control 90, 106
eight banks    27 of 30 (90%)    19 of 20 (95%)   4, 20, 26; control 90
=============  ================  ===============  ===============================

Mutant 13 at sixteen banks was proved equivalent and is not counted, and
control mutant 106 (107 at eight banks) was set aside at 1.08 GHz and at eight
banks. Survivors 3, 4 and 26 invert the clock of one entry gate of the
candidate store or the duplicate table, like 3 and 25 above, and 12 is the
``wen_in`` mutant of bank 4 (Release 1.1). The new ones are 19 and 20::

   19,all,survived,,rtl/reset_sync_clocked.sv:29: u_prst_any_sync.test_off stuck at 1 at pin B1 of u_prst_any_sync.u_bypass

With ``test_off`` held at 1 the bypass cell gives the synchronizer's output
OR'ed with the combined reset, so while ``test_mode`` is high ``prst_any``
still waits for the synchronizer when the ports rise, where it must follow
the ports. The main bench keeps ``test_mode`` low, where the cell is unchanged.
The crossing reset bench's test-mode sweep (``make crossing-reset``) holds
``test_mode`` high and checks that both crossing resets follow the ports at
every step, and it fails on this change. Sign-off's mutant check runs only
the main bench, so the mutant stays a survivor of the draw.

Branch coverage fell from 99.4% to 98.4% at 1.08 GHz (98.7% at 1.20 GHz,
98.5% at eight banks). Besides the two branches of ``slot_control`` missed
before, the sign-off run lists::

   rtl/tower_loader.sv:82   tower_loader  else  if (tower_valid[s]) begin
   rtl/tower_loader.sv:165  tower_loader  else  if (write[s]) begin
   rtl/track_store.sv:93    track_store   else  if (track_valid) begin

Each register loads under the same condition that opens its clock gate. Up to
release 1.5 the gates also opened on the core reset, so the simulator saw
edges with the condition low. Now it sees none, and the implicit ``else``
cannot be reached.
