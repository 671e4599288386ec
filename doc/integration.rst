eg_finder integration
=====================

``eg_finder`` is placed in the correlator top level as a hard block, one for
each detector region. The block is 163.512 x 110.430 um and holds 17
``fakeregfile_64x64`` register files, about 45,700 standard cells and 43
clusters of spare cells for metal-only changes. It has two asynchronous
clocks, four tower streams on the west edge, tracks and APB3 on the south
edge, candidates on the east edge and eight scan chains on the north edge.
What is seen at the ports and registers is specified in ``doc/interface.rst``,
and ``doc/plan.rst`` explains the design.

Release 1.2 changes the outline and adds the spare cells. The die goes from
189.216 x 127.710 um (24,165 um2) in releases 1.0 and 1.1 to 163.512 x
110.430 um (18,057 um2), with the core still inset by 2.16 um and pin channels
of 5.4 um that keep their cell rows (``runs/outline.rst``). The RTL, with the
gated register-file clocks of release 1.1, the pin sides, the rule that
reserves every third M7 track, the layers and the pitches of the power grid
did not change. Every pin position, strap position, macro position and
obstruction of the abstract moved with the outline, so a top floorplan made
for 1.1 must take the new LEF.

Release 1.2.1 is the same layout, signed off. Only three declarations of
the RTL changed (``runs/rtl_proof.rst``), the synthesized netlist and the
final DEF are those of 1.2 byte for byte, and every view equals 1.2's, so a
top level that took the views of 1.2 needs nothing new.

Release 1.3 is the layout of 1.2.1 changed in metal only. It defines bit 63 of
the candidate word as ``truncated`` and raises ``ID`` to 0x45470002
(``doc/interface.rst``). Twelve spare cells take the new logic, four pins of
base cells move to new nets and 28 nets are routed again. No cell is added,
removed, moved or resized, and fill, taps and the power grid are untouched.
The outline, the pins and their order, the power grid and every base layer are
those of 1.2.1, so the top keeps its floorplan, its pin placement and its
power connection. It must take the GDS and the DEF anew, because the metal
changed (Spare cells lists the masks), and with them the rebuilt netlist, both
SPEF files, both Liberty models and both SDC files. The LEF is written from
the outline, the pins and the M7 reservation, which the change keeps, and it
came out equal to 1.2.1's byte for byte, as did both SDC views. Both Liberty
models changed: ``cand_data[63]`` has arcs of its own, and the tables move by
rounding.

Release 1.4 adds a 1.20 GHz grade of the block, laid out from the same RTL
(Speed grades below). The 1.08 GHz grade of release 1.4 is release 1.3,
layout and views unchanged. Outside Speed grades every view and figure here
is the 1.08 GHz grade's.

Every figure of release 1.2 comes from the layout of commit a8e7fac and from
two runs on it in a fresh clone of that commit. "Sign-off" is the whole
sign-off run of ``make signoff SIGNOFF_FLAGS=--record`` there, which gave
``SIGNOFF OPEN``: every check passed but the proof of the routed netlist
against the RTL. The whole sign-off run of release 1.2.1, on the same layout
built again from commit 2b03602, gave ``SIGNOFF PASS`` with the same figures.
The clock report, the floorplan check, the scan flush and the
equivalence of the routed netlist with the RTL are the project's own checks
in that run, and all of them passed. The clone's final DEF equals the one
built in the project's checkout bit for bit.

Figures of release 1.3 come from the functional ECO stage (``make
functional_eco``) on a base rebuilt from the committed files, whose final DEF
``make base-check`` found equal to 1.2.1's (SHA-256
3dc4e2806e16056ee02fd78acad168b47835a2a7e3cae989ab25390ad5d90148), and from
the project's own checks on the ECO's layout (``build/eg_finder/patched.def``,
``patched.v``, ``patched.spef`` and ``patched.gds``). Because the change keeps
the outline, the pins, the straps and the register files, the tables of the
abstract hold for 1.3 as they stand. The whole sign-off run of 1.3, in a
fresh clone of 0d85890, gave ``SIGNOFF PASS`` (30 passed) with the setup,
hold, power and drop figures of 1.2.1 (+23.0 ps, +9.6 ps, 50.5 mW, 0.74% and
1.04%), and its own checks and hand-off check passed. Figures of earlier
releases below are named as such.

The hand-off check is the check that ``make handoff`` ends with, on the views
of the same layout. "Final DEF" is the routed layout of that build, handed off
as ``eg_finder.def``, and "the LEF" is its abstract, committed as
``views/eg_finder.lef``. From release 1.3 the handed-off DEF is the ECO's
``patched.def``, and "base DEF" names the final DEF of 1.2.1 that the change
starts from. Each table names its source in its caption. A figure
of release 1.0 or 1.1 appears only for comparison and is named as such.
Figures that rest on the register file's abstract, typical-only model are
marked as estimates.

Speed grades
------------

Both grades are the same RTL with a different define, on the same floorplan.
The top level picks one by its clock plan and reads that grade's views. Both
abstracts, models and netlists name the cell ``eg_finder``.

.. list-table:: Speed grades (``doc/interface.rst``, Speed grades)
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - 1.08 GHz grade
     - 1.20 GHz grade
   * - sign-off level
     - ``eg_finder``
     - ``eg_finder_1200``
   * - ``ID`` register
     - 0x45470002
     - 0x45470102 (bits 15:8 are the grade)
   * - core clock ``clk``
     - 925.9 ps, 27 cycles a crossing
     - 833.3 ps, 30 cycles a crossing
   * - event frame and slot
     - 162 cycles
     - 180 cycles
   * - ``pclk``, scan shift
     - 10 ns each
     - 10 ns each
   * - layout
     - release 1.2.1's base with the ECO of 1.3
     - its own layout of the current RTL
   * - committed views
     - ``views/``
     - ``views/1200/``
   * - hand-off folder
     - ``build/eg_finder/handoff``
     - ``build/eg_finder_1200/handoff``
   * - make
     - ``make GRADE=1080 handoff``
     - ``make GRADE=1200 handoff``

The two grades share the outline (163.512 x 110.430 um), every pin with its
layer, rectangle and order, the macro places, the power grid and its M9
pins, and the reserved M7 tracks. The 1.20 GHz floorplan takes every signal
pin from the released abstract (``flow/settings/pin_places.tcl``) rather
than from the pin placer. ``make GRADE=1200 compare-lef``, part of the
grade's hand-off check, compares the two abstracts: outline, class and
origin agree, all 501 pins agree in direction, use and shape, the same 852
M7 tracks are free over the whole height, and the M8 cover is the same. The
M4 and M5 obstructions have the same counts (333 and 172) but other shapes,
since they follow each layout's own wires. A block placed for one grade
therefore takes the other without a change to the top's floorplan, pin
access or power connection.

The 43 spare clusters stand at the same sites, which the floorplan
computes. Their cells are legalized with each layout, so within a cluster
they sit up to 4.8 um from their place in the other grade (cluster centres
up to 3.6 um, from the two final DEFs). A metal-only change of a grade takes
that grade's DEF.

At the top the grades differ in the clock period, in the port timing of
the Liberty models and in the constraints' period and the four period-long
max-delay bounds. The port budgets are the same in ps in both. Timed through each grade's
Liberty models against the block's own port budgets, the ports keep this
least slack (setup / hold, in ps; ``model_slow.txt`` and ``model_fast.txt``
of each grade's hand-off check on the layouts of commit 34c301d):

.. list-table:: Least port slack through the models (setup / hold, ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Ports
     - 1.08 GHz, slow
     - 1.20 GHz, slow
     - 1.08 GHz, fast
     - 1.20 GHz, fast
   * - ``tower_*``
     - +123.5 / +27.1
     - +41.2 / +44.1
     - +285.1 / +8.6
     - +198.3 / +24.3
   * - ``track_*``
     - +205.6 / +35.3
     - +116.2 / +42.1
     - +294.2 / +14.5
     - +203.1 / +20.6
   * - ``cand_*``
     - +282.8 / +89.7
     - +209.9 / +82.5
     - +358.3 / +42.9
     - +268.3 / +41.3
   * - APB
     - +5387.3 / +31.8
     - +5376.5 / +33.7
     - +5656.9 / +10.5
     - +5654.3 / +12.8

The 1.20 GHz grade's setup slack at the ports is 73 to 89 ps less at the
slow corner, close to the 92.6 ps by which the period shrinks, and its
tower inputs keep +41.2 ps, the least of any port group. A top that meets the budgets of
``doc/plan.rst`` needs no other change for the faster grade. The
``ID`` value, the 180-cycle frame and the status and configuration
latencies in ``clk`` cycles are what software sees of the grade.


The eight-bank derivative
-------------------------

The derivative (level ``eg_finder_b8``) is the same block for a correlator
slot 10% smaller than release 1.2's. It has the function, ports, clocks and
port budgets of the 1.08 GHz grade, but holds the towers in eight
``fakeregfile_128x64`` banks instead of sixteen of 64 words, so it has nine
register files in place of seventeen (``doc/interface.rst``, The eight-bank
derivative). Its cell is also ``eg_finder``, and its views are in
``views/b8`` (``make GRADE=b8 handoff``, ``build/eg_finder_b8/handoff``).
Figures here come from the layout of commit edf5b16, release 1.5, and its
release run in a fresh clone.

.. list-table:: The derivative's slot against the released abstract
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - ``eg_finder`` (release 1.3)
     - ``eg_finder_b8``
   * - outline
     - 163.512 x 110.430 um (18,057 um2)
     - 154.980 x 104.760 um (16,236 um2), also 3:2
   * - ``ID`` register
     - 0x45470002
     - 0x45471002 (bits 15:12 give the bank organisation)
   * - register files
     - 17 ``fakeregfile_64x64``, 3,979 um2
     - 8 ``fakeregfile_128x64`` and the track store's ``fakeregfile_64x64``,
       2,481 um2
   * - banks
     - two rows of eight, north and south edges
     - one row of eight on the north edge
   * - reserved M7 tracks
     - 852 of 2,555, every third, open over the whole height
     - 808 of 2,422, every third, open over the whole height
   * - power grid
     - M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh, M9 pins
     - the same layers and pitches on the smaller die

Every signal pin stands on the edge and layer it has in the released
abstract: towers on the west edge (M4), tracks, APB, clocks and resets on the
south edge (M5), candidates on the east edge (M4) and the test pins on the
north edge (M5). ``make GRADE=b8 compare-pin-sides`` compares the two
abstracts. The 18 north-edge pins keep the released order, but along the
other three edges the derivative's pin placer set its own order for its
netlist (the west edge's 264 tower pins share no place with the released
order, the east edge's 66 share 2, the south edge's 151 share 26). The
positions also differ, since the edges are shorter. A top level that
places the derivative therefore routes its buses to the derivative's own pin
order and positions, as its abstract gives them, and does not reuse the
released pin placement.

The reserved M7 tracks follow the same rule (every third track, starting at
the first), so the top's layer-2 links cross the derivative on the same
pitch. The 808 free tracks are checked against the final layout by
``make GRADE=b8 handoff-lef``, as for the released levels. The block stays on
the top's tracks at the same placement steps as the released one (Abstract),
an x that is a multiple of 0.192 um and a y that is a multiple of 0.048 um.
Copies side by side need a pitch of at least 155.136 um (808 x 0.192 um), and
one above the other at least 104.784 um (2,183 x 0.048 um).

Timed through the derivative's Liberty models against the block's own port
budgets, the ports keep this least slack (setup / hold, in ps;
``model_slow.txt`` and ``model_fast.txt`` of ``make GRADE=b8 handoff`` on the
layout of commit edf5b16):

.. list-table:: Least port slack of the derivative through its models (setup / hold, ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Ports
     - slow
     - fast
     - 1.08 GHz grade, slow
   * - ``tower_*``
     - +120.3 / +34.4
     - +283.5 / +19.7
     - +123.5 / +27.1
   * - ``track_*``
     - +213.7 / +36.9
     - +300.5 / +14.5
     - +205.6 / +35.3
   * - ``cand_*``
     - +263.1 / +95.3
     - +346.1 / +46.0
     - +282.8 / +89.7
   * - APB
     - +5262.3 / +34.4
     - +5596.1 / +12.6
     - +5387.3 / +31.8

The workload draws 41.2 mW at the typical corner, of which 24.4 mW is the
nine register files' clock and access power as their Liberty states it
(an estimate, since the macros' models are typical only), against 50.5 mW for
release 1.3 with seventeen. Static drop is 1.10% with 1.0 mW for each
macro. Both figures are from the derivative's sign-off run (``runs/signoff.rst``).

At the top the derivative differs from the released grades in its outline,
its pin positions and order along three edges, its M9 supply pins and
reserved-track positions (which follow the die), its ``ID`` and its nine
register files. Software sees the same register map and frame timing, and
a slot figure of up to 91 cycles of the 162 in the workload (103 in the
model's worst-case search) against 72 at sixteen banks.


Abstract
--------

The die is 163.512 x 110.430 um (18,057 um2), with a core of 159.192 x
106.110 um inset by 2.16 um on every side. Every signal pin lies on the die
edge. A pin on M4 is 0.084 x 0.024 um and a pin on M5 0.024 x 0.084 um, each
reaching 84 nm into the die. The pin placer orders the bits of a bus by their
registers rather than by index (``tower_data[0]`` stands at y = 57.804 um and
``tower_data[255]`` at y = 46.668 um), so the top takes every position from
the LEF.

.. list-table:: Pins by edge (LEF and final DEF of release 1.2, hand-off check of release 1.2)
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
     - y 32.172 to 58.668
     - 0.096 um, every second M4 track, with eight gaps of 0.192 or 0.288 um
   * - south
     - ``clk``, ``rst_n``
     - 2
     - M5
     - x 61.548 and 61.644
     - in the pin channel west of bank column 4
   * - south
     - ``track_valid``, ``track_last``, ``track_data[63:0]``
     - 66
     - M5
     - x 101.580 to 117.420
     - 0.096 um or more
   * - south
     - APB3 ports, ``pclk``, ``presetn``
     - 83
     - M5
     - x 127.212 to 133.740, and x 158.508 to 160.332 for ``paddr[1:0]`` and
       ``pwdata[31:17]``
     - 0.096 um or more
   * - east
     - ``cand_valid``, ``cand_last``, ``cand_data[63:0]``
     - 66
     - M4
     - y 22.764 to 99.276
     - 0.096 um or more, in groups beside their registers
   * - north
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - M5
     - x 7.836 to 159.852
     - one pair for each chain, see Scan
   * - top
     - ``VDD``, ``VSS``
     - 15 straps each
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
multiple of 0.192 um and the 10.8 um mesh pitch. These steps follow from the
tracks and the mesh, not from the outline, so they are the same as in 1.1.
The die's width is not a multiple of 0.192 um (163.512 um is 851.625 times
that), nor its height one of 0.048 um (2,300.625 times), so copies placed edge
to edge would put the second one off the tracks. Side by side, the smallest pitch on
the tracks is 163.584 um (852 x 0.192 um), and 172.8 um also keeps the mesh in
step. One above the other, the smallest pitch is 110.448 um (2,301 x 0.048
um).

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

One third of the M7 tracks are left to the top's layer-2 links. M7 runs
vertically, so the reservation takes no horizontal track.

.. list-table:: M7 reservation (final DEF and LEF of release 1.2, floorplan check of its sign-off)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - M7 tracks of the block
     - 2,555, the first at x = 0.016 um, pitch 0.064 um
   * - reserved tracks
     - every third track from the first, at x = 0.016 + 0.192 k um for k = 0
       to 851, 852 tracks (33.3%)
   * - pitch of the reserved tracks
     - 0.192 um
   * - extent
     - the full die height, 0 to 110.430 um, as routing blockages 0.032 um
       wide
   * - in the LEF
     - each reserved track open as a slot of 0.096 um (the track with the
       layer's 0.032 um spacing on either side), and the rest of M7 covered by
       852 obstructions of the full die height, 851 of 0.096 um between the
       slots and one of 0.056 um at the east edge
   * - the block's own M7
     - signals (11,390 shapes in 1,231 nets) and the M7 power straps, only on
       the two free tracks between reserved ones

The top routes its links at the M7 minimum width of 0.032 um on exactly these
tracks. The hand-off check found no reserved track within the layer's spacing
of an obstruction or of the block's metal. The block's M7 power straps run to
the north and south die edges, so their ends are small pins of ``VDD`` and
``VSS`` (60 shapes for each net in the LEF). They lie under the M7 cover and
the supply is joined on M9 only, but a top wire that meets the block's north or
south edge on M7 must keep to the reserved tracks there as well.

Power straps
~~~~~~~~~~~~

M1 and M2 carry the cell rails, M5 straps run at 5.4 um over the core and at
1.08 um over each register file, and M6 straps run at 5.4 um. The top level
needs only the straps below. Positions are strap centres in block
coordinates.

.. list-table:: Upper power straps (final DEF of release 1.2)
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
     - x = 4.16 + 10.8 k, 15 straps
     - x = 7.36 + 10.8 k, 15 straps
     - y 2.151 to 108.279
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - y = 4.16 + 10.8 k, 10 straps
     - y = 7.36 + 10.8 k, 10 straps
     - x 2.357 to 158.315 (VSS), 2.421 to 159.360 (VDD)
   * - M7
     - vertical
     - 0.032 um
     - 5.376 um
     - x = 2.384 + 5.376 k, 30 straps
     - x = 2.448 + 5.376 k, 30 straps
     - y 0 to 110.430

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
17 instances are black boxes. The hand-off check of release 1.2 found a top
cell of 163.512 x 110.430 um from the origin, the size of the abstract, with
the 17 instances of the netlist as empty cells and the 184 other cells all
drawn. DRC and the metal trace at the top see the register files as their LEF
pins only, as the block's sign-off did.

.. list-table:: Register files, 8.36 x 28 um each (final DEF of release 1.2)
   :header-rows: 1
   :widths: 30 22 20 28

   * - Instances
     - Lower-left corner (um)
     - Orientation
     - Column pitch
   * - ``u_bank_0`` to ``u_bank_7`` (north row)
     - x = 7.614 + 13.77 m, y = 80.256
     - ``R0``
     - 13.77 um
   * - ``u_bank_8`` to ``u_bank_15`` (south row)
     - x = 7.614 + 13.77 m, y = 2.168
     - ``MX``
     - 13.77 um
   * - ``u_track_store``
     - x = 117.774, y = 2.168
     - ``MX``
     -

What the LEF obstructs
~~~~~~~~~~~~~~~~~~~~~~

The abstract is written by ``flow/views.tcl``.

.. list-table:: Obstructions by layer (LEF of release 1.2)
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
     - everything but the 852 reserved slots
   * - M8
     - the whole die
   * - M9
     - nothing. M9 holds only the supply pins, 15 straps of 1.6 um for each
       net.

The covers beside the pins and the M7 cover state the layer's minimum width
(``DESIGNRULEWIDTH`` 0.024 um on M4 and M5, 0.032 um on M7), so the top's router
spaces its wires from them as from minimum-width metal. The block's metal there
is no wider. The hand-off check of release 1.2 found each of the layout's
13,238 M7, 920 M8 and 330 M9 shapes under an obstruction or inside a pin of its
own net, and none wider than its obstruction states. The top therefore reaches
a signal pin only from the die edge on the pin's layer, and crosses the block
only on the reserved M7 tracks and on M9 clear of the supply pins.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into
``build/eg_finder/handoff`` and then runs the hand-off check
(``make handoff-check``), whose reports are in ``build/eg_finder/handoff_check``.
The hand-off check of release 1.2 passed in every part: the GDS cells, the
abstract against the final DEF, both Liberty models against flat timing, both
SDC files read back against the project's constraints, and equivalence of the
netlist with the RTL (with ``scan_en`` at 0 and the scan outputs left out).
``make handoff-check-test``, which plants a fault for each check, passed on
the layout of release 1.2 in the project's checkout: each check failed on its
fault. Its SDC test had to accept the planted 100 ps budget change as the
+101.65 ps that it now shows at ``tower_data[0]``.

From release 1.3 the views are written from the ECO's layout
(``7_functional_eco.odb`` and the ``patched`` files), and the netlist check
proves the netlist against the current RTL. The hand-off check of release 1.3
passed every check in the fresh clone of 0d85890.

.. list-table:: Hand-off files (``make handoff``)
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
     - routed netlist, without taps and fill, with the spare cells, used and
       free
   * - ``eg_finder_slow.spef``, ``eg_finder_fast.spef``
     - parasitics for flat timing. The platform has one set of RC rules, so
       the two files differ only in the nodes that some coupling capacitors
       attach to.
   * - ``eg_finder.gds``
     - layout, with the register files as empty cells
   * - ``eg_finder.def``
     - the routed layout as DEF, for OpenROAD and other tools, and the source
       for picking spare cells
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
under sign-off. In the sign-off of release 1.2 all five matched, and the copies
in the hand-off folder are byte for byte the files in ``views/``.
In release 1.3 the two Liberty models differ from 1.2.1's and were updated
by ``make views-update``. The LEF and both SDC files are unchanged.

The manifest of release 1.2 names commit a8e7fac "with uncommitted changes",
because ``--record`` had rewritten ``runs/signoff.csv`` in the clone. No
other file differed from the commit.

Timing
------

Which views to use
~~~~~~~~~~~~~~~~~~

.. list-table:: Views for each check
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

Flat timing also needs the kit's cell Liberty of the corner (LVT, SLVT, and
RVT for the 159 ``ICGx1`` clock gates and two buffers ahead of the macro clock
gates) and ``fakeregfile_64x64.lib``. The top must carry the block's
exceptions into its own SDC, all of them in ``constraints/eg_finder.sdc`` with
their reasons: the 10% derate on the register files, the ``set_max_delay`` of
one core period between ``clk`` and ``pclk`` with hold cut, the same bound on
``rst_n`` and ``presetn``, and the case analysis of ``scan_en``, ``test_mode``
and, in shift, the resets.

Timed flat on the hand-off netlist and SPEF with the project's constraints, the
block's worst setup slack is +18.5 ps at the slow corner and its worst hold
slack +9.2 ps at the fast corner (hand-off check of release 1.2). Sign-off,
which extracts the layout afresh, reads +23.0 ps and +9.6 ps. A flat run at the
top on the block's SPEF should therefore expect the smaller figures.

The paths that release 1.3 changed are short. ``cand_data[63]`` has about
+300 ps of setup slack at the slow corner with its 465 ps output budget, and
the tightest hold through the ECO's cells is about +22 ps, from the flag's
``QN`` to the ``SI`` pin of ``u_cand_sorter.data_q[60]``. The block's worst
setup and hold in release 1.3 are those of 1.2.1, +23.0 ps and +9.6 ps
(sign-off). Its worst output is now ``cand_data[63]``, +281.0 ps at the slow
corner, where 1.2.1's was +299.6 ps with bit 63 constant.

What the models cover
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Content of the Liberty models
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
switching nets differ from OpenSTA's. In release 1.2 the model comes out most
pessimistic at the APB address and write data and at ``tower_valid[0]``.

.. list-table:: Model slack less flat slack, worst of each group, in ps (hand-off check of release 1.2)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Group
     - Slow, setup
     - Slow, hold
     - Fast, setup
     - Fast, hold
   * - towers
     - +0.93 (``tower_valid[0]``)
     - -6.39 (``tower_valid[0]``)
     - +1.00 (``tower_data[106]``)
     - -4.01 (``tower_valid[0]``)
   * - tracks
     - +0.85 (``track_data[31]``)
     - -1.23 (``track_data[16]``)
     - +1.04 (``track_valid``)
     - -1.37 (``track_data[16]``)
   * - candidates
     - -1.32 (``cand_data[40]``)
     - +0.76 (``cand_data[23]``)
     - -1.49 (``cand_data[12]``)
     - +0.90 (``cand_data[63]``)
   * - APB3
     - -7.14 (``paddr[3]``)
     - -11.78 (``pwdata[10]``)
     - -4.03 (``paddr[6]``)
     - -6.58 (``pwdata[10]``)
   * - scan and test
     - -1.74 (``scan_out[2]``)
     - +1.10 (``scan_out[2]``)
     - -1.51 (``scan_out[1]``)
     - -1.36 (``scan_in[1]``)

The check compared the 442 ports that have a path in both the block and the
model at each corner (264 tower, 32 track, 66 candidate, 64 APB3 and 16 scan
ports), and all were within the tolerance. The clocks, the resets, ``scan_en``
and ``test_mode`` are left out of it. No port came out more than 1.10 ps
optimistic. The APB write data came out up to 11.78 ps pessimistic, 3.2 ps
inside the tolerance, so a top that times ``pwdata`` through the slow model
sees it up to about 12 ps worse than it is.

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
ungated registers alone. In the hand-off check of release 1.2 every port was
within the tolerance. The largest difference was 1.65 ps in ``func`` and
1.66 ps in ``shift``, both at the slow corner. There the ports timed from
``clk`` registers moved together, the tower and track inputs, ``scan_in`` and
in shift ``rst_n`` by that much more slack with the hand-off SDC and the
candidate outputs by that much less. The APB ports, timed from ``pclk``
registers, differed by at most 0.13 ps.

Clock insertion
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers.
The top therefore balances its tree so that its own interface registers see the
edge when the block's registers do, which is the arrival at the block's clock
pin plus the mean insertion below. A top branch built from the same kit's
buffers scales between the corners much as the block's tree does.

.. list-table:: Insertion from the clock pin, in ps (sign-off and clock report of release 1.2)
   :header-rows: 1
   :widths: 8 9 16 23 8 36

   * - Clock
     - Corner
     - Mean arrival (sign-off)
     - Flops min, mean, max (clock report)
     - Skew
     - Macros from the flop mean, late edge and midway (clock report,
       estimate)
   * - ``clk``
     - slow
     - 214.4
     - 220.5, 234.5, 250.9
     - 30.4
     - -3.4 to +1.1, -0.2 to +4.0
   * - ``clk``
     - typical
     - 158.3
     -
     -
     -
   * - ``clk``
     - fast
     - 127.2
     - 124.3, 137.3, 153.4
     - 29.1
     - -2.7 to +5.4, -1.2 to +6.0
   * - ``pclk``
     - slow
     - 66.5
     - 72.6, 74.3, 76.0
     - 3.4
     -
   * - ``pclk``
     - typical
     - 48.8
     -
     -
     -
   * - ``pclk``
     - fast
     - 38.8
     - 41.0, 42.6, 44.5
     - 3.4
     -

Sign-off's mean is taken over the register clock pins, midway between the
early and late arrival, and is what the budgets are measured from. The clock
report gives the late arrival with the 5% derate, and its skew spans every flop
and macro clock pin of the clock. It also holds each macro to the midway mean
of the flops (215.5 ps at the slow corner and 127.2 ps at the fast one for
``clk``). The report reads the router's SPEF, while sign-off extracts the
layout afresh. The macro column counts the register file's internal clock
arrival as 0 ps, because its Liberty states none. Every macro is within 6.0 ps
of the flop mean at both corners by both readings, against the plan's 10 ps.
Sign-off finds every ``clk`` port register within 12.2 ps of the mean at the
slow corner.

Release 1.3 adds one sink to ``clk``, the flag register
``spare_20_DFFHQNx1_0`` on the leaf net ``clknet_leaf_229_clk``. The clock
report of the ECO's layout gives it a late arrival of 225.2 ps at the slow
corner (9.3 ps below the flop mean) and 132.5 ps at the fast corner, beside
225.0 and 132.3 ps at the port register of ``cand_data[63]``.

Every register-file clock pin sits behind its own clock gate (``ICGx4`` in
SLVT), which stands in the macro's pin channel beside the clock pins and hangs
with its twin on a pair of buffers. In release 1.2 every pair taps the tree net
that feeds the fourth buffer from the clock port, the same depth for every
macro. In the smaller core a tap a fixed number of levels above the nearest
leaf, as in 1.1, reached the root for some macros and a deeper net for bank
10. The read registers of the banks
(16 gates) and 143 register groups elsewhere sit behind ``ICGx1`` gates on the
tree. The clock report lists all 193 gates with their clock and output arrival
at both corners, and the worst slack of their enables is 102.4 ps for setup at
the slow corner and 59.5 ps for hold at the fast corner. A gate passes the
clock only in cycles that use it, so the edge at a macro pin comes in few
cycles, but always at the balanced time. The gates open in scan shift, so
every register and macro pin is clocked there as before.

Power
-----

Sign-off computes the static drop at the typical corner (0.7 V) with the
activity of the workload run (``test=workload``), ideal supplies on the 15 M9
straps of each net, and each register file at its Liberty clock-pin power
(1.345 pJ a transition on ``rclk`` and ``wclk``) plus the specification's
1.0 mW. The macro clocks are gated, so a macro draws that energy only in the
cycles in which it reads or writes. Every figure in the table below rests on
that model and is an estimate. ``runs/power.rst`` explains the model on the
runs of releases 1.0 and 1.1.

.. list-table:: Power and static drop (sign-off of release 1.2, sign-off of release 1.1 in brackets)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - workload power, ``func``, typical corner
     - 50.5 mW over 5,929 ns, 299.6 nJ (50.7 mW)
   * - of which the 17 register files
     - 33.5 mW, of which 17.0 mW is the fixed 1.0 mW a macro (33.5 mW)
   * - of which standard cells
     - 17.0 mW: clock 4.7, registers 10.0, logic 2.3 (17.1 mW)
   * - leakage, in the total
     - 2.3 mW (2.3 mW)
   * - static drop, VDD
     - 0.74% (5.2 mV) at the clock buffer ``clkbuf_leaf_124_clk``, in the
       pin channel west of bank 13 in the south row (0.56%)
   * - static drop, VSS
     - 1.04% (7.25 mV) at a cell at (74.25, 101.52) um, in the pin channel
       west of bank 5 in the north row (0.65%)

The power barely changed from 1.1, but the drop rose. The worst points are
now cells in the rows of the pin channels, which 1.1 did not have, and the
same current comes in through 15 straps of each net instead of 17.

The specification's limit of 3% a rail covers the drop from the top's supply to
every cell, and the drops of the two levels add. The block uses 0.74% of VDD
and 1.04% of VSS, so the top must keep its own drop, up to and along the
block's M9 straps, within 2.25% (15.7 mV) on VDD and 1.96% (13.7 mV) on VSS,
both rounded down. The block draws about 72 mA at 0.7 V through the 15 straps
of each net, most of it at the two bank rows. The block's power falls with
activity: with no event in flight the register files draw only their leakage
and the fixed estimate.

The activity comes from a run without cell delays, so glitch power is left out.
Sign-off gives power at the typical corner only, so no figure at the slow or
fast corner exists, and no dynamic drop was analysed.

Unused input fields
-------------------

The block never reads the fields below, so no output depends on them and the
link firmware may fill them as it likes. The tower fields are still written
into the banks. Stream s of ``tower_data`` carries its word in bits 64s+63 to
64s.

.. list-table:: Fields without effect (RTL, ``doc/interface.rst``)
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

Candidate word and ID
---------------------

Software tells the releases apart by ``ID`` (address 0x000), and the value
says whether bit 63 of the candidate word is defined. Bits 62:58 are zero in
every release.

.. list-table:: Bit 63 by ``ID`` (RTL, ``doc/interface.rst``)
   :header-rows: 1
   :widths: 18 22 60

   * - ``ID``
     - Releases
     - Bit 63 of the candidate word
   * - 0x45470001
     - 1.0 to 1.2.1
     - always 0
   * - 0x45470002
     - 1.3
     - ``truncated``: 1 in all 16 words of a packet whose event left more
       than 16 survivors, 0 in every word of any other packet

A survivor is a candidate that reached the duplicate table by the end of its
slot and was not dropped there. Tracks that an overrun dropped are therefore
not counted, and ``OVERRUNS`` reports them. Logic downstream that relied on
bits 63:58 being zero must mask bit 63, or use it, from 0x45470002 on.

Scan
----

Scan is full, with every flop on a chain except the eight of the reset
synchronizers and the free spare flops. In release 1.3 the chains hold 11,540
flops, the 11,539 scan flops and the truncation flag, a spare flop behind a
multiplexer of spare cells. No chain mixes clocks, so the phase between the
two shift clocks is free. An inverting chain shows at ``scan_out``
the complement of the bit shifted in, since every flop drives its next stage
from ``QN``. The polarity follows the order of the chain, and a new layout may
change it, so it is read again from each build.

.. list-table:: Chains of release 1.3 (floorplan check and scan flush on the ECO's layout, LEF of release 1.2)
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
     - 1,619
     - 7.836
     - 19.212
     - inverting
   * - 1
     - ``clk``
     - 1,620
     - 30.588
     - 41.964
     - same
   * - 2
     - ``clk``
     - 1,620
     - 53.340
     - 64.716
     - same
   * - 3
     - ``clk``
     - 1,619
     - 76.092
     - 87.420
     - inverting
   * - 4
     - ``clk``
     - 1,620
     - 98.796
     - 110.172
     - same
   * - 5
     - ``clk``
     - 1,620
     - 121.548
     - 132.924
     - same
   * - 6
     - ``clk``
     - 1,621
     - 144.300
     - 155.676
     - inverting
   * - 7
     - ``pclk``
     - 201
     - 158.364
     - 159.852
     - inverting

Chains 0 to 5 and 7 are those of release 1.2. Chain 6 had 1,620 flops and
the same polarity until release 1.3, which puts the flag register
``spare_20_DFFHQNx1_0`` between ``u_cand_sorter.data_q[63]`` and
``data_q[60]``. The flag is a plain flop, so a spare ``AO22x1``
(``spare_19_AO22x1_0``) ahead of its ``D`` passes the chain, the ``QN`` of
``data_q[63]``, while ``scan_en`` is 1 and the complement of the flag's next
state while it is 0. A spare ``INVx2`` (``spare_19_INVx2_0``) gives the
inverted select. The flag's ``QN`` drives the ``SI`` pin of ``data_q[60]``, so
the chain gains a flop and an inversion.

``scan_en`` stands at x = 81.756 um and ``test_mode`` at x = 82.764 um on the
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
1,621 ``clk`` edges (1,620 before release 1.3) and 201 ``pclk`` edges.

To capture, the tester drops ``scan_en`` to 0 with ``test_mode`` still at 1.
The flops then take their functional next state and the clock gates work as in
function. A reset still takes effect as soon as its port falls, and its domain
leaves reset at the first clock edge after the port rises, two edges earlier
than with ``test_mode`` at 0. A reset port must then meet setup and hold to the
clocks like a data input. ``doc/interface.rst`` (Test modes) gives the cycles.

The scan flush in the sign-off of release 1.2 shifted 96 bits through every
chain of the routed netlist and found none wrong. The bench drives both resets
in the capture state (the ``reset_core`` and ``reset_apb`` runs), and those
runs passed on the RTL and on the synthesized and routed netlists in the same
sign-off. Capture was otherwise not timed or simulated, and no test patterns
were generated. In the sign-off of release 1.3 the scan flush passed on every
chain of the ECO's netlist, chain 6 with 1,621 flops, and the bench's reset
runs passed on the RTL and both netlists.

Spare cells
-----------

From release 1.2 the block carries 43 clusters of spare cells, so that a late
functional fix inside it can be made in metal alone. A cluster holds 14 LVT
cells and a tie cell, 645 cells of 73.4 um2 in all (0.9% of the cell area).
The kit has no multiplexer cell, so a 2:1 multiplexer is an ``AO22x1`` with an
``INVx2`` for the select.

.. list-table:: Spare cells and their reach (floorplan check on the final DEF of release 1.2.1 and on the ECO's layout of release 1.3)
   :header-rows: 1
   :widths: 28 12 12 12 18 18

   * - Cell
     - In each cluster
     - In the block
     - Used in 1.3
     - Reach in 1.2.1 (um)
     - Reach in 1.3 (um)
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 86
     - 3
     - 21.9
     - 22.6
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - 86
     - 0
     - 22.3
     - 22.3
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 86
     - 2
     - 22.5
     - 24.4
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 86
     - 3
     - 22.8
     - 24.1
   * - ``AO21x1_ASAP7_75t_L``
     - 1
     - 43
     - 1
     - 22.9
     - 24.1
   * - ``OA21x2_ASAP7_75t_L``
     - 1
     - 43
     - 0
     - 23.4
     - 23.4
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 43
     - 1
     - 23.2
     - 23.2
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 43
     - 1
     - 22.0
     - 23.2
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - 86
     - 1
     - 21.7
     - 21.7
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 43
     -
     -
     -

The reach is the largest Manhattan distance from a point of the core to the
nearest free spare of the type, and the floorplan check fails above 25 um. A
wire of 25 um adds about 0.8 kohm and 4.3 fF, about 10 ps behind an x2 driver
at the slow corner.

One cluster stands in the pin channel of each register file at half the
macro's height, and 26 more on a grid of about 19.9 x 17.7 um over the rest of
the core, where a grid point is free of the macros, their halos and their
channels. The cells are legalized onto the rows around each site, so a
cluster covers about 3 x 1.5 um.

.. list-table:: Cluster places, centres rounded (final DEF of release 1.2)
   :header-rows: 1
   :widths: 30 36 34

   * - Clusters
     - Place
     - Centre (um)
   * - ``spare_0``, ``spare_1``, ``spare_8`` to ``spare_13``
     - pin channels of banks 0 to 7, north row
     - x about 4.6 + 13.77 m, y about 94.5
   * - ``spare_14``, ``spare_15``, ``spare_2`` to ``spare_7``
     - pin channels of banks 8 to 15, south row
     - x about 4.6 + 13.77 m, y about 16.5
   * - ``spare_16``
     - pin channel of the track store
     - 115.0, 16.5
   * - ``spare_17`` to ``spare_20``
     - east of the track store
     - x about 131 and 151, y about 11 and 29
   * - ``spare_21`` to ``spare_36``
     - middle band, two rows of eight
     - x about 12 + 19.9 k, y about 46.5 and 64.3
   * - ``spare_37`` to ``spare_42``
     - east of the north row
     - x about 115, 131 and 151, y about 82 and 100

A spare cell is named ``spare_<cluster>_<type>_<copy>`` (for example
``spare_23_NAND2x1_1``), its tie cell ``spare_<cluster>_tie`` and the tie net
``spare_<cluster>_low``. A free spare has every input, and the ``CLK`` and
``D`` pins of a flop, on its own cluster's tie net and every output open. The
spare flops are plain ``DFFHQNx1`` without scan or reset, and a free one is on
no chain and no clock.

A spare that a change puts to use keeps its name. The floorplan check tells
used from free spares by their connections: a used spare drives a net and has
no pin left on a tie net. A spare between the two, or one with a pin on
another cluster's tie net, fails the check. The check lists the used spares
and counts the reach over the free ones only. A used spare flop adds a sink to
the clock tree, so the clock report must still pass, and it must be on a
chain, through a scan multiplexer built of spares as in Scan.

Spares used in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 takes 12 spares from clusters 17, 19 and 20. Nets named like
``_11406_`` or ``net1469`` are those of the 1.2.1 netlist, and nets named
``eco_*`` are new. Where a term of the logic is taken from a register's
``QN``, the net carries it inverted.

.. list-table:: Used spares (``flow/settings/functional_eco.tcl``, floorplan check on the ECO's layout)
   :header-rows: 1
   :widths: 26 8 30 36

   * - Spare
     - Cluster
     - Function
     - Pins and nets
   * - ``spare_20_NOR2x1_0``
     - 20
     - a 17th survivor: a record is fetched while the list holds 16
     - A ``_11406_`` (``fetch_valid``, ``QN``), B ``_11320_``
       (``list_valid[15]``, ``QN``), Y ``eco_survivor_17``
   * - ``spare_20_AO21x1_0``
     - 20
     - the flag, or a 17th survivor
     - A1 and A2 ``eco_survivor_17``, B ``eco_truncated``, Y
       ``eco_truncated_hold``
   * - ``spare_20_NOR2x1_1``
     - 20
     - keep the flag: neither reset nor walk start
     - A ``net1469`` (reset), B ``_14407_`` (walk start), Y
       ``eco_truncated_keep``
   * - ``spare_20_NAND2x1_0``
     - 20
     - complement of the flag's next state
     - A ``eco_truncated_hold``, B ``eco_truncated_keep``, Y
       ``eco_truncated_next_n``
   * - ``spare_19_INVx2_0``
     - 19
     - scan enable, inverted
     - A ``scan_enable_0_197``, Y ``eco_scan_en_n``
   * - ``spare_19_AO22x1_0``
     - 19
     - scan multiplexer
     - A1 ``scan_enable_0_197``, A2 ``_00348_`` (``data_q[63]``, ``QN``,
       the chain), B1 ``eco_scan_en_n``, B2 ``eco_truncated_next_n``, Y
       ``eco_truncated_d``
   * - ``spare_20_DFFHQNx1_0``
     - 20
     - the flag register. ``D`` holds the complement of the next state with
       the reset folded in, and ``QN`` is the flag.
     - CLK ``clknet_leaf_229_clk``, D ``eco_truncated_d``, QN
       ``eco_truncated``
   * - ``spare_20_NAND2x1_1``
     - 20
     - the flag and the output select, inverted
     - A ``eco_truncated``, B ``_15322_`` (sending, ``list_valid[0]`` and
       not reset), Y ``eco_data_63_n``
   * - ``spare_20_INVx2_0``
     - 20
     - ``D`` of bit 63's port register
     - A ``eco_data_63_n``, Y ``eco_data_63``
   * - ``spare_17_NOR2x1_0``
     - 17
     - read bit 0 unless ``ID`` is read
     - A ``_14543_`` (read bit 0, inverted), B ``_14608_`` (read of
       ``ID``, the ``D`` of ``read_q[30]``), Y ``eco_read_0``
   * - ``spare_19_AOI22x1_0``
     - 19
     - NOR of the ``ID`` read and the old read bit 1
     - A1 and A2 ``_14608_``, B1 and B2 ``_14553_``, Y ``eco_read_1_n``
   * - ``spare_19_INVx2_1``
     - 19
     - read bit 1, set also when ``ID`` is read
     - A ``eco_read_1_n``, Y ``eco_read_1``

Four pins of base cells moved: the ``D`` of
``u_cand_sorter.data_q[63]$_DFF_P_`` from its own tie cell to
``eco_data_63``, the ``SI`` of ``u_cand_sorter.data_q[60]$_DFF_P_`` from
``_00348_`` to ``eco_truncated``, and the ``D`` of
``u_apb_regs.read_q[0]$_SDFF_PP0_`` and ``read_q[1]``. Bit 63 keeps the port
register that 1.2.1 already had. Each of ``data_q[63:58]`` has its own scan
flop with ``D`` on its own tie cell, followed by an inverter and an output
buffer, and the ``same_signal`` of ``cand_data[62:58]`` in the Liberty views
comes from equal arcs, not from a shared driver. The flag register is
therefore the only new flop.

Clusters 20 (150.4, 29.0 um, beside the sorter) and 17 (128.2, 11.5 um, beside
the APB block) are the nearest. A cluster holds a single copy of each AND-OR
and OR-AND cell, and a first mapping that took every gate from these two left
the free spares' reach at 29.5 um for AO21 and 26.6 um for AO22 and OA21, over
the limit. The scan multiplexer with its inverter and the OR of read bit 1
therefore come from cluster 19 (130.7, 29.6 um), and bit 63's AND is a NAND2
with an inverter.

The stage routed 28 nets again, the 25 that changed and three tie nets, and
their wire grew from 167.5 um to 411.8 um (ECO record). The router reported no
violation. Two nets of the base, ``_14544_`` and ``net3026``, were left with
only their driver, because no cell is removed.

Masks changed in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mask comparison of the base's GDS with the ECO's (``final.gds`` against
``patched.gds``) found 12 layers different, all from M2 to M7.

.. list-table:: Layers that differ (mask comparison of release 1.3)
   :header-rows: 1
   :widths: 40 60

   * - Layer
     - Shapes in the XOR
   * - M2
     - 162
   * - V1
     - 121
   * - V2
     - 241
   * - M3
     - 135
   * - V3
     - 105
   * - M4
     - 69
   * - V4
     - 46
   * - M5
     - 39
   * - V5
     - 35
   * - M6
     - 18
   * - V6
     - 2
   * - M7
     - 1

Every layer below M1 (well, fin, gate, gcut, active, the selects, LIG, LISD
and V0), M1, V7, M8, V8, M9, every pin and label layer and SDT are equal. A
mask set of 1.2.1 therefore keeps its base layers, M1 and everything above
V6, and needs these 12 layers anew.

What the spares still allow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four clusters east of the track store carry most of what a change in the
sorter or the APB block would use.

.. list-table:: Clusters near the east edge after release 1.3 (floorplan check on the ECO's layout)
   :header-rows: 1
   :widths: 10 40 50

   * - Cluster
     - Used in 1.3
     - Free
   * - 17
     - one NOR2
     - all but one NOR2
   * - 18
     - none
     - all 14 cells
   * - 19
     - both INVx2, the AO22, the AOI22
     - two BUFx2, two NAND2, two NOR2, the AO21, the OA21, two DFFHQN
   * - 20
     - both NAND2, both NOR2, the AO21, one INVx2, one DFFHQN
     - one INVx2, two BUFx2, the OA21, the AO22, the AOI22, one DFFHQN

A next change in the sorter finds no NOR2, NAND2 or AO21 left in cluster 20.
The nearest clusters that still hold them are 28 in the middle band and 18
south of cluster 20, each 17 to 19 um away, and cluster 19, 20 um west. In
the APB block cluster 17 still has every type, and cluster 16 in the track
store's pin channel comes next. The reach of the free NAND2 is already
24.4 um, and that of NOR2 and AO21 24.1 um, so taking another of these near
the east edge can put the reach over 25 um. The floorplan check then fails,
and the cell must come from another cluster.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change keeps every base layer, so no cell is added, moved or
resized. Release 1.3 was made in these steps, by ``flow/functional_eco.tcl``
with its data in ``flow/settings/functional_eco.tcl``, and a next change can
follow them.

1. ``make base-check`` compares the base's final DEF with the checksum of the
   release that the change starts from, and ``make functional_eco`` runs it
   first. The base's stage inputs, its RTL included, must stay as they were,
   because a stage runs again whenever the content of one of its inputs
   changes. The RTL files that the change edits are kept as they were under
   ``base/rtl``.
2. The settings list the change explicitly: the existing nets that it uses,
   every spare by name with each pin and its net (an existing net or a new
   one named ``eco_*``), and the base pins that move to new nets. Each gate
   takes the nearest spare of its type that keeps the free spares' reach
   within 25 um.
3. The stage stops unless every listed spare is free.
4. It connects the spares' pins and moves the base pins, each from its old net
   to the new one. A spare flop's ``CLK`` joins a leaf net of the clock tree.
   The other cells of a cluster stay on its tie.
5. It destroys the wires of every touched net, the old and the new net of each
   moved pin, and routes them again with an incremental global route and a
   detailed route on M2 to M7, clear of the reserved M7 tracks. It reports
   the router's violations.
6. It compares each cell's master, place and orientation with the base, and
   stops if any changed or the cell count differs.
7. It writes ``7_functional_eco.odb``, ``patched.def`` and ``patched.v``,
   extracts ``patched.spef`` and reports the used spares, the clock skew and
   arrivals and the timing. ``make gds`` writes ``patched.gds``.
8. The whole sign-off and ``make handoff`` run on the ECO's layout, since the
   netlist, the SPEF, both Liberty models and the SDC files change. Sign-off's
   ``frozen`` check holds the base layers, ports, pins, pin order, outline and
   M8, M9, V7 and V8 to the base DEF. The own checks add the ECO record (every
   used spare the same master in the same place, the rerouted nets' wire
   before and after), the timing of the ECO's paths, the four-state reset
   check of the layout's netlist and the mask comparison, which fails unless
   only M1 to M7 and V1 to V6 differ.

Known limitations
-----------------

Release 1.3 is the signed-off layout of release 1.2.1 changed in metal. The
whole sign-off run of its layout gave ``SIGNOFF PASS eg_finder: 30 passed``,
and every own check passed. Its own checks add the
ECO record, the timing of the ECO's paths, the four-state reset check of the
layout's netlist and the mask comparison to those of 1.2.1. The bench's
overrun case fails on its intent and is left out of the sign-off runs (see the
table). Release 1.2.1 gave ``SIGNOFF PASS eg_finder: 29 passed`` in its whole
sign-off run, the release run beside the locked limits passed too, and every
own check passed (the clock report, the Vt mix, the scan flush, the floorplan
check, the four-state reset check and the equivalence of the routed netlist
with the RTL). Release 1.2 had failed the proof of its routed netlist against
the RTL, on the same layout, because of how three arrays of the RTL were
declared (``runs/rtl_proof.rst``). The items below are limits of the checks,
the bench and the models, not failures.

.. list-table:: Limitations (sign-offs of releases 1.2.1 and 1.3, hand-off check of release 1.2)
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - hold at the scan inputs
     - +9.6 ps at the fast corner in release 1.2.1, the block's worst hold, at
       the ``SI`` pin of ``u_read_crossbar.port_data[422]``. In release 1.3
       the block's worst hold is the same +9.6 ps.
   * - DRC
     - the deck runs on sampled windows. In the sign-off of release 1.2 it
       ran on 41 of the die's 204 windows and found nothing outside the 14
       rules that stock blocks break too (22,327 markers there). No other
       draws were run on this layout, so most of the die stays unchecked.
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traces the GDS's metal to the cells'
       pins without extracting devices, and the register files are black
       boxes.
   * - register file model
     - paths through the register files, their clock arrival and their power
       rest on the typical-only model and are estimates
   * - Liberty model tolerance
     - asymmetric. The hand-off check accepts a model up to 15 ps pessimistic
       at a port but only 3 ps optimistic. On release 1.2 the APB write data
       came out 11.8 ps pessimistic through the slow model.
   * - four-state reset check
     - runs from an unknown state on the RTL and the synthesized netlist, with
       ``test_mode`` at 0 (``tools/README.rst``), and passed on both in the
       sign-off of release 1.2. From release 1.3 it also runs on the ECO's
       routed netlist, where it holds every spare flop on a clock to a known
       state after reset, and passed there in the sign-off of release 1.3.
       The capture state was not run from
       an unknown state.
   * - bit 63 in an overrun
     - no stimulus at the ports was found that overruns a slot with six
       engines (the model's worst-case search, a heuristic and not a bound,
       found 91 cycles at sixteen banks and 103 at eight, and a track may
       complete as late as slot cycle 160). The bench's overrun case
       (``+test=overrun``) therefore fails on its intent and is left out of
       the sign-off runs, so the rule that bit 63 counts only completed
       survivors rests on the model. A stall forced inside the design in a scratch copy matched the
       model, but sign-off's design check refuses a bench that reaches
       inside the design.
   * - reset of the flag
     - a core reset clears the flag, and so does every walk start. Every
       packet follows a walk start, so no port shows the reset's clear. The
       four-state reset check of the layout's netlist covers it, and its
       test fails on a copy whose flag lost the reset term.
   * - scan stages of spares
     - the floorplan check and the scan flush accept a scan stage built of
       spares only in the form of release 1.3: an ``AO22x1`` with the chain
       on ``A2``, ``A1`` on the ``scan_en`` tree and ``B1`` on an inverter
       of it, driving the ``D`` of one ``DFFHQNx1`` whose ``QN`` continues
       the chain. They follow the ``scan_en`` tree through ``BUF`` and
       ``HB`` cells only, so another multiplexer, or an enable taken through
       any other cell, reads as a broken chain.
   * - size
     - about 45,700 standard cells besides taps, fill and spares, under the
       planned 50,000, at the largest legal ``N_ENGINES`` (6)
   * - eight-bank derivative
     - signed off in release 1.5 with +24.9 ps setup and +9.9 ps hold. Its
       pins keep the released edges and layers but not the released order
       along the west, south and east edges. Its deck ran on 36 of the
       die's 176 windows. Its register files' paths and power rest on the
       typical-only models of both macros. Its overrun case stays out of
       reach as at sixteen banks: the model's worst-case search found 103
       cycles, a heuristic and not a bound.
