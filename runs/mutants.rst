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

The same bench fails the mutant check with the draw of seed 2. Control mutants
pass (18 of 20 caught), but the whole-design group has 23 of 30 caught, under
its limit of 85%::

   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

These survivors were not worked on and are still open.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Place
     - First reading
   * - 2
     - ``rtl/bank_arbiter.sv:57``, arbiter 13 ``mask_next[2]`` stuck at 0
     - arbitration order, which the specification leaves free
   * - 8
     - ``rtl/tower_loader.sv:150``, stream 3 write enable
     - not yet read
   * - 9
     - ``rtl/dup_table.sv:177``, constant of the index tie-break
     - visible in principle, needs equal closeness on particular index pairs
   * - 11
     - ``rtl/cfg_sync.sv:85``, ``copy`` inverted
     - not yet read
   * - 15
     - ``rtl/reset_sync.sv:28``, ``test_mode`` stuck at 0
     - needs a run with ``test_mode`` high, which no run has
   * - 19
     - ``rtl/gather_engine.sv:250``, engine 5 ``sum_valid`` not cleared
     - needs a result cut off by the end of a slot or by a core reset
   * - 24
     - ``rtl/cluster_test.sv:169``, engine 5 saturation flag stuck at 0
     - a trial with 16 more saturated isolated seeds still passed, because
       the ties at 65535 fill the packet with lower indices
   * - 94 (control)
     - ``rtl/slot_control.sv:220``, ``OVERRUNS`` bit 11 stuck at 0
     - needs more than 2,047 overruns
   * - 100 (control)
     - ``rtl/tower_loader.sv:103``, word count not cleared at frame start
     - not yet read
