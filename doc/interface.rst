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

Ports
-----

======================  =====  =====  ==========================================
Port                    Dir    Clock  Use
======================  =====  =====  ==========================================
``clk``                 in     --     core clock, 1.08 GHz
``rst_n``               in     async  core reset, active low
``tower_valid[3:0]``    in     clk    word valid, one bit for each stream s
``tower_last[3:0]``     in     clk    last word of an event on stream s
``tower_data[255:0]``   in     clk    stream s in bits 64s+63 to 64s
``track_valid``         in     clk    track word valid
``track_last``          in     clk    last track word of an event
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
``test_mode``           in     --     0 in function, 1 in scan shift
``scan_en``             in     --     0 in function, 1 in scan shift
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
63:58      --              zero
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
and is then armed. The grid starts at the first cycle, with all four tower
inputs armed, in which any ``tower_valid`` bit is high. That cycle is cycle 0 of
the first frame, and frames then follow every 162 cycles without regard to the
inputs.

A frame is *eligible* when, at its cycle 0, all five inputs are armed and the
core holds a configuration received after its last reset (see Configuration
transfer). Every eligible frame gets a processing slot and an output packet. A
frame that is not eligible is ignored and produces nothing.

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
to be processed starts a new grid. A frame that has started is never cut short:
earlier slots and packets complete on time.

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

Contention outcomes
-------------------

=====================================  ==========================================
Case                                   Outcome
=====================================  ==========================================
Two engine ports ask for one bank in   One is granted; the other asks again in a
a cycle                                later cycle. The order is free and shows
                                       only in timing, never in results.
A read and a write on one bank         Cannot occur. Reads use the half of the
address in one cycle                   slot's event and writes the other half;
                                       the slot's read window ends ten cycles
                                       before the next write to its half.
Several results reach the duplicate    All are accepted; the outcome is order
table in one cycle                     free.
Equal closeness of two overlapping     The lower track index survives.
candidates
Equal ``et`` in the sort               The lower track index comes first.
More than 16 survivors                 The 16 highest go out; the rest are lost.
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
                                       completed.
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
0x000    ``ID``            RO      0x45470001  block identifier
0x004    ``CFG_STATE``     RO      0           bit 0: a configuration transfer is
                                               pending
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

The slot figure is the slot cycle in which the slot's last result reached the
duplicate table (0 for a slot with no tracks), and 255 for a slot that overran.
The registers from 0x040 up are copies of the core's counters, renewed by the
status transfer. A copy is never more than 250 ns older than the counters it
reads back. They read 0 after an APB reset until the
first copy arrives, and after a core reset they return to 0 with the next copy.

Configuration transfer. The core works with thresholds that change only at a
slot start, or at once while no slot is open, so an event never sees a change
partway through. The APB side sends its whole register set to the core after
every write, and after either reset, and the set reaches the core within
100 ns of the write's access phase. The core takes the set into shadow
registers as soon as it arrives and acknowledges at once, so a write never waits
for traffic. The shadows become the working thresholds at the next slot start,
or at once while no slot is open. ``CORE_STATE`` bit 1 is set once a set has
arrived after the last core reset. The thresholds in use therefore always equal
what software reads back once the transfer and the next slot start have passed.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
block. The outputs ``cand_valid``, ``cand_last`` and ``cand_data`` are low from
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
After ``presetn`` rises, ``pready`` stays low for at most four ``pclk`` cycles;
an access started then waits for it.

Test modes
----------

In scan shift ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns, and
both resets are held high. ``test_mode`` takes the reset synchronizers out of
the path, so the reset ports act directly during test. There are eight chains,
chain c from ``scan_in[c]`` to ``scan_out[c]``; chains 0 to 6 are on ``clk`` and
chain 7 on ``pclk``.
