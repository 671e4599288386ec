eg_finder integration
=====================

``eg_finder`` is placed in the correlator top level as a hard block, one for
each detector region. The block is 189.216 x 127.710 um and holds 17
``fakeregfile_64x64`` register files and about 45,000 standard cells. It has
two asynchronous clocks, four tower streams on the west edge, tracks and APB3
on the south edge, candidates on the east edge and eight scan chains on the
north edge. What is seen at the ports and registers is specified in
``doc/interface.rst``, and ``doc/plan.rst`` explains the design.

Release 1.1 (layout commit bcbcabe) gates the register-file clocks. Its
figures stand in Clock insertion and Power, and they come from the whole
sign-off run and clock report of release 1.1 (``runs/signoff.rst``). The
outline, pins, M7 reservation and power grid are frozen and did not change,
and the hand-off check of release 1.1 passed in every part
(``doc/release_notes.rst``). The other figures in this document, and the
tables of the hand-off check, are still those of release 1.0 below and were
not measured again.

Every figure of release 1.0 comes from the route-11 layout, built from a fresh
clone of commit ee21e8a by ``make signoff SIGNOFF_FLAGS=--record`` and then
``make handoff``. Each figure names its run. "Sign-off" is the whole sign-off
run of route-11, commit ee21e8a, which gave ``SIGNOFF PASS``. The clock report
of route-11, the floorplan check and the scan flush are the project's own
checks in that run, and all of them passed. The hand-off check of route-11 is
the check that ``make handoff`` ends with. "Final DEF" is the routed layout of
that build, handed off as ``eg_finder.def``. Figures that rest on the register
file's abstract, typical-only model are marked as estimates.

Abstract
--------

The die is 189.216 x 127.710 um (24,165 um2), with a core of 184.896 x
123.390 um inset by 2.16 um on every side. Every signal pin lies on the die
edge. A pin on M4 is 0.084 x 0.024 um and a pin on M5 0.024 x 0.084 um, each
reaching 84 nm into the die. The pin placer orders the bits of a bus by their
registers rather than by index (``tower_data[0]`` stands at y = 42.348 um and
``tower_data[255]`` at y = 32.172 um), so the top takes every position from
the LEF.

.. list-table:: Pins by edge (LEF of route-11, hand-off check of route-11)
   :header-rows: 1
   :widths: 9 40 7 7 20 17

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
     - Pitch
   * - west
     - ``tower_valid[3:0]``, ``tower_last[3:0]``, ``tower_data[255:0]``
     - 264
     - M4
     - y 32.172 to 57.420
     - 0.096 um, every second M4 track
   * - south
     - ``clk``, ``rst_n``
     - 2
     - M5
     - x 74.988 and 75.084
     - in the pin channel west of bank column 4
   * - south
     - ``track_valid``, ``track_last``, ``track_data[63:0]``
     - 66
     - M5
     - x 117.804 to 150.348
     - 0.096 um or more
   * - south
     - APB3 ports, ``pclk``, ``presetn``
     - 83
     - M5
     - x 151.404 to 185.964
     - 0.096 um or more
   * - east
     - ``cand_valid``, ``cand_last``, ``cand_data[63:0]``
     - 66
     - M4
     - y 24.684 to 107.916
     - 0.096 um or more, in groups beside their registers
   * - north
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - M5
     - x 8.748 to 185.580
     - one pair for each chain, see Scan
   * - top
     - ``VDD``, ``VSS``
     - 17 straps each
     - M9
     - see Power straps
     - 10.8 um for each net

The hand-off check compared all 501 ports of the LEF with the final DEF in
layer, rectangle and direction, and found 264 signal pins on the west edge, 151
on the south, 66 on the east and 18 on the north.

The pin sides hold with the block placed in ``R0``. Its M4 and M5 pins sit on
the platform's tracks (offset 0.012 um, pitch 0.048 um) and its M7 on the M7
tracks (offset 0.016 um, pitch 0.064 um). The top keeps them on its own tracks
by placing the block at an x that is a multiple of 0.192 um and a y that is a
multiple of 0.048 um. Copies of the block keep the top's M9 mesh in step as
well when their x positions differ by a multiple of 43.2 um, the least common
multiple of 0.192 um and the 10.8 um mesh pitch.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

One third of the M7 tracks are left to the top's layer-2 links. M7 runs
vertically, so the reservation takes no horizontal track.

.. list-table:: M7 reservation (final DEF and floorplan check of route-11, LEF of route-11)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - M7 tracks of the block
     - 2,957, the first at x = 0.016 um, pitch 0.064 um
   * - reserved tracks
     - every third track from the first, at x = 0.016 + 0.192 k um for k = 0
       to 985, 986 tracks (33.3%)
   * - pitch of the reserved tracks
     - 0.192 um
   * - extent
     - the full die height, 0 to 127.710 um, as routing blockages 0.032 um
       wide
   * - in the LEF
     - each reserved track open as a slot of 0.096 um (the track with the
       layer's 0.032 um spacing on either side), and the rest of M7 covered by
       986 obstructions of the full die height
   * - the block's own M7
     - signals (12,615 shapes in 1,718 nets) and the M7 power straps, only on
       the two free tracks between reserved ones

The top routes its links at the M7 minimum width of 0.032 um on exactly these
tracks. The hand-off check found no reserved track within the layer's spacing
of an obstruction or of the block's metal. The block's M7 power straps run to
the north and south die edges, so their ends are small pins of ``VDD`` and
``VSS`` (70 shapes for each net in the LEF). They lie under the M7 cover and
the supply is joined on M9 only, but a top wire that meets the block's north or
south edge on M7 must keep to the reserved tracks there as well.

Power straps
~~~~~~~~~~~~

M1 and M2 carry the cell rails, M5 straps run at 5.4 um over the core and at
1.08 um over each register file, and M6 straps run at 5.4 um. The top level
needs only the straps below. Positions are strap centres in block
coordinates.

.. list-table:: Upper power straps (final DEF of route-11)
   :header-rows: 1
   :widths: 14 12 9 11 22 22 10

   * - Layer
     - Direction
     - Width
     - Pitch for each net
     - VSS
     - VDD
     - Extent
   * - M9 (supply pins)
     - vertical
     - 1.6 um
     - 10.8 um
     - x = 4.16 + 10.8 k, 17 straps
     - x = 7.36 + 10.8 k, 17 straps
     - y 2.151 to 125.559
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - y = 4.16 + 10.8 k, 12 straps
     - y = 7.36 + 10.8 k, 11 straps
     - x 2.357 to 185.259
   * - M7
     - vertical
     - 0.032 um
     - 5.376 um
     - x = 2.384 + 5.376 k, 35 straps
     - x = 2.448 + 5.376 k, 35 straps
     - y 0 to 127.710

The M9 straps are the block's only supply pins. The top connects its grid to
them from the layer above (Pad in the kit), or continues its own M9 straps in
line with them over the block. M8 carries the block's mesh and is obstructed
over the whole die. The block's drop analysis takes every M9 strap as an ideal
supply over its whole length, so the top should feed each strap at several
points along it, not at one end (see Power).

Register files and the GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's ``fakeregfile_64x64`` has a LEF, a typical-only Liberty and a
Verilog model, but no layout. In ``eg_finder.gds`` it is an empty cell, and its
17 instances are black boxes. The hand-off check of route-11 found the 17
instances of the netlist as empty cells and the 182 other cells all drawn. DRC
and the metal trace at the top see the register files as their LEF pins only,
as the block's sign-off did.

.. list-table:: Register files, 8.36 x 28 um each (final DEF of route-11)
   :header-rows: 1
   :widths: 30 22 20 28

   * - Instances
     - Lower-left corner (um)
     - Orientation
     - Column pitch
   * - ``u_bank_0`` to ``u_bank_7`` (north row)
     - x = 10.26 + 16.47 m, y = 97.536
     - ``R0``
     - 16.47 um
   * - ``u_bank_8`` to ``u_bank_15`` (south row)
     - x = 10.26 + 16.47 m, y = 2.168
     - ``MX``
     - 16.47 um
   * - ``u_track_store``
     - x = 142.02, y = 2.168
     - ``MX``
     -

What the LEF obstructs
~~~~~~~~~~~~~~~~~~~~~~

The abstract is written by ``flow/views.tcl``. The table follows the LEF of
route-11, which is ``views/eg_finder.lef``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Layers
     - Obstruction
   * - M1 to M3, M6
     - the whole die
   * - M4
     - the whole die except a channel at each west and east pin. The channel
       is the pin grown by the 0.024 um M4 spacing inside the die, 0.072 um
       wide and 0.108 um deep, so a strip of 0.024 um stays covered between
       pins at the 0.096 um pitch.
   * - M5
     - the same at each south and north pin
   * - M7
     - everything but the 986 reserved slots
   * - M8
     - the whole die
   * - M9
     - nothing. M9 holds only the supply pins, 17 straps of 1.6 um for each
       net.

The covers beside the pins and the M7 cover state the layer's minimum width
(``DESIGNRULEWIDTH`` 0.024 um on M4 and M5, 0.032 um on M7), so the top's router
spaces its wires from them as from minimum-width metal. The block's metal there
is no wider. The hand-off check of route-11 found each of the layout's 15,080
M7, 1,219 M8 and 425 M9 shapes under an obstruction or inside a pin of its own
net, and none wider than its obstruction states. The top therefore reaches a
signal pin only from the die edge on the pin's layer, and crosses the block
only on the reserved M7 tracks and on M9 clear of the supply pins.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into
``build/eg_finder/handoff`` and then runs the hand-off check
(``make handoff-check``), whose reports are in ``build/eg_finder/handoff_check``.
The hand-off check of route-11 passed in every part: the GDS cells, the
abstract against the final DEF, both Liberty models against flat timing, both
SDC files read back against the project's constraints, and equivalence of the
netlist with the RTL (with ``scan_en`` at 0 and the scan outputs left out).
``make handoff-check-test``, which plants a fault for each check, ran on the
same layout in the project's checkout at commit 1bc9edf, and each check failed
on its fault.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Use
   * - ``eg_finder.lef``
     - abstract for the top's floorplan and router
   * - ``eg_finder_slow.lib``
     - timing model, ``func`` mode, slow corner (SS, 0.63 V, 100 C)
   * - ``eg_finder_fast.lib``
     - timing model, ``func`` mode, fast corner (FF)
   * - ``eg_finder_func.sdc``, ``eg_finder_shift.sdc``
     - the block's constraints of each mode as the timer read them on the
       final layout, with the port budgets tied to one reference register
   * - ``eg_finder.v``
     - routed netlist, without taps and fill
   * - ``eg_finder_slow.spef``, ``eg_finder_fast.spef``
     - parasitics for flat timing. The platform has one set of RC rules, so
       the two files differ only in the nodes that some coupling capacitors
       attach to.
   * - ``eg_finder.gds``
     - layout, with the register files as empty cells
   * - ``eg_finder.def``
     - the routed layout as DEF, for OpenROAD and other tools
   * - ``eg_finder.odb``
     - the router's database of the final layout, which OpenROAD cannot read
       (use the DEF there)
   * - ``clock_report.txt``
     - the clock report of the same build, equal to ``runs/clock_report.txt``
   * - ``manifest.txt``
     - the SHA-256 of each file above and the commit the views were built
       from

The LEF, both Liberty files and both SDC files are also committed under
``views/``, and ``make views-update`` copies them from a hand-off. Sign-off's
rebuilt check compares each committed view with the one built from the layout
under sign-off. In the whole sign-off run of route-11 all five matched, and the
copies in the hand-off folder of route-11 are byte for byte the committed
files.

The manifest of route-11 names commit ee21e8a "with uncommitted changes". The
one changed file in the clone was ``runs/signoff.csv``, which sign-off's
``--record`` had written. No source file differed from the commit.

Timing
------

Which views to use
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 30 36

   * - Mode
     - Corner
     - Check
     - Block as a model
     - Block timed flat
   * - ``func``
     - slow
     - setup
     - ``eg_finder_slow.lib``
     - ``eg_finder.v``, ``eg_finder_slow.spef``, ``eg_finder_func.sdc``
   * - ``func``
     - fast
     - hold
     - ``eg_finder_fast.lib``
     - ``eg_finder.v``, ``eg_finder_fast.spef``, ``eg_finder_func.sdc``
   * - ``shift``
     - slow and fast
     - setup and hold
     - none
     - ``eg_finder.v``, the corner's SPEF, ``eg_finder_shift.sdc``

Flat timing also needs the kit's cell Liberty of the corner (LVT, SLVT and the
RVT clock gate) and ``fakeregfile_64x64.lib``. The top must carry the block's
exceptions into its own SDC, all of them in ``constraints/eg_finder.sdc`` with
their reasons: the 10% derate on the register files, the ``set_max_delay`` of
one core period between ``clk`` and ``pclk`` with hold cut, the same bound on
``rst_n`` and ``presetn``, and the case analysis of ``scan_en``, ``test_mode``
and, in shift, the resets.

Timed flat on the hand-off netlist and SPEF with the project's constraints, the
block's worst setup slack is +17.1 ps at the slow corner and its worst hold
slack +5.7 ps at the fast corner (hand-off check of route-11). Sign-off, which
extracts the layout afresh, reads +23.0 ps and +6.7 ps. A flat run at the top on
the block's SPEF should therefore expect the smaller figures.

What the models cover
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Covered
     - Left out
   * - ``func`` mode
     - ``shift`` mode, which is timed flat
   * - one corner in each file, slow or fast
     - the typical corner
   * - setup and hold checks of every timed input against ``clk`` or
       ``pclk``, clock-to-output arcs, clock-tree path tables for the
       insertion of both clocks, least period and pulse width
     - arcs of the unread inputs, and of ``scan_en`` and ``test_mode``, which
       are constant in ``func``
   * - ``rst_n`` and ``presetn`` as setup arcs to both clocks
     - the block's bound on the resets, a ``set_max_delay`` without clock
       latency, which a check against a clock pin cannot state, and their
       hold, which the block cuts. The top times the reset ports by its own
       constraints.
   * - paths through the register files, on their typical-only view with the
       10% derate (estimates)
     - a slow or fast view of the register file, which the kit does not have
   * - input slew and output load taken from the top
     - the ``BUFx4_ASAP7_75t_L`` driver of the budgets. The models were timed
       from a copy of the constraints without ``set_driving_cell``, because a
       driving cell on the clock ports would add its delay to every arc. The
       hand-off SDC files keep it.
   * - the block's derates in the input checks
     - derates in the clock-to-output arcs, and the crossings between ``clk``
       and ``pclk``, which lie inside

The input checks carry the block's 5% derates (10% on the register files). The
clock-to-output arcs carry none, so the top must apply its own derate on cell
delays to the model cell, as flat timing applies the block's derates to each
cell inside.

The hand-off check times each port through each model, in a wrapper that
instantiates it with the hand-off constraints, and compares the slack with
flat timing of the block on the final netlist and SPEF, counting the budgets
from the same register pin. A model may show at most 3 ps more slack than the
block (optimistic) and at most 15 ps less (pessimistic). The optimistic side
allows for the table interpolation and for the port nets, which the model
lumps into pin capacitances that the port drivers, the clock port among them,
see in place of the net. The pessimistic side is wider because the model is
written by the router's timer, whose delays through cells behind slowly
switching nets differ from OpenSTA's. Those nets are the APB write data behind
hold delay cells and the ``*_valid`` enables behind their heavily loaded input
buffers, and there the model comes out pessimistic.

.. list-table:: Model slack less flat slack, worst of each group, in ps (hand-off check of route-11)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Group
     - Slow, setup
     - Slow, hold
     - Fast, setup
     - Fast, hold
   * - towers
     - +0.78 (``tower_valid[0]``)
     - -5.89 (``tower_valid[1]``)
     - +0.72 (``tower_valid[0]``)
     - -3.50 (``tower_valid[0]``)
   * - tracks
     - +0.60 (``track_data[1]``)
     - -5.95 (``track_valid``)
     - +0.72 (``track_valid``)
     - -3.39 (``track_valid``)
   * - candidates
     - -1.61 (``cand_data[34]``)
     - +0.80 (``cand_data[58]``)
     - -1.19 (``cand_data[1]``)
     - +0.77 (``cand_data[18]``)
   * - APB3
     - -8.82 (``pwdata[15]``)
     - -13.83 (``pwdata[15]``)
     - -2.54 (``pwdata[15]``)
     - -7.91 (``pwdata[15]``)
   * - scan and test
     - -1.49 (``scan_out[6]``)
     - -0.87 (``scan_in[6]``)
     - -1.16 (``scan_out[5]``)
     - -0.82 (``scan_in[6]``)

The check compared the 442 ports that have a path in both the block and the
model at each corner (264 tower, 32 track, 66 candidate, 64 APB3 and 16 scan
ports), and all were within the tolerance. The clocks, the resets, ``scan_en``
and ``test_mode`` are left out of it. No port came out more than 0.80 ps
optimistic. The APB write data came out up to 13.83 ps pessimistic, 1.2 ps
inside the tolerance, so a top that times ``pwdata`` through the slow model
sees it up to about 14 ps worse than it is.

Constraints
~~~~~~~~~~~

The hand-off SDC files stand alone, and a top that reads the timing models
does not need them. Their port budgets count from one register clock pin
(``-reference_pin``), chosen once for both corners as the register without a
clock gate nearest the mean arrival of its clock. The timer takes that pin's
arrival at the corner it runs, so one file serves both corners.

The hand-off check reads each SDC back. It times the hand-off netlist and SPEF
in each mode at each corner once with the hand-off SDC and once with the
project's constraints, and compares each port's slack within 3 ps either way.
The two differ only in the register pin that the budgets count from, because
the project's constraints choose it at each corner, and in shift from the
ungated registers alone. In the hand-off check of route-11 every port was
within the tolerance. The largest difference was 0.86 ps in ``func``, at the
fast corner, and 2.29 ps in ``shift``, also at the fast corner, where the
tower and track inputs, ``scan_en`` and ``rst_n`` showed 2.29 ps more slack
with the hand-off SDC and the candidate outputs 2.29 ps less.

Clock insertion
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers.
The top therefore balances its tree so that its own interface registers see the
edge when the block's registers do, which is the arrival at the block's clock
pin plus the mean insertion below. A top branch built from the same kit's
buffers scales between the corners much as the block's tree does.

.. list-table:: Insertion from the clock pin, in ps
   :header-rows: 1
   :widths: 8 9 16 23 8 36

   * - Clock
     - Corner
     - Mean arrival (sign-off of release 1.1)
     - Flops min, mean, max (clock report of release 1.1)
     - Skew
     - Macros from the flop mean, late edge and midway (clock report of
       release 1.1, estimate)
   * - ``clk``
     - slow
     - 221.4
     - 232.6, 242.7, 259.6
     - 27.1
     - -5.0 to +0.1, -1.6 to +2.7
   * - ``clk``
     - typical
     - 162.5
     -
     -
     -
   * - ``clk``
     - fast
     - 129.7
     - 133.9, 140.7, 148.0
     - 14.1
     - -3.5 to +0.4, -1.8 to +1.3
   * - ``pclk``
     - slow
     - 67.6
     - 73.8, 75.0, 75.9
     - 2.1
     -
   * - ``pclk``
     - typical
     - 50.3
     -
     -
     -
   * - ``pclk``
     - fast
     - 40.4
     - 42.9, 44.2, 45.4
     - 2.4
     -

Sign-off's mean is taken over the register clock pins, midway between the
early and late arrival, and is what the budgets are measured from. The clock
report gives the late arrival with the 5% derate, and its skew spans every flop
and macro clock pin of the clock. It also holds each macro to the midway mean
of the flops (223.6 ps at the slow corner and 130.6 ps at the fast one for
``clk``). The report reads the router's SPEF, while sign-off extracts the
layout afresh. The macro column counts the register file's internal clock
arrival as 0 ps, because its Liberty states none. Every macro is within 5.0 ps
of the flop mean at both corners by both readings, against the plan's 10 ps.
Sign-off finds every ``clk`` port register within 10.4 ps of the mean at the
slow corner.

Every register-file clock pin sits behind its own clock gate (``ICGx4`` in
SLVT), which stands at the macro's end and hangs with its twin on a pair of
buffers that taps the register tree. The read registers of the banks and 143
registers groups elsewhere sit behind ``ICGx1`` gates on the tree. The clock
report lists all 193 gates with their clock and output arrival at both
corners. A gate passes the clock only in cycles that use it, so the edge at a
macro pin comes in few cycles, but always at the balanced time. The gates open
in scan shift, so every register and macro pin is clocked there as before.

Power
-----

Sign-off computes the static drop at the typical corner (0.7 V) with the
activity of the workload run (``test=workload``), ideal supplies on the 17 M9
straps of each net, and each register file at its Liberty clock-pin power
(1.345 pJ a transition on ``rclk`` and ``wclk``) plus the specification's
1.0 mW. Since release 1.1 the macro clocks are gated, so a macro draws that
energy only in the cycles in which it reads or writes, about 1.0 mW from its
Liberty on the workload against 5.9 mW in release 1.0. Every figure in the
table below rests on that model and is an estimate (``runs/power.rst``).

.. list-table:: Power and static drop (sign-off of release 1.1, release 1.0 in brackets)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - workload power, ``func``, typical corner
     - 50.7 mW over 5,929 ns, 300.3 nJ (136.1 mW)
   * - of which the 17 register files
     - 33.5 mW, of which 17.0 mW is the fixed 1.0 mW a macro (118.1 mW)
   * - of which standard cells
     - 17.1 mW: clock 4.8, registers 9.9, logic 2.4 (18.1 mW)
   * - leakage, in the total
     - 2.3 mW (2.3 mW)
   * - static drop, VDD
     - 0.56% (3.9 mV) at ``u_bank_4``, north row (1.95%)
   * - static drop, VSS
     - 0.65% (4.6 mV) at ``u_bank_4``, north row (2.25%)

The specification's limit of 3% a rail covers the drop from the top's supply to
every cell, and the drops of the two levels add. The block uses 0.56% of VDD
and 0.65% of VSS, so the top must keep its own drop, up to and along the block's
M9 straps, within 2.44% (17.1 mV) on VDD and 2.35% (16.4 mV) on VSS. The block
draws about 72 mA at 0.7 V through the 17 straps of each net, most of it at
the two bank rows. The block's power falls with activity: with no event in
flight the register files draw only their leakage and the fixed estimate.

The activity comes from a run without cell delays, so glitch power is left out.
Sign-off gives power at the typical corner only, so no figure at the slow or
fast corner exists, and no dynamic drop was analysed.

Unused input fields
-------------------

The block never reads the fields below, so no output depends on them and the
link firmware may fill them as it likes. The tower fields are still written
into the banks. Stream s of ``tower_data`` carries its word in bits 64s+63 to
64s.

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - Interface
     - Bits
     - Field
     - In the block
   * - tower word
     - 21:12 and 53:44
     - ``hcal_et``
     - stored, never read
   * - tower word
     - 29:22 and 61:54
     - ``shape``
     - stored, never read
   * - tower word
     - 31:30 and 63:62
     - ``flags``
     - stored, never read
   * - track word
     - 30:29 and 63:32
     - none
     - not read
   * - APB3
     - ``paddr[1:0]``
     - byte offset
     - ignored, every access is a whole word
   * - APB3
     - ``pwdata[31:17]``
     - none
     - ignored, no register has a field above bit 16

Bits 63:58 of every candidate word are always zero.

Scan
----

Scan is full, with every flop but the eight of the reset synchronizers on a
chain (11,523 scan flops). No chain mixes clocks, so the phase between the two
shift clocks is free. An inverting chain shows at ``scan_out`` the complement
of the bit shifted in, since every flop drives its next stage from ``QN``. The
polarity follows the order of the chain, and a new layout may change it, so it
is read again from each build.

.. list-table:: Chains (floorplan check and scan flush of route-11, LEF of route-11)
   :header-rows: 1
   :widths: 8 10 10 22 22 18

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
     - Polarity
   * - 0
     - ``clk``
     - 1,617
     - 8.748
     - 21.948
     - inverting
   * - 1
     - ``clk``
     - 1,617
     - 35.196
     - 48.396
     - inverting
   * - 2
     - ``clk``
     - 1,618
     - 61.596
     - 74.796
     - same
   * - 3
     - ``clk``
     - 1,617
     - 87.996
     - 101.196
     - inverting
   * - 4
     - ``clk``
     - 1,618
     - 114.396
     - 127.644
     - same
   * - 5
     - ``clk``
     - 1,617
     - 140.844
     - 154.044
     - inverting
   * - 6
     - ``clk``
     - 1,618
     - 167.244
     - 180.444
     - same
   * - 7
     - ``pclk``
     - 201
     - 184.044
     - 185.580
     - inverting

``scan_en`` stands at x = 94.620 um and ``test_mode`` at x = 95.628 um on the
north edge.

.. list-table:: Control states (``doc/interface.rst``, Test modes)
   :header-rows: 1
   :widths: 14 12 12 26 36

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``, ``presetn``
     - Clocks
   * - ``func``
     - 0
     - 0
     - in use
     - ``clk`` 925.9 ps, ``pclk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - held at 1
     - both 10 ns
   * - scan capture
     - 1
     - 0
     - in use, acting directly on their domains
     - as the tester applies them, not timed by the block's constraints

To shift, the tester holds both resets at 1, sets ``test_mode`` and
``scan_en`` to 1 and runs both clocks at 10 ns. ``test_mode`` takes the reset
synchronizers out of the path, so a reset port then acts directly on its
domain. Every clock gate is open while ``scan_en`` is 1. After L rising edges
of its clock, ``scan_out[c]`` shows the bit that stood on ``scan_in[c]`` L
edges earlier, complemented on an inverting chain. A full load therefore takes
1,618 ``clk`` edges and 201 ``pclk`` edges.

To capture, the tester drops ``scan_en`` to 0 with ``test_mode`` still at 1.
The flops then take their functional next state and the clock gates work as in
function. A reset still takes effect as soon as its port falls, and its domain
leaves reset at the first clock edge after the port rises, two edges earlier
than with ``test_mode`` at 0. A reset port must then meet setup and hold to the
clocks like a data input. ``doc/interface.rst`` (Test modes) gives the cycles.

The scan flush of route-11 shifted 96 bits through every chain of the routed
netlist and found none wrong. The bench drives both resets in the capture state
(the ``reset_core`` and ``reset_apb`` runs), and those runs passed on the RTL
and on the synthesized and routed netlists in the sign-off of route-11.
Capture was otherwise not timed or simulated, and no test patterns were
generated.

Known limitations
-----------------

The block is signed off. The whole sign-off run of route-11 gave
``SIGNOFF PASS``, every own check passed, and ``signoff/pending`` is empty. None
of the items below misses a target.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - proof of the routed netlist
     - 593 of 36,775 compare points rest on random simulation (64 runs of
       20,000 cycles), which found no difference. The proof holds
       ``scan_en`` and ``test_mode`` at 0 and leaves the scan outputs out,
       which the scan flush covers.
   * - hold at ``scan_in``
     - +6.7 ps at the fast corner (see Thin margins)
   * - DRC
     - the deck runs on sampled windows. In the sign-off of route-11 it ran on
       50 of the die's 247 windows and found nothing outside the rules that
       stock blocks break too. Further draws (seeds 2 to 5) on route-11
       passed as well (``runs/signoff.rst``), and part of the die stays
       unchecked.
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traces the GDS's metal to the cells'
       pins without extracting devices, and the register files are black
       boxes.
   * - register file model
     - paths through the register files, their clock arrival and their power
       rest on the typical-only model and are estimates
   * - Liberty model tolerance
     - asymmetric. The hand-off check accepts a model up to 15 ps pessimistic
       at a port but only 3 ps optimistic. On route-11 the APB write data came
       out 13.8 ps pessimistic through the slow model.
   * - four-state reset check
     - runs from an unknown state on the RTL and the synthesized netlist, with
       ``test_mode`` at 0 (``tools/README.rst``). The routed netlist and the
       capture state were not run from an unknown state.
   * - size
     - about 45,000 standard cells, under the planned 50,000, at the largest
       legal ``N_ENGINES`` (6)
