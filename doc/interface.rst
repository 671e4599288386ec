eg_finder interface
===================

``eg_finder`` takes one detector region's calorimeter towers and tracks for each
event, and sends the 16 highest-ET electron and photon candidates of that event.
This document fixes what is seen at the ports and registers, with the cycle
numbers that a testbench needs. The implementation plan and its derivations are
in ``doc/plan.rst``.

All cycle numbers count rising edges of ``clk`` unless ``pclk`` is named. Cycle 0
of a frame is the cycle in which the first tower word of that frame is presented
at the ports (sampled at the rising edge that ends it).

Speed grades
------------

The block comes in two speed grades with one RTL. They differ only in the core
clock and in the cycles of a bunch crossing, which the project define
``EG_CROSSING_CYCLES`` sets (27 when it is not set). Ports, pins, words,
registers and function are the same.

=============================  ====================  ====================
Item                           1.08 GHz grade        1.20 GHz grade
=============================  ====================  ====================
sign-off level                 ``eg_finder``         ``eg_finder_1200``
core clock ``clk``             925.9 ps              833.3 ps
cycles a crossing, C           27                    30
frame and slot, F = 6 C        162 cycles            180 cycles
throughput                     32 tracks in 162      32 tracks in 180
``ID``                         0x45470002            0x45470102
=============================  ====================  ====================

Every cycle number of a frame or a slot follows from F, as listed below. The
rest of this document gives the 1.08 GHz grade's numbers, and the table gives
each of them for the 1.20 GHz grade.

==========================================  ================  =======  =======
Constant                                    Formula           F=162    F=180
==========================================  ================  =======  =======
last frame cycle                            F - 1             161      179
slot start, from frame cycle 0              F + 3             165      183
last slot cycle of track takes and reads    F - 12            150      168
last slot cycle in which a track completes  F - 2             160      178
slot cycle that clears the engines          F - 1             161      179
sorter walk start, slot cycle               F + 8             170      188
packet, slot cycles                         F + 46 to F + 61  208-223  226-241
packet, from frame cycle 0                  2F + 49 to 2F+64  373-388  409-424
first write of event N+2, frame cycle       2F                324      360
==========================================  ================  =======  =======

What stays in cycles in both grades: the three-cycle read, the 12 cycles from
a track's last grant to its result, the 22-cycle bound on a track without
contention, 16 words a packet, 128 words a tower stream an event, and the three
ignored cycles after ``rst_n`` rises. What stays in time: the port budgets, the
``pclk`` period and scan shift at 10 ns, the configuration transfer's 100 ns,
the status copy's 250 ns, and the reset lengths, which ``doc/plan.rst``
(Speed grades) derives for both clock periods.

Eight-bank derivative
---------------------

``eg_finder_b8`` is a derivative of the 1.08 GHz grade with eight 128-word tower
banks in place of sixteen of 64 words, nine macros in all, for a smaller
correlator slot. The project define ``EG_TOWER_BANKS=8`` selects it. Its ports,
pins, words, registers and function are those of the 1.08 GHz grade, with
C = 27 and F = 162. Only ``ID`` and the order of the reads differ, and the read
order shows in ``SLOT_CYCLES`` alone (Slot timing). It departs from the bank
organisation of the released levels in three places:

* eight banks of 128 words interleaved by phi mod 8 alone, in place of sixteen
  banks of 64 words interleaved by phi mod 8 and eta-pair parity,
* nine macros in place of seventeen,
* each read port takes its half of the window row by row, with the two
  halves in a rotated order, in place of one window row a cycle.

=============================  ==========================================
Item                           ``eg_finder_b8``
=============================  ==========================================
sign-off level                 ``eg_finder_b8``
core clock ``clk``             925.9 ps
cycles a crossing, C           27
``ID``                         0x45471002
bank of a tower word           ``phi[2:0]``
address in the bank            ``{half, eta_pair[3:0], phi[4:3]}``
=============================  ==========================================

Ports
-----

======================  =====  =====  ==========================================
Port                    Dir    Clock  Use
======================  =====  =====  ==========================================
``clk``                 in     --     core clock, 1.08 or 1.20 GHz
``rst_n``               in     async  core reset, active low
``tower_valid[3:0]``    in     clk    word valid, one bit for each stream s
``tower_last[3:0]``     in     clk    last word of an event on stream s, read
                                      only with its ``tower_valid`` bit
``tower_data[255:0]``   in     clk    stream s in bits 64s+63 to 64s
``track_valid``         in     clk    track word valid
``track_last``          in     clk    last track word of an event, read only
                                      with ``track_valid``
``track_data[63:0]``    in     clk    track word
``cand_valid``          out    clk    candidate word valid
``cand_last``           out    clk    sixteenth word of an event
``cand_data[63:0]``     out    clk    candidate word, zero while not valid
``pclk``                in     --     APB clock, 100 MHz, asynchronous to clk
``presetn``             in     async  APB reset, active low
``psel``, ``penable``,  in     pclk   APB3 control
``pwrite``
``paddr[11:0]``         in     pclk   byte address, bits 1 and 0 ignored
``pwdata[31:0]``        in     pclk   write data
``prdata[31:0]``        out    pclk   read data, valid in the access phase
``pready``              out    pclk   low while the APB side is in reset
``pslverr``             out    pclk   error response
``test_mode``           in     --     0 in function, 1 in scan shift and
                                      capture
``scan_en``             in     --     1 in scan shift, 0 otherwise
``scan_in[7:0]``        in     --     scan chain inputs, chain c on bit c
``scan_out[7:0]``       out    --     scan chain outputs, 0 until the chains
                                      are stitched
======================  =====  =====  ==========================================

Word formats
------------

Tower word (each stream, 64 bits). One word holds the two towers of one eta pair
at one phi. Bits 31 to 0 hold the tower of eta ``2 * pair``, bits 63 to 32 the
tower of eta ``2 * pair + 1``.

=========  ============  ================================================
Bits       Field         Meaning
=========  ============  ================================================
11:0       ``ecal_et``   ECAL transverse energy, 0.25 GeV a count
21:12      ``hcal_et``   HCAL transverse energy, stored, not used
29:22      ``shape``     shower shape, stored, not used
31:30      ``flags``     stored, not used
=========  ============  ================================================

Track word (64 bits).

=========  ============  ================================================
Bits       Field         Meaning
=========  ============  ================================================
13:0       ``pt``        transverse momentum, 0.25 GeV a count
18:14      ``eta``       tower index at the calorimeter face, 0 to 31
23:19      ``phi``       tower index at the calorimeter face, 0 to 31
24         ``charge``    0 positive, 1 negative
28:25      ``quality``   track quality, 0 to 15
30:29      --            ignored
31         ``present``   1 for a track, 0 for a null word
63:32      --            ignored
=========  ============  ================================================

Candidate word (64 bits). An empty place is an all-zero word.

=========  ==============  ================================================
Bits       Field           Meaning
=========  ==============  ================================================
15:0       ``et``          window ECAL ET, saturated at 65535
20:16      ``eta``         seed tower eta (the track's)
25:21      ``phi``         seed tower phi (the track's)
26         ``charge``      the track's charge bit
31:27      ``index``       track index in the event, 0 to 31
43:32      ``closeness``   closeness to E/p = 1, see below
57:44      ``pt``          the track's pT
62:58      --              zero
63         ``truncated``   1 when the event had more than 16 survivors, see
                           Sorting and output
=========  ==============  ================================================

Events and frames
-----------------

Events arrive on a grid of 162-cycle frames. On each of the four tower streams an
event is exactly 128 words. Its first word is presented in cycle 0 of the frame
on all four streams, ``tower_last`` marks the 128th word, and every word lies
inside the frame. ``tower_valid`` may be low in any cycle after the first word.
Stream s carries the eight phi values with ``phi[2:1] == s`` in ascending order,
16 words each in eta-pair order, so word k of stream s holds

* ``pair = k[3:0]``
* ``phi = {k[6:5], s[1:0], k[4]}``

The track stream delivers the event's tracks inside the same frame, 0 to 32
words with ``present`` set, the last one with ``track_last``. An event with no
tracks sends one word with ``present`` clear and ``track_last`` set. A word with
``present`` clear is ignored wherever it stands, apart from its ``track_last``.
Tracks are numbered 0 to 31 in arrival order among the present words.

The grid. After a core reset, and after any framing error, every input is
unarmed. An unarmed input discards words up to and including its next ``*_last``
and is armed from the next cycle. The grid starts at the first cycle, with all
four tower inputs armed, in which any ``tower_valid`` bit is high. That cycle is
cycle 0 of the first frame, and frames then follow every 162 cycles without
regard to the inputs.

A frame is *eligible* when, at its cycle 0, all five inputs are armed and the
core holds a configuration received after its last reset (see Configuration
transfer). Every eligible frame gets a processing slot and an output packet. A
frame that is not eligible is ignored and produces nothing. The framing rules
apply to it as well. A framing error in it is not counted, but at its cycle 161
every input becomes unarmed and the grid stops.

Framing errors. A frame has a framing error when any of these holds:

* a tower stream's first word of the frame is not in cycle 0,
* a tower stream does not send exactly 128 words in the frame, with
  ``tower_last`` on the 128th and on no other,
* the track stream does not end the frame's words with ``track_last`` inside the
  frame, sends a word after its ``track_last`` in the frame, or sends more than
  32 present words.

The ``FRAME_ERRORS`` count rises by one for each eligible frame with a framing
error, however many rules it breaks. Such a frame's slot processes no tracks, so
its packet is 16 all-zero words, sent at the usual time. At the end of that frame
(cycle 161) every input becomes unarmed and the grid stops, so the next frame
to be processed starts a new grid. A ``*_last`` in that cycle 161 does not arm
its input. A frame that has started is never cut short: earlier slots and
packets complete on time.

Slots. The slot of the event of frame N starts in cycle 165 counted from cycle 0
of frame N (cycle 3 of the next frame, the depth of the write pipeline) and lasts
162 cycles (slot cycles 0 to 161). Engines take tracks and make reads only in
slot cycles 0 to 150, so the last read of slot N reaches its bank at least ten
cycles before the first write of the event two frames later, which uses the same
half of every memory. A track is complete when its result, passed or failed,
reaches the duplicate table, in slot cycle 160 at the latest. Slot cycle 161
clears the engine pipelines, and a result that would reach the table then is
lost. A slot that ends with tracks still incomplete drops them, and the
``OVERRUNS`` count rises by one.

Processing
----------

The window. For a track with seed tower (``eta``, ``phi``), the window is the
three towers ``eta - 1`` to ``eta + 1`` in each of seven phi rows, ``phi - 2`` to
``phi + 4`` when ``charge`` is 0 and ``phi - 4`` to ``phi + 2`` when it is 1. The
core is the 3 x 3 block from ``eta - 1`` to ``eta + 1`` and ``phi - 1`` to
``phi + 1``. Towers with an index outside 0 to 31 count as zero (the region does
not wrap). With ``e(t)`` the ``ecal_et`` of tower t:

* ``E = sum of e(t) over the 21 window towers`` (17 bits)
* ``C = sum of e(t) over the 9 core towers`` (16 bits)
* ``p = pt``

The tests. A track passes when all of these hold, with the working thresholds of
its slot:

* ``quality >= QUAL_MIN``
* ``E >= ET_MIN``
* ``16 * E >= p * EP_MIN``
* ``16 * E <= p * EP_MAX``
* ``256 * C >= E * SHAPE_MIN``

Closeness to E/p = 1 is ``min(floor(256 * |E - p| / p), 4095)``, and 4095 when
``p`` is 0. The candidate's ``et`` is ``min(E, 65535)``.

Duplicates. Two passing candidates overlap when their seed towers differ by at
most 2 in eta and at most 2 in phi, so that their cores share a tower. A passing
candidate A is dropped when some other passing candidate B of the event overlaps
it and either has a smaller closeness, or an equal closeness and a smaller track
index. B need not survive itself. The outcome depends only on the event, never on
the order or the cycle in which results reach the table.

Sorting and output. The surviving candidates are ordered by ``et``, highest
first, with equal ``et`` ordered by lower track index first. The first 16 are
sent, followed by all-zero words up to 16 words. The packet of the event of
frame N occupies slot cycles 208 to 223 of its slot (cycles 373 to 388 from
cycle 0 of frame N), one word a cycle with ``cand_valid`` high, and
``cand_last`` high on the sixteenth. The output timing never depends on bank
conflicts.

The survivors counted here are the candidates that reached the duplicate table
by the end of the slot and were not dropped there, which is the set that the
sort orders. When there are more than 16 of them, the 16 words sent are not all
of the event's candidates, and bit 63 (``truncated``) is 1 in every word of the
packet. In any other packet it is 0 in every word, so an all-zero word stays all
zero. For example, an event with 17 passing tracks of which one is dropped as a
duplicate has 16 survivors and a packet with bit 63 at 0, while an event with
17 isolated passing tracks sends its 16 highest with bit 63 at 1. The packet of
a frame with a framing error has no survivors.

Slot timing
-----------

The order in which a slot's words are read is fixed, and with it every slot
figure that ``SLOT_CYCLES`` shows. It depends only on the tracks of the event
and on the state the bank arbiters kept from earlier slots, never on tower
energies, thresholds or the APB side. The block has six gather engines,
numbered 0 to 5, and slot cycles are counted as in Events and frames.

Taking tracks. Every engine is free in slot cycle 0. In each slot cycle from 0
to 150 in which an engine is free and tracks remain, the next track in index
order goes to the lowest-numbered free engine. One track at most is taken in a
cycle.

Requests. An engine that takes a track in slot cycle t spends cycle t + 1 on
the seed and asks for words from cycle t + 2 on. Each of its two ports asks for
one word a cycle, one window row after the other in ascending phi, over the
rows that lie inside the region. Port 0 reads the window's even eta pair from
bank ``phi mod 8``, and port 1 the odd pair from bank ``8 + phi mod 8``. A port
whose pair lies outside the region asks for nothing. A port that is granted asks
for its next row in the next cycle, and a port that is not granted asks for the
same word again. No request is made after slot cycle 150. The engine is free
again from the cycle after the grant of its last word, on whichever port that
grant comes.

Arbitration. Engine e is request input e of every bank arbiter. In each cycle
in which at least one engine asks for a bank, that bank's arbiter grants
exactly one of them: the lowest-numbered asking engine above the engine that it
granted last, or the lowest-numbered asking engine if none above asks. After a
core reset each arbiter acts as if it had granted none yet, so the
lowest-numbered asking engine wins first. The last grant is kept from slot to
slot, and a cycle without requests leaves it as it is.

Requests and arbitration at eight banks. In ``eg_finder_b8`` every word of a
window row lies in bank ``phi mod 8``. Port 0 reads the lower of the window's
two eta pairs (``eta / 2`` for an odd seed eta, ``eta / 2 - 1`` for an even
one) and port 1 the upper pair, one above. Of the n window rows inside the
region, port 0 asks in ascending phi and port 1 starts floor(n / 2) rows later,
goes up to the last row and then takes the first rows up to the one before its
start. Port p of engine e is request input 2e + p of every bank arbiter, and
each arbiter grants by the rule above over its twelve inputs. A port that loses
asks again, so after one port of an engine loses and the other wins, both can
ask one bank in the next cycle, and the arbiter grants one of them. Every other
rule of this section holds as stated.

Results. A granted word reaches its engine three cycles after the grant (grant
and address, macro read, crossbar). The track's result reaches the duplicate
table 12 cycles after the grant of its last word, which is the three-cycle read,
one cycle for the sums and eight for the tests and the closeness.

The slot figure is the slot cycle in which the slot's last result reached the
duplicate table. It is 0 for a slot without tracks, which includes the slot of
a frame with a framing error, and 255 for a slot that ended with a track
incomplete. It enters ``SLOT_CYCLES`` at the end of slot cycle 161.

Three examples show the rules at work.

* A positive track at eta 10, phi 12 reads phi 10 to 16. Taken alone by engine
  0 in slot cycle 0, it has its words granted in slot cycles 2 to 8, engine 0 is
  free again from cycle 9, and the slot figure is 20.
* Without bank conflicts each engine takes a track of seven rows every nine
  cycles. A full event on seeds that never meet on a bank has its track 31 taken
  by engine 1 in slot cycle 46, and the figure is 66.
* Right after a core reset, the track above is track 0 and track 1 is a negative
  track at eta 10, phi 15, which reads phi 11 to 17. Engine 1 takes it in cycle
  1 and first asks in cycle 3, for phi 11 from banks 3 and 11, as engine 0 does.
  Both arbiters grant engine 0, engine 1 is granted in cycle 4 and stays one row
  behind, and the figure is 22. Had both arbiters last granted engine 0 in an
  earlier slot, engine 1 would win in cycle 3, engine 0 would fall one row
  behind, and the figure would be 21.

At eight banks the first example reads the lower pair 4 on port 0 over phi 10
to 16 and the upper pair 5 on port 1 over phi 13 to 16 and then 10 to 12. The
two ports never ask one bank, and the figure is again 20.

Contention outcomes
-------------------

=====================================  ==========================================
Case                                   Outcome
=====================================  ==========================================
Two engine ports ask for one bank in   The arbiter's round-robin rule grants one
a cycle                                (Slot timing), and the other asks again in
                                       the next cycle. The order shows in
                                       ``SLOT_CYCLES``, never in the packet.
Several engines are free when a track  The lowest-numbered free engine takes it.
is ready
A read and a write on one bank         Cannot occur. Reads use the half of the
address in one cycle                   slot's event and writes the other half;
                                       the slot's read window ends ten cycles
                                       before the next write to its half.
Several results reach the duplicate    All are accepted; the outcome is order
table in one cycle                     free.
Equal closeness of two overlapping     The lower track index survives.
candidates
Equal ``et`` in the sort               The lower track index comes first.
More than 16 survivors                 The 16 highest go out and the rest are
                                       lost. Bit 63 is set in all 16 words.
APB write while a configuration        The register changes at once and reads
transfer is pending                    back the new value. The whole register
                                       set is sent again after the pending
                                       transfer ends.
Status read while the status copy      Each read returns the whole set from one
updates                                copy, either the old or the new one.
Framing error                          Counted once a frame; the frame's packet
                                       is 16 zero words and the grid is taken
                                       again, see Events and frames.
Overrun                                Counted once a slot; incomplete tracks
                                       are dropped, the packet holds what
                                       completed. Bit 63 counts only the
                                       completed survivors. It does not report
                                       the dropped tracks, which ``OVERRUNS``
                                       counts.
=====================================  ==========================================

Registers
---------

APB3 with no wait states outside reset. ``pready`` is low while the APB side is
in reset and high otherwise. An access to an address not listed, or a write to a
read-only register, completes with ``pslverr`` high and has no effect; such a
read returns 0. Bits not listed read as 0 and ignore writes.

=======  ================  ======  ==========  ==================================
Address  Name              Access  Reset       Fields
=======  ================  ======  ==========  ==================================
0x000    ``ID``            RO      per level   block identifier: [31:16]
                                               0x4547, [15:12] the bank
                                               organisation (0 sixteen banks,
                                               1 eight banks), [11:8] the speed
                                               grade (0 at 1.08 GHz, 1 at
                                               1.20 GHz), [7:0] the function's
                                               revision. From revision 0x02 on,
                                               bit 63 of the candidate word is
                                               ``truncated``.
0x004    ``CFG_STATE``     RO      0           bit 0: a configuration transfer is
                                               pending, from the access phase of
                                               each accepted write and, while
                                               either reset is low, from the
                                               fourth ``pclk`` edge after it
                                               falls, until the set has been
                                               sent, at most 250 ns after the
                                               last such write or the later
                                               reset release
0x010    ``ET_MIN``        RW      0x00028     [16:0] least window ET
0x014    ``EP_MIN``        RW      0x08        [7:0] least E/p, 1/16 a count
0x018    ``EP_MAX``        RW      0x30        [7:0] largest E/p, 1/16 a count
0x01C    ``SHAPE_MIN``     RW      0x80        [7:0] least core-to-window ratio,
                                               1/256 a count
0x020    ``QUAL_MIN``      RW      0x1         [3:0] least track quality
0x040    ``FRAME_ERRORS``  RO      0           [15:0] frames with a framing error,
                                               saturating
0x044    ``OVERRUNS``      RO      0           [15:0] slots that ended with tracks
                                               incomplete, saturating
0x048    ``SLOT_CYCLES``   RO      0           [7:0] largest slot figure since the
                                               core reset, [15:8] the last slot's
0x04C    ``EVENTS``        RO      0           [15:0] slots opened for eligible
                                               frames without a framing error,
                                               wrapping
0x050    ``CORE_STATE``    RO      0           bit 0: grid running, bit 1:
                                               configuration received
=======  ================  ======  ==========  ==================================

The slot figure is defined in Slot timing. The registers from 0x040 up are
copies of the core's counters, renewed by the status transfer. Outside a core
reset, a copy is never more than 250 ns older than the counters it reads back.
While ``rst_n`` is low the copies keep their last values, and after a core reset
they return to 0 with the next copy, within 250 ns of the release. They read 0
after an APB reset until the first copy arrives, which is within 250 ns of
``presetn`` rising.

Configuration transfer. The core works with thresholds that change only at a
slot start, or at once while no slot is open, so an event never sees a change
partway through. The APB side sends its whole register set to the core after
every write, and after either reset, and the set reaches the core within
100 ns of the write's access phase or, after a reset, of the later release. The
core takes the set into shadow registers as soon as it arrives and acknowledges
at once, so a write never waits for traffic. The shadows become the working
thresholds at the next slot start, or at once while no slot is open.
``CORE_STATE`` bit 1 is set once a set has arrived after the last core reset.
The thresholds in use therefore always equal what software reads back once the
transfer and the next slot start have passed.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
block. The handshake registers of the two crossings, which either reset
clears, see it on their own clock instead, within three cycles of the fall. The outputs ``cand_valid``, ``cand_last`` and ``cand_data`` are low from
the first ``clk`` edge after ``rst_n`` falls until the core leaves reset. They
come straight from registers, so in the cycle in which ``rst_n`` falls they may
still carry a word. ``prdata``, ``pready`` and ``pslverr`` fall as soon as
``presetn`` falls and stay low until the APB side leaves reset, so no APB
transfer can complete while that side is in reset.

================  ========================================================  ==============
Reset             What it does                                              Least length
================  ========================================================  ==============
``rst_n`` alone   Clears the core: every slot, packet and count, the grid   4 pclk and
                  and the armed inputs. A packet being sent stops at once,  8 clk cycles
                  and ``cand_valid`` falling before ``cand_last`` cancels
                  it. The working thresholds return to the reset values,
                  and the APB side sends its register set again, which the
                  core applies before its first slot. APB registers keep
                  their values.
``presetn``       Returns the APB registers to their reset values, and the  4 pclk and
alone             status copies to 0. The APB side then sends the reset     8 clk cycles
                  values, which the core applies at its next slot start.
                  The core's processing and counts go on.
both              Both of the above.                                        4 pclk and
                                                                            8 clk cycles
================  ========================================================  ==============

The least lengths hold with both clocks running. They cover the two-stage reset
synchronizers, the clock gates' latch cycle and the handshake registers of both
crossings, which each reset clears in both clock domains.

After ``rst_n`` rises, words presented in the first three ``clk`` cycles are
ignored, and from the fourth cycle on each input looks for its next ``*_last``.
The first of these cycles is the one in which ``rst_n`` rises. After
``presetn`` rises, ``pready`` stays low for at most four ``pclk`` cycles,
counting the one in which ``presetn`` rises as the first, and an access started
then waits for it. An access under way when ``presetn`` falls waits through the
reset and completes after it, on the reset values. Both hold with
``test_mode`` at 0, and Test modes gives the cycles with ``test_mode`` at 1.

Test modes
----------

==============  ===========  =============  ====================================
Mode            ``scan_en``  ``test_mode``  Use
==============  ===========  =============  ====================================
function        0            0              normal operation
scan shift      1            1              the chains shift, both clocks run
                                            at 10 ns, both resets are held high
scan capture    0            1              the flops take their functional
                                            next state, the clock gates work as
                                            in function
==============  ===========  =============  ====================================

There are eight chains, chain c from ``scan_in[c]`` to ``scan_out[c]``. Chains 0
to 6 are on ``clk`` and chain 7 on ``pclk``.

``test_mode`` at 1 takes the four reset synchronizers out of the path, so the
reset ports act directly. A reset still takes effect as soon as its port falls,
but the first rising edge of each clock after the port rises already finds its
domain out of reset, two edges earlier than with ``test_mode`` at 0. A reset port
must then meet setup and hold to the clocks like a data input. The least lengths
of Resets still apply. In scan capture each reset does the following.

================  ==============================================================
Reset             With ``test_mode`` at 1 and ``scan_en`` at 0
================  ==============================================================
``rst_n``         Holds the core in reset while low. The core leaves reset at the
                  first ``clk`` edge after ``rst_n`` rises, so words presented
                  in the cycle in which it rises are ignored, and from the next
                  cycle on each input looks for its next ``*_last``.
``presetn``       Holds the APB side in reset while low. ``pready`` is high from
                  the first ``pclk`` edge after ``presetn`` rises, so an access
                  started in that first cycle completes without a wait state.
either            Holds the handshake registers of both crossings in reset, in
                  both clock domains, while either port is low. They leave reset
                  at the first edge of their own clock after both ports are
                  high. No port shows that cycle, because the crossings are
                  bounded only in time (Configuration transfer, and the 250 ns
                  of the status copies).
================  ==============================================================
