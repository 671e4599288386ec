eg_finder design
================

``eg_finder`` is the electron and photon finder of one detector region in the
Level-1 correlator. Each event brings the region's 32 x 32 calorimeter towers on
four 64-bit streams and up to 32 tracks on a fifth. Every track seeds a window
of 3 x 7 towers, the window sums are tested against thresholds, overlapping
candidates are reduced to the one closest to E/p = 1, and the 16 highest-ET
survivors leave on a 64-bit stream. The block is one flat ASAP7 level at
1.08 GHz with about 50,000 standard cells and 17 ``fakeregfile_64x64`` macros,
16 of them tower banks and one the track store. Each macro has two clocks, one
read port and one write port, and holds 64 words of 64 bits.

What is seen at the ports and registers, with every cycle number that a
testbench checks, is fixed in ``doc/interface.rst``. This document explains how
the block meets it.

Data flow
---------

Events arrive one every 162 cycles, which is six bunch crossings of 27 cycles.
Every memory is split into two halves. While event N+1 loads into one half,
event N is processed from the other, in a processing slot of its own. In a slot
the work goes as follows:

1. The tower loader has written each stream's words into four of the 16 tower
   banks, and the track store holds the tracks.
2. The track store hands each track to a free gather engine.
3. The engine reads its window row by row through the bank arbiters and the
   read crossbar, and sums the towers.
4. The cluster test applies the E/p window and the shape cut and computes the
   closeness to E/p = 1.
5. The duplicate table marks candidates that lose to an overlapping, closer one.
6. After the slot the sorter walks the event's results and sends the 16 highest
   ET.

The thresholds sit in APB registers on their own clock and reach the core
through a handshake. ::

   towers (west) -> tower_loader -> tower_bank x16 <-- bank_arbiter x16
                                          |                  ^
                                          v                  | requests
                                    read_crossbar ----> gather_engine xN <-- track_store <-- tracks (south)
                                                             |
                                                             v
                                                       cluster_test xN
                                                             |
                                                             v
                                                  dup_table and cand_store
                                                             |
                                                             v
                                              cand_sorter -> candidates (east)

   APB (south) -> apb_regs -> cfg_sync ----> slot_control (working thresholds)
                  apb_regs <- status_sync <- slot_control (counters)

The tower, track and candidate words are defined in ``doc/interface.rst`` (Word
formats). Only the towers' ``ecal_et`` enters the sums. The other tower fields
are stored and not used.

Units
-----

Every unit is a module in a file named after it, and the SRAMs, clock gates and
synchronizers sit behind wrappers. The cell and flop figures below are the
first estimates at four engines, made for sizing before any synthesis. They are
estimates, and the first synthesis will replace them.

.. list-table::
   :header-rows: 1
   :widths: 22 44 17 17

   * - Unit
     - Work
     - Cells (estimate)
     - Flops (estimate)
   * - ``tower_loader``
     - four input streams, event framing, one write port per bank
     - 1,000
     - 400
   * - ``tower_bank`` x16
     - ``sram_1r1w_64x64`` wrapper and the 64-bit bank register
     - 1,100 for all 16
     - 1,024 for all 16
   * - ``track_store``
     - track input, store writes, hands tracks to free engines
     - 600
     - 200
   * - ``slot_control``
     - frame grid, slot start, half select, overrun and framing errors
     - 400
     - 100
   * - ``gather_engine`` xN
     - seed tower, row sequence, read requests, window sums
     - 1,500 each
     - 250 each
   * - ``cluster_test`` xN
     - E/p window, core-to-strip cut, closeness to E/p = 1
     - 2,000 each
     - 150 each
   * - ``bank_arbiter`` x16
     - grants one read a cycle among the N engine ports of its row
     - 130 each
     - 10 each
   * - ``read_crossbar``
     - two 8:1 selects of 64 bits per engine, with the engine-side registers
     - 4,100
     - 512
   * - ``dup_table``
     - overlap and closeness flags, two halves
     - 3,200
     - 1,536
   * - ``cand_store``
     - 64-bit candidate records, two halves
     - 4,300
     - 4,096
   * - ``cand_sorter``
     - insertion sort of the top 16 by ET, output framing
     - 2,700
     - 1,100
   * - ``apb_regs``, ``cfg_sync``, ``status_sync``
     - registers on ``pclk``, configuration and status crossings
     - 1,000
     - 400
   * - wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``reset_sync_clocked``
     - 200
     - 20
   * - total at N = 4
     -
     - about 35,000
     - about 11,000

The arbiter and crossbar figures were made for an earlier read path with 16:1
selects (see The read path), so they are high. The number of engines,
``N_ENGINES``, is legal from 3 to 6. We expected placement, the clock tree,
repair and hold fixing to add 15 to 20%, and the trial placement's cell count,
without taps, fill and decap, sets ``N_ENGINES`` to the legal value nearest
50,000 cells.

The first synthesis replaced these estimates (``runs/n_engines.rst``). Each
engine with its test and ports adds about 4,300 cells, close to the estimate,
but the duplicate table and the candidate store came out two to three times
larger, because every one of the 32 table entries compares a new result in one
cycle. The trial placements gave 29,999, 34,451, 39,094 and 43,319 standard
cells for three to six engines, so ``N_ENGINES`` is 6, the largest legal value
and still 13% under 50,000. At six engines synthesis gives 41,007 cells, of
which 11,531 are flops, 143 clock gates and 17 macros, on 10,523 um2 of cell
and macro area (6,624 um2 of standard cells). The planned size of the block is
therefore about 43,000 placed standard cells rather than 50,000.

The clock tree, repair and hold cells took the routed block to 44,878
standard cells without taps and fill (route-10), so the block as built has
about 45,000. Its read crossbar is narrower than planned. The engines add only
the ``ecal_et`` field of each tower (bits 11:0 and 43:32 of a word) into their
sums, and nothing reads ``hcal_et``, ``shape`` or ``flags``. Synthesis therefore
keeps 24 of the 64 bank-register bits of every bank, with the selects behind
them, and the crossbar carries 384 bits of ``ecal_et`` through the middle band
rather than the 1,024 that the first plan assumed. The macros still store and
read whole 64-bit words.

Frames and slots
----------------

Frame N starts in the cycle in which event N's first tower word arrives, and
frames follow every 162 cycles. During frame N the event is written into one
half (A) of every bank and of the track store. The write pipeline is three
stages deep (input register, bank write register beside the column pair, macro
write), so the last possible word, in frame cycle 161, is in its bank at the
edge ending cycle 163.

Slot N opens in cycle 165 counted from frame N's cycle 0 and lasts 162 cycles,
so slots do not overlap. Engines take tracks and make reads only in slot cycles 0
to 150. Event N+2 writes half A again. Its first word arrives in cycle 324 and
reaches the macro at the edge ending cycle 326. The last read of slot N is made
at the latest at the edge ending cycle 315 (slot cycle 150), 11 cycles before
that write, with ten whole cycles between them. An assertion in
``slot_control`` checks this order. ::

   cycle from frame N      0                          162                        324
                           |                          |                          |
   frames                  |-------- frame N ---------|------- frame N+1 --------|--- frame N+2 ...
   tower writes              event N, half A            event N+1, half B          event N+2, half A

   slot N, half A                                      [------- 165 to 326 ------]
   engine reads                                        [------ 165 to 315 ------]
   first write of N+2                                                            ^ edge ending 326
   packet N                                                                              [--] 373 to 388

The duplicate table and the candidate store are kept in halves by event parity
as well. Slot N fills its half until slot cycle 161, the sorter walks that half
from slot cycle 170, and packet N leaves in cycles 373 to 388. Slot N+2, which
clears the half again, opens in cycle 489.

Consecutive frames always use opposite halves of every memory, also when a new
grid is taken after a framing error (see Framing errors). A new grid's first
frame can start within a few cycles of the failed frame's end, and it then
behaves like a late next frame, which the margins above already cover. Had it
reused the failed frame's half, its slot would clear and fill the candidate half
that the sorter was still walking for the failed frame's packet.

Speed grades
------------

The block has a second speed grade for correlators that run their processors
at 30 times the 40 MHz bunch clock. ``doc/interface.rst`` (Speed grades) lists
the two grades and every frame and slot constant with its formula in F, the
frame length of six crossings. The RTL takes the cycles a crossing from the
define ``EG_CROSSING_CYCLES`` through ``eg_pkg``, and at 27 it is the logic of
release 1.3. Each grade has its own design file, constraints and sign-off
level:

==================  ===========================  ================================
Item                1.08 GHz grade               1.20 GHz grade
==================  ===========================  ================================
define              ``EG_CROSSING_CYCLES=27``    ``EG_CROSSING_CYCLES=30``
design file         ``design.json``              ``design_1200.json``
constraints         ``constraints/func.sdc``,    ``constraints/func_1200.sdc``,
                    ``constraints/shift.sdc``    ``constraints/shift_1200.sdc``
sign-off level      ``signoff/eg_finder.toml``   ``signoff/eg_finder_1200.toml``
make                ``GRADE=1080`` (default)     ``GRADE=1200``
build folder        ``build/eg_finder``          ``build/eg_finder_1200``
layout              its own layout of the        its own layout of the current
                    current RTL                  RTL
==================  ===========================  ================================

What the specification gives in time stays in time, since the neighbours'
delays and the APB side do not change with our clock: the setup and hold
uncertainty (28 and 8 ps), the port budgets (towers 420 ps, tracks 500 ps,
candidates 465 ps, APB 4.0 ns), insertion at most 350 ps and skew at most
80 ps, ``pclk`` and scan shift at 10 ns. The max-delay bounds of the crossings
and the asynchronous resets are one functional core period, so they follow the
grade (925.9 or 833.3 ps). What it gives in cycles stays in cycles: the
three-cycle read, the 22-cycle bound on a track without contention (20 cycles
used), 16 words a packet and 128 words a tower stream an event.

The least reset length stays 4 ``pclk`` and 8 ``clk`` cycles. With the
derivation of Resets, a handshake register on ``pclk`` needs 3 T_pclk + 2 T_clk,
which is 31.9 ns at 925.9 ps and 31.7 ns at 833.3 ps, and the 4 ``pclk`` cycles
(40 ns) cover both. Eight ``clk`` cycles are 7.4 ns and 6.7 ns.

The crossing latencies come from the handshake. A configuration set that is
written just after a transfer has started waits for that transfer's four
phases and then makes its own request. Each phase passes a two-stage
synchronizer and one register, at most three cycles of the receiving clock,
so the set reaches the shadow registers at most 6 ``pclk`` and 9 ``clk``
cycles after the write: 68.3 ns at 1.08 GHz and 67.5 ns at 1.20 GHz, within
the interface's 100 ns. A status round takes at most 6 ``pclk`` and 6 ``clk``
cycles, so a copy is at most two rounds old, 131.1 ns or 130.0 ns, within the
250 ns. Both bounds shrink with the faster core clock.

Two cones of the cluster test are about 70 ps short at 833.3 ps on the 1.2
layout (Budgets at the slow corner), and the 1.20 GHz grade changes them under
the define, at the same latency:

* The E/p products read thresholds that change only at a slot start or while
  no slot is open, and a track is first tested at least eight cycles after it
  is taken (a window clipped to three rows at the region's edge, 12 for seven
  rows). Each engine therefore registers the thresholds once more beside its
  products, one cycle behind the working set.
* The closeness divider keeps its six radix-4 steps. The divisor's multiple 3p
  is formed once a track and carried beside the track through the steps, so
  every step makes three compares and three 14-bit subtractions side by side
  and a one-hot select, where the 1.08 GHz grade subtracts p and 2p from the
  remainder in one. Steps 2 to 5 shift in only zeros and take them as
  constants.

The trial of the grade found one more port path (``runs/grade_1200_trial.rst``).
The track store's input register sits behind a clock gate on ``track_valid``
and also had ``track_valid`` as its enable, so the port reached 30 D pins
through a multiplexer. At 1.20 GHz the register takes every gated edge.

Tower banks
-----------

A tower word holds the two towers of one eta pair at one phi. The bank number
is ``{eta_pair[0], phi[2:0]}`` and the address inside the bank is
``{half, eta_pair[3:1], phi[4:3]}``, so each bank holds 32 words of each half.
Stream s carries the phi values with ``phi[2:1] == s`` (``doc/interface.rst``,
Events and frames). It therefore writes only the four banks of phi mod 8 = 2s
and 2s+1, and no two streams share a write port. Whole words are written, so the
write masks are all ones.

For example, word 37 of stream 1 (k = 0100101) holds eta pair 5, the towers of
eta 10 and 11, at phi 10. It goes to bank 10, in the south row (pair parity 1)
and column 2, at address 9 of its half.

The macro's Liberty charges 1.345 pJ for every rise and every fall of each
clock pin, whether the macro reads, writes or neither. With both pins on the
core clock a macro drew 5.8 mW, and the 17 took 101 mW of the block's
Liberty power (release 1.0). A bank is written about 32 times in a 162-cycle
slot and read on a similar share of cycles, so from release 1.1 each clock pin
sits behind a clock gate of its own in ``sram_1r1w_64x64``. The read gate is
enabled by ``ren`` and the write gate by ``wen``, the same nets that drive
``ren_in`` and ``wen_in``, so a pin gets an edge only in a cycle in which its
port reads or writes. The macro holds ``rdata_out`` between reads, so the
bank's read register needs an edge only in the cycle after a read, and its
gate is enabled by ``ren`` one cycle late (``read_done``). Nothing changes at
the ports, and no word is read and written in one cycle, since a bank's reads
and writes go to opposite halves. Like the block's other gates these open in
scan shift, and the register files stay out of the chains.

The read path
-------------

A window row is one phi value across three eta towers. Those three towers
always span two neighbouring eta pairs, one even and one odd, so a row is
two words, one from a parity-0 bank and one from a parity-1 bank of the
same column. The seven rows of a window have seven different values of phi
mod 8, so a window touches fourteen banks. Towers outside the region read as
zero and are not requested.

Each engine has two read ports. Port 0 reads the parity-0 banks, which form the
north row, and port 1 the parity-1 banks of the south row. Each bank arbiter
therefore serves one port of every engine, ``N_ENGINES`` request inputs in all,
and grants one a cycle in round-robin order. The crossbar gives every engine
two 8:1 selects of 64 bits, one over the eight north bank registers and one
over the eight south ones. An earlier version of this plan had 2N request ports
at every arbiter and a 16:1 select at every port. Since port 0 only needs north
banks and port 1 only south ones, the split loses nothing. The same
1,024 wires run into the centre, but the select depth and the fanout of every
bank register bit are halved.

For example, a positive track with its seed at eta 10, phi 12 reads phi 10 to 16
across eta 9 to 11. Eta 9 lies in pair 4 (parity 0) and eta 10 and 11 in pair 5
(parity 1). Its first row, phi 10, is word 9 of bank 2 on port 0 and word 9 of
bank 10 on port 1.

A granted read takes three cycles, with one register stage each:

1. Grant and address. The request registers sit in the engines, the arbiter
   grants in the same cycle, and the winning address goes straight to the
   macro's ``raddr_in`` and ``ren_in`` pins.
2. Macro read. ``rdata_out``, 218 ps after the clock in the macro model (an
   estimate), is loaded into the bank register beside the macro.
3. Crossbar. The bank register bits run to the centre, pass the one-hot 8:1
   select taken from the grant two cycles earlier, and are loaded into the
   engine port register.

::

                    cycle g              cycle g+1            cycle g+2            cycle g+3
   engine           request register
   bank arbiter     grant, ren_in,
                    raddr_in
   macro            address taken at     rdata_out after
                    the edge ending g    218 ps
   bank register                         loaded at the edge
                                         ending g+1
   read crossbar                                              8:1 select by the
                                                              grant of cycle g
   engine port                                                loaded at the edge   word in the
                                                              ending g+2           engine

Each arbiter keeps a mask of the ports numbered above its last winner. In a
cycle with requests, the masked ports have priority and the lowest-numbered of
them that asks wins. When none of them asks, the lowest-numbered requesting port
wins. A reset sets the mask to all ports, so port 0 leads, and the mask moves
only in a cycle with a request. At six engines, for example, a grant to port 3
followed by requests from ports 1 and 5 grants port 5, and the next cycle with
the same requests grants port 1. One port is granted in every cycle with a
request, and none in a cycle without one.

An engine port that loses a bank asks again for the same word in the next
cycle. This rule, the arbiters' rule above and the engines' take order fix the
order of every read, which shows in ``SLOT_CYCLES`` but never in a packet
(``doc/interface.rst``, Slot timing). The arbiters' conflict
tracking relies on the fixed three cycles, and an assertion in ``read_crossbar``
checks that every granted word reaches its engine port three cycles after its
grant.

The eight-bank derivative
-------------------------

``eg_finder_b8`` is a derivative of the 1.08 GHz grade for a correlator slot
smaller than release 1.2's. Its tower banks are eight ``fakeregfile_128x64``
in place of sixteen ``fakeregfile_64x64``, so it has nine macros with the
track store. The register file of 128 words has the same two clocks, one read
and one write port, 8.36 x 33.6 um and the same Liberty read delay and clock
power as the 64-word one. The derivative saves 1,498 um2 of macro area (2,481
against 3,979), and the crossbar draws 192 used bits to the middle of the block
instead of 384. Ports, pins, words, registers other than ``ID``, the function
and every target of the requirements are those of release 1.3.

The derivative departs from the requirements' bank organisation in three
places, and these departures are its purpose. The released levels keep the
organisation that the requirements give.

1. Eight banks of 128 words, interleaved by phi mod 8 alone, instead of
   sixteen of 64 interleaved by phi mod 8 and eta-pair parity.
2. Nine macros instead of seventeen.
3. Each read port takes its half of the window row by row, with the two
   halves in a rotated order, instead of one window row a cycle.

==========================  ======================================  ====================================
Item                        ``eg_finder`` (release 1.3)             ``eg_finder_b8``
==========================  ======================================  ====================================
define                      ``EG_TOWER_BANKS`` unset                ``EG_TOWER_BANKS=8``
tower banks                 16 x ``fakeregfile_64x64``              8 x ``fakeregfile_128x64``
bank of a tower word        ``{eta_pair[0], phi[2:0]}``             ``phi[2:0]``
address in the bank         ``{half, eta_pair[3:1], phi[4:3]}``     ``{half, eta_pair[3:0], phi[4:3]}``
banks written by stream s   the four of phi mod 8 = 2s, 2s+1        2s and 2s+1
requesters of a bank        6, one port of every engine             12, both ports of every engine
port 0 reads                the even eta pair                       the lower eta pair
port 1 reads                the odd eta pair                        the upper eta pair, rotated rows
crossbar                    384 used bits, 8:1 a port               192 used bits, 8:1 a port
``ID``                      0x45470002                              0x45471002
design file, level          ``design.json``, ``eg_finder``          ``design_b8.json``, ``eg_finder_b8``
make                        ``GRADE=1080``                          ``GRADE=b8``
==========================  ======================================  ====================================

For example, word 37 of stream 1 (k = 0100101) holds eta pair 5 at phi 10. It
goes to bank 2 (phi mod 8), at address 21 of its half (pair 5, phi[4:3] = 1).

Read order
~~~~~~~~~~

A window row's two words now lie in one bank, so an engine can no longer read a
row a cycle. Port 0 reads the lower of the window's two eta pairs and port 1 the
upper, each over the n rows of the window that lie inside the region (3 to 7).
Port 0 takes them in ascending phi. Port 1 starts floor(n / 2) rows later and
wraps from the last row to the first. While both ports win, the two phi values
asked for in one cycle differ by 1 to 6, never by a multiple of 8, so they lie
in different banks and a window is still read in n cycles. The rotation is
counted over the rows inside the region, since a rotation over all seven rows
would give a track at a phi edge the same order on both ports.

For example, a positive track at eta 10, phi 12 reads phi 10 to 16 (n = 7).
Eta 10 is even, so the lower pair is pair 4 (tower eta 9) and the upper pair 5
(eta 10 and 11). Port 0 asks phi 10, 11, ..., 16 from banks 2 to 7 and 0, and
port 1 asks phi 13, 14, 15, 16, 10, 11, 12 from banks 5, 6, 7, 0, 2, 3, 4. A
negative track at phi 0 has the rows phi 0 to 2 inside (n = 3), and port 1 asks
phi 1, 2, 0.

The two ports stay apart only while both win. When one loses and the other
wins, the next cycle can ask one bank for both words. Each bank's arbiter
therefore takes twelve requesters, port p of engine e as requester 2e + p, with
the round-robin rule of the released levels, and one of the two ports waits a
cycle. A track that loses no request never has its ports meet, so the 22-cycle
bound and its assertion are unchanged. The model in the testbench takes requests
and grants per port, and the bench checks ``SLOT_CYCLES`` against it exactly.

The read stays three cycles. The arbiter's priority pick and address select over
twelve requesters add about two gate levels to the grant cycle. The crossbar
keeps an 8:1 select at every port, now over all eight bank registers. The
window sums add each word as it arrives, as in the released levels, so the
rotated order costs no cycle.

Throughput
~~~~~~~~~~

A full event of 32 tracks asks for up to 448 words of eight banks, at least 56
cycles of reads. With twelve ports asking, a bank is busy in about 80% of
cycles when the requests spread evenly (1 - (7/8)^12), so about 70 cycles of
reads and 90 to 130 cycles a slot were expected once the workload's clustering
and the pipeline tail are counted. The design keeps the slot at most 140 cycles
(about 15% under the 162-cycle frame), so that the derivative keeps every track
that release 1.3 keeps.

==============================================  ==============================  ======
Figure at eight banks                           Run                             Cycles
==============================================  ==============================  ======
workload slot figure (``FIGURE slot_cycles``)   bench of ``eg_finder_b8``       91
worst slot of any event at the ports found by   ``make slot-search``            103
the model's search
request window (last request, slot cycle F-12)  --                              150
==============================================  ==============================  ======

Both figures are from commit fa19b59. At sixteen banks the workload gives 72
and the search 91. The search (``tb/slot_search.sv``) runs the slot model
alone. Each of its 300 restarts starts from 32 tracks spread, clustered or on
the phi edges, and climbs by moving, swapping, copying and recharging seeds,
changing the track count and changing any bank arbiter's state at the slot
start, keeping every change that does not lower the figure. Its seed and
budget are pinned, so it repeats exactly. It found no overrun, and its worst
event leaves 47 cycles to the request window. The search is a heuristic and
not a proof, so the overrun case of the bench stays a listed miss. The bench
replays the searched event after a core reset, and the RTL reads 103 as
well.

Floorplan
~~~~~~~~~

The derivative's die is 154.980 x 104.760 um (16,236 um2), 10% under release
1.2's, with the core margin, pin sides, M7 reservation, grid and spare
clusters of release 1.2. The outline study at global route
(``runs/b8_outline.rst``) took two arrangements of the banks: two rows of four
in the west half, and one row of eight on the north edge with the logic
below it. Both closed without overflow, and the row of eight was chosen for
its lower share of hold cells and its slack. The track store stands on the
south edge after the last bank column, beside the track pins. The bank
columns stand at a pitch of 13.824 um, a multiple of 0.432 um (nine M5
pitches and eight sites), rather than the released 13.77 um. Each bank pin is
a 24 nm square on the macro's west edge with the macro's M4 obstruction
100 nm inside, and where an M5 track crosses the pin the router's via there
breaks the spacing to that obstruction. At the stepped pitch every bank's
pins stand against the M5 tracks as bank 0's do, where the router reaches
them along M4 (``runs/b8_closure.rst``). The pin channels are 5.464 um. The
tree balances the 18 macro clock pins on the register tree, and the ECO
stage repairs hold at the fast corner to 7 ps on parasitics read for each
corner, as at sixteen banks. Settings that differ from the sixteen-bank levels
are in ``flow/settings/floorplan_b8.tcl`` and ``flow/settings/common_b8.tcl``,
which the shared scripts read only for ``GRADE=b8``. The trial through global route is
in ``runs/b8_trial.rst`` and the closure in ``runs/b8_closure.rst``.

One RTL
~~~~~~~

One source serves all three levels. The bank wrapper, the loader's bank and
address mapping, the arbiters' requesters, the engines' read order, the
crossbar's selects and ``ID`` follow ``EG_TOWER_BANKS``, and the sixteen-bank
text stands as it was beside the eight-bank text, so that every register
keeps its name and declaration. Unset, the RTL synthesizes byte for byte to
the released netlists of the two grades, at 27 and 30 cycles a crossing. CI
compares both with their released checksums (``make released-netlists``).
Eight banks at 30 cycles a crossing
is not a product, and elaboration refuses it.

Engines and tests
-----------------

The window, the sums E and C, the five tests and the closeness are defined in
``doc/interface.rst`` (Processing). The engine takes a track, requests its rows
one a cycle, and adds the towers of each arriving word into E and C. The
cluster test applies the tests, with a pipeline stage for each multiply, and
forms the closeness. Every track, passed or failed, ends with exactly one result
at the duplicate table's input, carrying a pass bit. The slot figure, the
overrun count and the 22-cycle bound all count that result.

Without contention a result arrives at most 22 cycles after the engine takes the
track. The cycles after the take add up as follows, 20 in all, and an assertion
checks the bound.

.. list-table::
   :header-rows: 1
   :widths: 40 15

   * - Step
     - Cycles
   * - seed from the track word
     - 1
   * - request and grant the seven rows
     - 7
   * - three-cycle read of the last row
     - 3
   * - add the last row into the sums
     - 1
   * - tests and closeness, result register
     - 8
   * - total
     - 20

The closeness is a quotient of 12 bits. A divider that forms one bit a cycle
would need 12 cycles, so it must form at least two bits a cycle or be
pipelined.

An engine is ready for its next track once every word of its window has been
granted. The reads in flight, the sums and the tests of the earlier track finish
behind it, so without contention an engine takes a track every nine cycles
(take, seed and seven rows). The track store starts one engine a cycle, so four
engines would take the 32 tracks of a full event by slot cycle 66 and the last
result would reach the table by slot cycle 86. The six engines built take the
last track by slot cycle 46 and finish at 66 (``doc/interface.rst``, Slot
timing). The rest of the slot absorbs bank conflicts. If an engine waited for
its result instead, four engines would need 8 x 22 = 176 cycles for 32 tracks,
more than the 151 cycles of the read window. The cluster test must accept its
engine's next track nine cycles after the last one for the same reason.

Duplicates
----------

Only passing results make an entry, in the half of the open slot. An entry holds
the seed eta and phi, the closeness, the track index and a drop flag. A new
result is compared with every entry already present and with the other results
of the same cycle. For each overlapping pair, the loser (larger closeness, or
equal closeness and larger index) has its drop flag set. Once set, a drop flag
stays set until the next slot of the same parity clears the half.

This makes the outcome independent of arrival order. The drop flag of a
candidate A ends as the OR, over every other passing candidate B, of "B overlaps
A and beats it". Each term depends only on the two records, and each pair is
compared once, when the later of the two arrives or when both arrive together.
Whatever the order, the same terms are ORed, and an OR does not depend on the
order of its terms. The rule that B need not survive is what allows this, since
a dropped candidate keeps its power to drop others.

An example shows why. Take three passing candidates A, B and C at one eta and at
phi 10, 12 and 14, with closeness 10, 20 and 30. A overlaps B and B overlaps C,
but A and C are four apart. By the rule B and C are dropped and A alone
survives. If a dropped entry were removed instead, the order A, B, C would
remove B on its arrival, and C would then find no overlapping entry and survive,
whereas the order C, B, A would remove C and then B.

Sorting and output
------------------

At slot cycle 170 the slot's half is frozen, and the sorter walks its 32 records
in track order, one a cycle. Each surviving candidate is inserted into a list of
16 kept in descending ET, behind any entry of equal ET. Since the walk runs in
track order, equal ET leaves the lower track index first. The 16 words leave in
slot cycles 208 to 223 on consecutive cycles, whatever the bank conflicts were,
and empty places are zero words.

From release 1.3 (``ID`` 0x45470002) bit 63 of every word of a packet is set
when the event had more than 16 survivors, that is when the 16 words sent are
not all of them. The sorter clears a flag at each walk start and sets it when it
fetches a surviving record while the list already holds 16. Only records in the
frozen half are walked, so tracks that an overrun dropped are not counted, and
``OVERRUNS`` reports them. Bits 62:58 stay zero, and an empty place is still an
all-zero word.

Framing errors
--------------

The framing rules are listed in ``doc/interface.rst`` (Events and frames). A
frame breaks them when a stream's first word is off the grid, when a tower stream
sends other than 128 words with ``tower_last`` on the 128th alone, or when the
track stream does not end its words inside the frame with ``track_last``. An
eligible frame that breaks them is counted once in ``FRAME_ERRORS``. Its slot takes no tracks, so its
packet is 16 zero words at the usual time. In the frame's last cycle every input
is disarmed and the grid stops. Each input then discards words up to and
including its next ``*_last``, so the next event is lost as well, and the grid
is taken again from the first event after it, as after a reset. Slots and
packets already under way complete on time.

Two cases show why. If stream 2 sends 127 words with ``tower_last`` on the last
one, the place of the missing word in its bank still holds a tower of event N-2,
and processing the event would give wrong sums. If a link relocks one cycle
late, its first word arrives in frame cycle 1, off the grid, and the grid is
taken again on the new timing.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 16 52

   * - Clock
     - Function
     - Shift
     - Domain
   * - ``clk``
     - 925.9 ps (1.08 GHz) or 833.3 ps (1.20 GHz)
     - 10 ns
     - everything but the APB side
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB registers and their side of both crossings

The two clocks are asynchronous. Configuration moves from ``pclk`` to ``clk``,
and status from ``clk`` to ``pclk``, each by a four-phase request and
acknowledge. Each of the two signals passes a ``sync_2ff`` into the other
clock, and the sender holds its data bus from before it raises the request until
it has seen the acknowledge.

After every write and after either reset, the APB side loads a held copy of its
whole register set and raises the request. The core copies the bus into shadow
registers as soon as the synchronized request arrives and acknowledges at once,
so a write does not wait for traffic. The shadows become the working thresholds at
the next slot start, or at once while no slot is open, so an event does not see
a change halfway. A write while a transfer is pending changes the register at
once, and the whole set is sent again when the pending transfer ends.

For status, the core loads a held bus from its counters and raises the request,
and the APB side copies the bus into the registers that software reads. The held
status bus has no reset. It is loaded only when the handshake is idle and its
acknowledge has been seen low since the last reset, so a core reset alone cannot
change the bus while ``pclk`` copies it. The full status is sent again after
either reset.

The receiving side uses a bus at least two cycles of its clock after the request
changes, so each bus path is constrained by ``set_max_delay`` of one ``clk``
period with the hold check removed. The asynchronous inputs get the same
constraint.

Resets
------

The resets are ``rst_n`` for the core and ``presetn`` for the APB side, both
active low. The kit's scan flops have no asynchronous reset, so each reset
passes a synchronizer, and behind it every register is reset synchronously. The
top has four synchronizers. ``rst`` (``rst_n`` on ``clk``) and ``prst``
(``presetn`` on ``pclk``) come from ``reset_sync``, which asserts at once and
releases after two stages. ``rst_any`` and ``prst_any`` carry the AND of both
resets into ``clk`` and ``pclk`` for the handshake registers of both crossings.
They come from ``reset_sync_clocked``, a ``sync_2ff`` on the domain's clock, so
they assert on that clock as well as release on it.

The crossing resets are clocked because they also sit in enables of registers
that they do not clear: the shadow's clock gate and ``cfg_arrived``, both held
buses and the status copies. Asserted asynchronously, a port falling just before
an edge would move such an enable inside the setup window, and the register
could keep some old bits and take some new ones. With ``presetn`` alone, for
example, the shadow could hold an ET_MIN made of bits of two sets, which the
core applies at its next slot start. The same holds for every clock gate. A
synchronous reset needs clock edges, so ``clock_gate`` ORs its domain's ``rst``
into the enable where the registers behind the gate are reset. A gate with no
reset register behind it takes no reset.

``doc/interface.rst`` (Resets) states what each reset does. ``rst_n`` alone
clears the core and leaves the APB registers as they are. The APB side then
sends its register set again, and the core applies it before its first slot.
``presetn`` alone returns the APB registers and the status copies to their reset
values while the core goes on, and the core applies the defaults at its next
slot start. Both together clear everything. The thresholds in use therefore
always equal what software reads back once the transfer and the next slot start
have passed.

The least length of each reset is 4 ``pclk`` and 8 ``clk`` cycles, with both
clocks running. We derive it as follows.

* ``rst`` and ``prst`` assert at once. A register behind a closed clock gate sees
  the reset only after the gate's latch has passed the enable, which it does
  while the clock is low, so every core and APB register has cleared within two
  cycles of its clock.
* ``rst_any`` and ``prst_any`` assert once both stages hold the low level. The
  first stage can sample the fall too close to an edge and take it one edge
  later, so that takes up to two cycles of the domain's clock and a setup
  window. The handshake registers sit behind no clock gate and clear at the
  next edge, so each has cleared within three cycles of its clock and a setup
  window after the port falls.
* Each handshake register is sampled in the other domain by two synchronizer
  stages, and both stages must hold the cleared value before either domain
  leaves reset. Otherwise a domain can leave reset and act on a stale request or
  acknowledge. That takes two cycles of the other clock.
* A port must therefore stay low for 3 T_pclk + 2 T_clk for the registers on
  ``pclk`` and 3 T_clk + 2 T_pclk for those on ``clk``.

The longer of 4 T_pclk and 8 T_clk covers both sums at any ratio of the two
clocks. Where T_pclk is at least 2 T_clk, 4 T_pclk is at least 3 T_pclk + 2 T_clk
and 2 T_pclk + 3 T_clk. Where it is shorter, 8 T_clk exceeds both. In function
the 4 ``pclk`` cycles (40 ns) set it, against 31.9 ns needed at 1.08 GHz and
31.7 ns at 1.20 GHz. The two release stages of the synchronizers, and the two
cycles for which each side of a crossing ignores its synchronized input after a
reset, come on top and are not counted.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Mode
     - ``scan_en``, ``test_mode``
     - Clocks
     - Resets
   * - ``func``
     - 0, 0
     - ``clk`` 925.9 or 833.3 ps, ``pclk`` 10 ns
     - in use
   * - ``shift``
     - 1, 1
     - both 10 ns
     - held inactive

Scan is full, covering every flop but those of the reset synchronizers.
``test_mode`` takes the reset synchronizers out of the path, so the reset ports
act directly during test. There are eight chains. Chains 0 to 6 hold the ``clk``
flops, about 1,550 each at the estimates, and chain 7 the few hundred ``pclk``
flops. No chain mixes clocks. No chain ends on a synchronizer's first stage, so
that no scan output is driven straight from a flop that can be metastable. The
clock gates are ``ICGx1`` cells through ``clock_gate``, with the test enable on
``scan_en``, so every gate is open during shift.

Floorplan
---------

The plan's area is about 12,500 um2, made of the 17 macros of 8.36 x 28 um
(3,980 um2) and about 8,500 um2 of standard cells for 50,000 cells. At RTL
freeze (commit 993a203) synthesis gave 39,853 cells of 6,503 um2, and releases
1.0 and 1.1 used the outline fixed then: 46% utilization at 3:2, a core of
184.896 x 123.390 um and a die of 189.216 x 127.710 um (24,165 um2), with 51.7%
of the core placed.

Release 1.2 keeps the RTL and takes the die to at most 18,100 um2, a quarter
less. At 3:2 inside the 2.16 um margin the core can then be at most 159.17 x
106.11 um, which snaps to 2,948 sites and 393 rows: a core of 159.192 x 106.110
um (16,892 um2) and a die of 163.512 x 110.430 um (18,057 um2, 25.3% under
1.1). After layout the cells take about 7,950 um2 and the macros 3,980 um2, so
about 71% of the core is placed, against 52% in 1.1. The figures stand in
``flow/settings/floorplan.tcl``, and the candidates that were judged before
this one was routed are in ``runs/outline.rst``.

Each macro has all its pins on its west edge on M4. In ``R0`` the read data lie
nearest the south edge of the macro and the clock pins nearest its north edge.
The banks stand in two rows flush with the core's north and south edges. The
north row holds the parity-0 banks in ``R0`` and the south row the parity-1
banks in ``MX``, so the read data of both rows face the middle band, and the
clock pins lie near the core's edges. Column m, counted from the west, holds
phi mod 8 = m in both rows, so the two words of one window row come from one
column. The track store closes the south row, in ``MX``, beside the track pins.

Pin channels
~~~~~~~~~~~~

A macro has 210 pins. Its 64 write-mask pins are tied high by tie cells beside
them, and its two clock pins are driven by its clock gates, which stand in the
channel too. The other 141 signals (64 read data, 64 write data, two 6-bit
addresses, ``ren`` and ``wen``) leave the channel lengthwise towards the middle
band. A channel of 5.4 um between macros, halos included, holds about 150 M3
and 112 M5 tracks, or about 190 after the quarter that global routing keeps back
and the M5 straps. The 141 wires need about three quarters of them, and M7 and
the M5 tracks over the neighbouring macro take the rest, since a macro blocks
M1 to M4 only. So the channels are 5.4 um wide, against 8.1 um in 1.1, and
unlike 1.1 they keep their rows (3.24 um between the halos): the hold cells,
tie cells, clock gates and spares of the macro sit beside its pins. Each
channel row gets one tap, since it is far shorter than the tap distance.

With the channels the columns stand at a pitch of 13.77 um from x = 7.56 um, the
track store at x = 117.72 um, and the south row ends at x = 126.1 um. Global
route of the chosen outline found no overflow. Its tightest spot (109% of
what detailed routing can fill, 0.1% of the die over 100%) is where the read
data of south-row banks 10 and 11 turn into the band.

Placement
~~~~~~~~~

The middle band between the rows is 106.1 - 2 x 28 = 50 um high. The placer
puts each unit where its wires lead, which follows the data flow: the tower
loader at the west end beside the tower pins (x 4 to 32 um), the bank
arbiters and read registers along the bank rows, the read crossbar and the
gather engines in the west half of the band (crossbar x 28 to 45 um, engines
17 to 77 um), and the cluster tests spread along the band. The track store's
logic sits in the south beside its macro and the track pins. The duplicate
table fills the north-east (x 113 to 156 um, y 66 to 104 um), east of the
north row, the candidate store the east of the band, and the sorter and its
output registers the south-east beside the candidate pins, with the APB
registers and the handshakes beside the APB pins east of the track store.
The figures are the 10th to 90th percentiles of each unit's cells in the
placed database. ::

   north edge: test pins
   +-----------------------------------------------------------------+
   |[ 0 ][ 1 ][ 2 ][ 3 ][ 4 ][ 5 ][ 6 ][ 7 ]      dup_table          |
   |                                                                 |
   | tower    crossbar   gather engines, cluster tests   cand_store  | candidates
   | loader   arbiters for both rows                                 | (east)
   | (west)                                           cand_sorter    |
   |[ 8 ][ 9 ][10 ][11 ][12 ][13 ][14 ][15 ][TS ] apb_regs           |
   +-----------------------------------------------------------------+
   south edge: tracks beside the track store (TS), APB east of it,
               clock and reset in the middle column's channel

The read crossbar stage has one cycle from the bank read registers to the
engine port registers. Its farthest pair, a column-7 bank against a port
register near x = 35 um, is about 70 um apart along the band and 25 um across
it. On the routed layout of release 1.2 the stage's worst slack at the slow
corner is 549.6 ps, against 485.6 ps in 1.1, because the band is shorter
(``make read-paths``, ``runs/read_path.txt``). The grant cycle has 196.9 ps
(1.1: 145.0 ps) and the macro read 598.8 ps (606.1 ps).

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Interface
     - Pins
     - Edge
     - Room
   * - tower streams
     - 264
     - west
     - the band's 46 um between the rows, 960 M4 tracks, a pin every 3.6
       tracks
   * - tracks
     - 66
     - south
     - 24.6 um beside the track store, a pin every 7.8 M5 tracks
   * - APB3, ``pclk``, ``presetn``
     - 83
     - south
     - the 33 um east of the track store, a pin every 8 M5 tracks
   * - ``clk``, ``rst_n``
     - 2
     - south
     - in the channel of column 4
   * - candidates
     - 66
     - east
     - beside the output registers
   * - test
     - 18
     - north
     - over the pin channels or east of the north row

Spare cells
~~~~~~~~~~~

A late functional fix should need new metal only. A typical fix inverts or
gates a control bit, selects between two values or retimes a bit, so a spare
cluster holds two each of ``INVx2``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1``, one
each of ``AO21x1``, ``OA21x2``, ``AO22x1`` and ``AOI22x1``, and two plain
``DFFHQNx1`` flops, all LVT. The kit has no multiplexer cell, so a 2:1
multiplexer is ``AO22x1`` with an inverter for the select. Each cluster has a
``TIELOx1`` that holds every input of the cluster low, the flops' clock and
data pins too. The gates, ties and tie nets are kept from every repair step by
``dont_touch``. The flops stay free of it, since the tree builder stops on a
flop that it may not touch, and no step removes a flop. The flops are not
scan flops and join no chain.

One cluster stands in each of the 17 pin channels at half the macro's height,
and a grid of 8 x 6 points (19.9 x 17.7 um) covers the rest of the core. A grid
point on a macro, its halo or its channel moves just east of it where that is
free, as at the east end of the north row, and is dropped otherwise. That gives
43 clusters of 15 cells, 645 cells of 73.4 um2 (0.9% of the cell area). A fix
should find every type within 25 um of its logic: 25 um of wire adds about
0.8 kohm and 4.3 fF, about 10 ps behind an x2 driver at the slow corner. The
floorplan check reports the spares by type and the largest Manhattan distance
from any point of the core to the nearest spare of each type, and fails at
more than 25 um, when a spare input is not on a tie cell or when a spare output
drives a net.

A metal-only change uses them as described in ``doc/integration.rst``.

The top level routes its layer-2 links across the region on M7. One third of
the M7 tracks are left to it as evenly spaced routing blockages over the whole
block, and the block's LEF states them. Signals use M1 to M7, and M8 and M9
carry only power.

Power grid
----------

M1 and M2 carry the standard-cell rails. M5 straps run north to south over the
core at a 5.4 um pitch, and M6 straps east to west. M7 straps take the two free
tracks between reserved ones, at the layer's minimum width. M8 and M9 form the
top mesh, 1.6 um straps at a 10.8 um pitch for each net, and the M9 straps are
the block's supply pins.

The macros' supply pins are M4 stripes across the full width of each macro (18
VDD and 19 VSS, 0.1 um wide). Each macro has its own grid of M5 straps at a
1.08 um pitch, which meet every stripe about seven times and the core M6
straps above. With one core strap a macro, each stripe was fed from one point,
and the stripe and its single via stack took about 10 mV on their own.

The static drop must stay within 3% of each rail. Sign-off takes the macros'
clock-pin power from their Liberty and adds the 1.0 mW per macro that the
specification assumes. With ungated macro clocks (release 1.0) each macro drew
about 5.9 mW from its Liberty and 6.9 mW in the analysis, and the 17 macros
took 118 mW of the block's 136 mW, all in the two bank rows. With the gated
clocks of release 1.1 a macro draws about 1.0 mW from its Liberty, and the
block's workload power is 50.7 mW, of which the register files take 33.5 mW
and the fixed 1.0 mW per macro 17.0 mW (``runs/power.rst``). The target is
70 mW. These figures rest on the macro model and are estimates. For the cells
the drop is computed with the workload run's activity.

A top mesh at a 21.6 um pitch left the north row 15 um from its nearest M8
strap, and the drop reached 4.8% on VDD and 5.8% on VSS at the north-west
macros (``runs/ir_drop.rst``). The 10.8 um mesh and the macro grids bring it
to 1.95% and 2.25% at the power of release 1.0, and to 0.56% and 0.65% at
that of release 1.1. On the smaller core of release 1.2 the same grid gives
0.74% and 1.04%, worst at cells in the pin-channel rows, each of which meets
one pair of M5 straps (``runs/outline.rst``).

Clock tree
----------

Every ``clk`` flop and the 34 macro clock pins (``rclk`` and ``wclk`` of 17
macros) hang on the ``clk`` tree, and a small ``pclk`` tree serves the APB side.
The specification limits insertion to 350 ps and skew to 80 ps over every flop
and every macro clock pin, counting each macro's internal clock arrival. The
kit's macro Liberty states no internal clock delay, so that figure is zero and
an estimate.

The tree builder's separate macro tree is not used. The macro clock pins hang on
the register tree and are balanced with the registers to within 10 ps, because
advancing them to save hold takes most of the skew cap (``doc/design_review.rst``,
R7). A macro clock pin loads the tree with 25 fF, as much as about 54 flop clock
pins. The pins of the two rows lie near the north and south edges, so the tree
reaches both edges in any case.

Each macro clock pin sits behind its own clock gate, and the two gates of a
macro hang on a pair of buffers in series. The pair taps the register tree on
the net that feeds the fourth buffer from the clock port on the way to the
macro's nearest leaf, so every pair starts at the same depth. Release 1.1
tapped three levels above the nearest leaf. In the shallower tree of the 1.2
core that reached the root, and the pins came 10 to 17 ps early at the fast
corner after routing, while two levels gave bank 10 a net one buffer deeper
than the others, so it stayed 13 ps late with the largest sizes
(``runs/outline.rst``). The gates stay off the tree while it is built, and
then stand with the pair's second buffer in the pin channel beside the clock
pins. The pair is sized to the flops' mean arrival at both corners, once on the
placement's estimate and again in the ECO on extracted wires. The gate adds a
stage, so the pair is drawn from RVT, LVT and SLVT buffers: with LVT alone the
far macros stayed 11 to 13 ps late and one near macro 12 ps early after
routing. The gate itself is the SLVT ``ICGx4``, since it drives 25 fF of pin.
Its enable is checked against the clock at the gate, which arrives 45 to 50 ps
ahead of the macro pin at the slow corner. In release 1.1 the 34 macro gates,
the 16 read-register gates and the 143 earlier gates are listed in the clock
report with their arrivals, and every macro pin lies within 5 ps of the flop
mean at both corners. The scan chains are ordered again by leaf once the tree stands, so that
a shift hop seldom sees the skew between two leaves (``runs/scan_by_leaf.rst``).

The macros ask about 63 ps of hold on every input, which is 50 ps from the
model, the 10% derate of a typical-only view and the 8 ps uncertainty. An
``SDFHx1`` driving a macro pin gives about 86 ps at the slow corner but only
40 to 45 ps at the fast corner, so delay cells make up the rest there. About
1,200 inputs need them, the write data, write address and write enable of 17
macros. One ``HB4xp67`` of about 35 ps at the fast corner (0.10 um2) on each
comes to about 120 um2, or 1.4% of the cell area. We budget 2% of cell area for
hold cells against the specification's 10% cap. These hold figures rest on the
macro model and are estimates.

Budgets at the slow corner
--------------------------

Each cycle's budget below includes the 28 ps setup uncertainty and is taken
against the 925.9 ps period.

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - Cycle
     - Path
     - Budget
     - Spare
     - Macro model
   * - grant and address
     - request register, arbiter, address select, up to 122 um to the far
       columns' ``raddr_in``, 55 ps setup
     - 500 ps
     - 426 ps
     - estimate (setup)
   * - macro read
     - 240 ps read (the model's 218 ps with the 10% derate), register beside
       the macro
     - 310 ps
     - 616 ps
     - estimate (read)
   * - crossbar
     - bank register, about 90 um to the centre, 8:1 select, engine register
     - 340 ps
     - 586 ps
     - no
   * - E/p test
     - one 16 x 8 multiply and compare (the shape cut's 17 x 8 multiply has a
       stage of its own)
     - 700 ps
     - 226 ps
     - no

The tightest cycle is the E/p test, with 226 ps to spare. The far address wire
of 122 um has an RC product of about 57 ps on M4 at the platform's 20 ohm and
0.19 fF per um, so it adds about 25 ps beyond its driver. The crossbar figure was
set for a 16:1 select, and the 8:1 select with half the fanout leaves it margin.
With the columns packed to the west the far address wire is nearer 95 um, and
122 um remains the bound.

The crossbar's 1,024 wires come down each column to the band, 64 bits from each
row, and turn toward the centre. The 512 wires of the four columns on either
side cross the band horizontally into the centre.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 24

   * - Layer
     - Direction
     - Pitch
     - Tracks in 67 um
   * - M4
     - horizontal
     - 48 nm
     - 1,395
   * - M6
     - horizontal
     - 64 nm
     - 1,046
   * - total
     -
     -
     - 2,441

The pitches are those of the ASAP7 technology LEF and the platform's track
definitions, and M2 is left to the cells. Against 2,441 tracks the 512 crossbar
wires take 21%. With the 56 address wires of the banks on that side, the tower
data passing to the far column pairs and the engines' results on their way east,
a cut through the band carries under 1,000 wires even at six engines, about
40% of the tracks. These are the plan's figures for the full 64-bit words.
The built design carries 384 crossbar bits, and the first routed layout used
26% of M4 and 24% of M6 (``runs/first_route.rst``).

M7 runs vertically, so its reservation takes no horizontal track. Of the 2,957
M7 tracks across the 189.2 um die of releases 1.0 and 1.1 (64 nm pitch) it
takes 986, which lowers the block's vertical capacity on M3, M5 and M7 from
12,155 to 11,169 tracks, by 8%. Of the 2,555 tracks across the 163.5 um die of
release 1.2 it takes 852. The 5.4 um pin channels of 1.2 are derived in
Floorplan.

Sign-off names
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - levels
     - ``eg_finder`` (``signoff/eg_finder.toml``) at 1.08 GHz,
       ``eg_finder_1200`` (``signoff/eg_finder_1200.toml``) at 1.20 GHz
   * - modes
     - ``func``, ``shift``
   * - clocks
     - ``clk``, ``pclk``
   * - throughput figure
     - ``FIGURE slot_cycles N``, printed by the workload run of the testbench
   * - throughput goal
     - ``bench_slot_cycles`` at most F: 162 at 1.08 GHz, 180 at 1.20 GHz

The workload run reads the largest slot figure and the overrun count from
``SLOT_CYCLES`` and ``OVERRUNS`` and prints the figure, and it fails on any
overrun. Utilization, the Vt mix (the specification allows at most 32% SLVT
cells), skew, insertion, hold-buffer area, pin sides
and the M7 reservation are measured by the project's own scripts.
