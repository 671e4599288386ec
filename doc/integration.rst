eg_finder integration
=====================

``eg_finder`` is placed in the correlator top level as a hard block, one for
each detector region. The block is 163.512 x 110.430 um and holds 17
``fakeregfile_64x64`` register files and about 45,700 standard cells, among
them 43 clusters of spare cells for metal-only changes. It has two asynchronous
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
changed (M2 to M7 and V1 to V6), and with them the rebuilt netlist, both
SPEF files, both Liberty models and both SDC files. The LEF is written from
the outline, the pins and the M7 reservation, which the change keeps, and it
came out equal to 1.2.1's byte for byte, as did both SDC views. Both Liberty
models changed: ``cand_data[63]`` has arcs of its own, and the tables move by
rounding.

Release 1.4 adds a 1.20 GHz grade of the block, laid out from the same RTL
(Speed grades below), and release 1.5 an eight-bank derivative for a smaller
slot (The eight-bank derivative). Releases 1.3 to 1.5 shipped the 1.08 GHz
grade as the layout of 1.2.1 with the metal-only change of 1.3, and its views
did not change after 1.3.

Release 1.6 changes how the two crossing resets assert. ``rst_any`` and
``prst_any`` carry the AND of both reset ports to the handshake registers of
the crossings. They now come from ``reset_sync_clocked``, a ``sync_2ff`` on
the domain's clock with the same test-mode bypass, so they assert as well as
release on that clock. ``rst`` and ``prst`` still come from ``reset_sync`` and
assert at once (``doc/plan.rst``, Resets). The tower input and write gates and
the track input gate no longer take the core reset, the gather engines load
their address, row and mask registers without it, and the APB write enable no
longer takes ``presetn``. The ports behave as before (``doc/interface.rst``),
and ``ID`` is unchanged. ``doc/design_review.rst`` (Reset crossings, rows X1
to X4) gives the failures that these changes remove.

The change reaches the tower loader, the track store, the gather engines and
the APB block, too much for metal alone, so all three levels are laid out
again. The 1.08 GHz grade is now its own layout of the current RTL, as the
1.20 GHz grade is, on the released outline and with every signal pin where
the released abstract has it (``flow/settings/pin_places.tcl``). The
derivative keeps the pins of its release 1.5 abstract in the same way
(``flow/settings/pin_places_b8.tcl``). For a top that took the views of
release 1.5 this means the following.

* The LEF of every level came out byte for byte equal to release 1.5's, so
  the top keeps its floorplan, pin placement and power connection for each
  (The eight-bank derivative says what was compared for the derivative).
* The GDS, the DEF, the netlist, both SPEF files, both Liberty models and
  both SDC files of every level are new and must be taken anew.
* The hand-off SDC gives ``rst_n`` and ``presetn`` an input delay of 0 in
  function (Constraints).
* The four flops of the clocked synchronizers are on the scan chains, so the
  chains are longer (Scan).
* Every spare cell is free again, since the metal-only change of release 1.3
  is no longer in the layout (Spare cells).

Outside Speed grades and The eight-bank derivative every view and figure here
is the 1.08 GHz grade's.

Figures of release 1.6 come from two runs in one fresh clone. The whole
sign-off run (``make signoff``) of a fresh clone of commit 5a6626a built every
level from the committed files, with its own checks in ``build/<level>/own``.
Commit 5a6626a differs from its parent 9eef64d only in a fault that sign-off
plants in the derivative, so the design and its views are those of 9eef64d.
``make handoff`` then ran in the same clone at commit 8286700, which adds only
the record of the sign-off run. It wrote the views of each level's final
layout (``build/<level>/final.*`` and its logs) and ended with the hand-off
check, whose reports are in ``build/<level>/handoff_check``. The manifests of
all three hand-offs name commit 8286700 without uncommitted changes, and every
view committed under ``views/`` is byte for byte the one in its hand-off.
"Sign-off" figures of release 1.6 are from the first run, and hand-off check
figures from the second.

Figures of release 1.2 come from the layout of commit a8e7fac and from two
runs on it in a fresh clone of that commit. The whole sign-off run there gave
``SIGNOFF OPEN``: every check passed but the proof of the routed netlist
against the RTL. The whole sign-off run of release 1.2.1, on the same layout
built again from commit 2b03602, gave ``SIGNOFF PASS`` with the same
figures. Release 1.3 was the functional ECO (``make functional_eco``) on that
layout rebuilt from the committed files. Its whole sign-off run, in a fresh
clone of 0d85890, gave ``SIGNOFF PASS`` (30 passed) with the setup, hold,
power and drop figures of 1.2.1 (+23.0 ps, +9.6 ps, 50.5 mW, 0.74% and
1.04%). Figures of earlier releases below are named as such and appear only
for comparison.

The hand-off check is the check that ``make handoff`` ends with, on the views
of the same layout. "Final DEF" is the routed layout of that build, handed off
as ``eg_finder.def``, and "the LEF" is its abstract, committed as
``views/eg_finder.lef``. Each table names its source in its caption. Figures that rest on
the register file's abstract, typical-only model are marked as estimates.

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
     - its own layout of the current RTL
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
pins, and the reserved M7 tracks. Both floorplans take every signal pin from
the released abstract (``flow/settings/pin_places.tcl``) rather than from
the pin placer. ``make GRADE=1200 compare-lef``, part of that grade's
hand-off check, compares the two abstracts: outline, class and origin agree,
all 501 pins agree in direction, use and shape, the same 852 M7 tracks are
free over the whole height, and the M8 cover is the same. In release 1.6 the
two LEFs are byte for byte equal (the same SHA-256 in both manifests), and
equal to release 1.5's. A block placed for one grade
therefore takes the other without a change to the top's floorplan, pin
access or power connection.

The 43 spare clusters stand at the same sites, which the floorplan
computes. Their cells are legalized with each layout, so within a cluster
they sit up to 5.1 um from their place in the other grade (cluster centres
up to 1.9 um, from the two final DEFs of release 1.6). A metal-only change of
a grade takes that grade's DEF.

At the top the grades differ in the clock period, in the port timing of
the Liberty models and in the constraints' period and the four period-long
max-delay bounds. The port budgets are the same in ps in both. Timed through each grade's
Liberty models against the block's own port budgets, the ports keep this
least slack (setup / hold, in ps; ``model_slow.txt`` and ``model_fast.txt``
of each grade's hand-off check of the release 1.6 layout):

.. list-table:: Least port slack through the models (setup / hold, ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Ports
     - 1.08 GHz, slow
     - 1.20 GHz, slow
     - 1.08 GHz, fast
     - 1.20 GHz, fast
   * - ``tower_*``
     - +149.9 / +24.5
     - +72.8 / +15.6
     - +307.6 / +8.0
     - +201.8 / +11.5
   * - ``track_*``
     - +138.2 / +44.3
     - +113.1 / +47.8
     - +258.4 / +14.9
     - +206.2 / +20.1
   * - ``cand_*``
     - +287.1 / +95.4
     - +186.2 / +87.1
     - +352.5 / +49.5
     - +261.5 / +43.7
   * - APB
     - +5262.2 / +34.3
     - +5356.8 / +35.3
     - +5596.3 / +12.2
     - +5644.0 / +11.7

At the slow corner the 1.20 GHz grade's setup slack at the ``clk`` ports is
25 to 101 ps less than the 1.08 GHz grade's (tracks 25 ps, towers 77 ps,
candidates 101 ps), against the 92.6 ps by which the period shrinks. The two
layouts place their port logic independently, so the differences spread
around that figure. The 1.20 GHz tower inputs keep +72.8 ps, the least of any
port group. A top that meets the budgets of ``doc/plan.rst`` needs no other change for the faster grade. The
``ID`` value, the 180-cycle frame and the status and configuration
latencies in ``clk`` cycles are what software sees of the grade.


The eight-bank derivative
-------------------------

The derivative (level ``eg_finder_b8``) is the same block for a correlator
slot 10% smaller than release 1.2's. It has the function, ports, clocks and
port budgets of the 1.08 GHz grade, but holds the towers in eight
``fakeregfile_128x64`` banks instead of sixteen of 64 words, so it has nine
register files in place of seventeen (``doc/interface.rst``, Eight-bank
derivative). Its cell is also ``eg_finder``, and its views are in
``views/b8`` (``make GRADE=b8 handoff``, ``build/eg_finder_b8/handoff``).
Figures here come from the derivative's release 1.6 layout and its hand-off
check (``make handoff`` in the clone at 8286700), and sign-off figures from the
sign-off run of the fresh clone of 5a6626a.

.. list-table:: The derivative's slot against the released abstract
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - ``eg_finder`` (1.08 GHz)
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
other three edges the order is the one that the pin placer set for the
derivative's netlist in release 1.5 (the west edge's 264 tower pins share no
place with the released order, the east edge's 66 share 2, the south edge's
151 share 26). The positions also differ, since the edges are shorter. A top
level that places the derivative therefore routes its buses to the
derivative's own pin order and positions, as its abstract gives them, and does
not reuse the released pin placement.

Release 1.6 keeps every signal pin where the derivative's release 1.5
abstract has it (``flow/settings/pin_places_b8.tcl``, written by
``scripts/pin_places.py`` from that abstract), so a top placed for the
derivative of release 1.5 keeps its pin placement. The release 1.6 LEF came
out byte for byte equal to release 1.5's: the committed
``views/b8/eg_finder.lef`` has not changed since commit edf5b16 of release
1.5, and the hand-off manifest gives it the same SHA-256. Every pin with its
layer, rectangle and place in the order, every obstruction and the reserved M7
tracks are therefore those of release 1.5. The hand-off check found all 501
ports of that LEF in the final DEF in the same layer, rectangle and direction.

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
``model_slow.txt`` and ``model_fast.txt`` of the derivative's hand-off check
of the release 1.6 layout):

.. list-table:: Least port slack of the derivative through its models (setup / hold, ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Ports
     - slow
     - fast
     - 1.08 GHz grade, slow
   * - ``tower_*``
     - +144.3 / +15.5
     - +298.0 / +2.7
     - +149.9 / +24.5
   * - ``track_*``
     - +123.7 / +20.4
     - +247.5 / +12.3
     - +138.2 / +44.3
   * - ``cand_*``
     - +262.6 / +94.3
     - +349.8 / +46.2
     - +287.1 / +95.4
   * - APB
     - +5296.7 / +34.1
     - +5619.1 / +12.4
     - +5262.2 / +34.3

The least hold slack of any port is at the tower inputs at the fast corner,
+2.7 ps through the model and +3.65 ps timed flat, both at ``tower_last[1]``.
Timed flat on its hand-off netlist and SPEF, the derivative's worst setup
slack is +11.95 ps at the slow corner, and its worst hold slack is that of
``tower_last[1]`` (``flat_slow.txt`` and ``flat_fast.txt`` of its hand-off
check). Sign-off, which extracts the layout afresh, reads +16.3 ps of setup
slack and +3.9 ps of hold slack, the hold again from ``tower_last[1]`` into
its register in the tower loader.

The derivative's clock report (``handoff/clock_report.txt`` of its release 1.6
layout) gives ``clk`` at its 11,235 flop clock pins 214.7 to 239.4 ps after
the clock pin at the slow corner (mean 226.9 ps) and 123.0 to 143.8 ps at the
fast corner (mean 132.7 ps), on the late edge with the 5% derate. Over every
flop and macro clock pin the skew is 24.7 ps at the slow corner and 20.9 ps at
the fast one, and ``pclk`` reaches its 205 flops within 3.5 and 3.2 ps. The
nine register files' clock gate pairs tap the tree at the same depth as in the
sixteen-bank layouts (Clock insertion). Their arrival, an estimate because the
macro's Liberty states no internal clock delay, lies from 3.5 ps before to
3.0 ps after the flop mean at the slow corner and from 1.1 to 7.6 ps after it
at the fast corner (bank 0 the latest), by the late and the midway readings,
against the plan's 10 ps. The 2,379 hold cells take 158.9 um2 of the
7,944.7 um2 of cell area, 2.00%, which the report counts as just over the
plan's 2% budget and which is far under the 10% limit. The 169 clock gates
(an ``ICGx4`` at each of the 18 macro clock pins and 151 ``ICGx1``) keep at
least 151.1 ps of setup slack on their enables at the slow corner and 57.3 ps
of hold slack at the fast corner.

The workload draws 41.3 mW at the typical corner, of which 24.4 mW is the nine
register files: the fixed 1.0 mW a macro and their clock and access power as
their Liberty states it (an estimate, since the macros' models are typical
only). The 1.08 GHz grade draws 51.0 mW with seventeen. Static drop is 0.86%
on VDD and 1.04% on VSS with 1.0 mW for each macro, over the 14 M9 straps of
each net on the smaller die. Both figures are from the derivative's sign-off
run. Release 1.5's layout drew 41.2 mW and dropped 1.10%
(``runs/signoff.rst``).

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
reaching 84 nm into the die. The pin placer ordered the bits of a bus by their
registers rather than by index (``tower_data[0]`` stands at y = 57.804 um and
``tower_data[255]`` at y = 46.668 um), and release 1.6 keeps those places, so
the top takes every position from the LEF.

.. list-table:: Pins by edge (LEF of releases 1.2 to 1.6, hand-off check of release 1.6)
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

The hand-off check of release 1.6 compared all 501 ports of the LEF with the
final DEF in layer, rectangle and direction at both grades, and found 264
signal pins on the west edge, 151 on the south, 66 on the east and 18 on the
north.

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

.. list-table:: M7 reservation (LEF of releases 1.2 to 1.6, hand-off check of release 1.6)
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
     - signals and the M7 power straps, only on the two free tracks between
       reserved ones

The top routes its links at the M7 minimum width of 0.032 um on exactly these
tracks. The hand-off check of release 1.6 found no reserved track within the
layer's spacing of an obstruction or of the block's metal, at either grade. The block's M7 power straps run to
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

.. list-table:: Upper power straps (final DEFs of releases 1.2 and 1.6)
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
17 instances are black boxes. The hand-off check of release 1.6 found a top
cell of 163.512 x 110.430 um from the origin, the size of the abstract, with
the 17 instances of the netlist as empty cells and the 188 other cells all
drawn (186 at 1.20 GHz). DRC and the metal trace at the top see the register files as their LEF
pins only, as the block's sign-off did.

.. list-table:: Register files, 8.36 x 28 um each (final DEFs of releases 1.2 and 1.6)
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

.. list-table:: Obstructions by layer (LEF of releases 1.2 to 1.6)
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
is no wider. The hand-off check of release 1.6 found each of the layout's
12,583 M7, 920 M8 and 330 M9 shapes (14,190 M7 shapes at 1.20 GHz) under an
obstruction or inside a pin of its own net, and none wider than its
obstruction states. The top therefore reaches
a signal pin only from the die edge on the pin's layer, and crosses the block
only on the reserved M7 tracks and on M9 clear of the supply pins.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into
``build/eg_finder/handoff`` and then runs the hand-off check
(``make handoff-check``), whose reports are in ``build/eg_finder/handoff_check``.
The hand-off check of the release 1.6 layout passed in every part at all three
levels: the GDS cells, the abstract against the final DEF, both Liberty models
against flat timing, both SDC files read back against the project's
constraints, and equivalence of the netlist with the current RTL (with
``scan_en`` at 0 and the scan outputs left out). At 1.20 GHz it also ran
``compare-lef`` (Speed grades), and for the derivative ``compare-pin-sides``
(The eight-bank derivative). ``make handoff-check-test``, which plants a fault
for each check, passed on the layout of release 1.2, where each check failed
on its fault. It was not run on the layouts of release 1.6.

Every level writes its views from its own final layout (``6_final.odb`` and
the ``final`` files).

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
     - routed netlist, without taps and fill, with the spare cells (all free
       in release 1.6)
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
     - the clock report of the same build
   * - ``manifest.txt``
     - the SHA-256 of each file above and the commit the views were built
       from

The LEF, both Liberty files and both SDC files are also committed under
``views/``, and ``make views-update`` copies them from a hand-off. Sign-off's
rebuilt check compares each committed view with the one built from the layout
under sign-off. In release 1.3 the two Liberty models differ from 1.2.1's and
were updated by ``make views-update``, and the LEF and both SDC files stayed.
In release 1.6 both Liberty models and both SDC files of every level are new,
and the LEF of every level is release 1.5's byte for byte. The copies in
``build/eg_finder/handoff``, ``build/eg_finder_1200/handoff`` and
``build/eg_finder_b8/handoff`` are byte for byte the files in ``views/``,
``views/1200/`` and ``views/b8/``. The rebuilt check of the sign-off of
release 1.6 passed at every level: each LEF and SDC file equals the one built
from the layout under sign-off, and no entry of either Liberty model
differs.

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
RVT for the 159 ``ICGx1`` clock gates) and ``fakeregfile_64x64.lib``. The top
must carry the block's exceptions into its own SDC, all of them in
``constraints/eg_finder.sdc`` with their reasons: the 10% derate on the
register files, the ``set_max_delay`` of one core period between ``clk`` and
``pclk`` with hold cut, the same bound on ``rst_n`` and ``presetn`` with their
input delay of 0 in function (Constraints), and the case analysis of
``scan_en``, ``test_mode`` and, in shift, the resets.

Timed flat on the hand-off netlist and SPEF with the project's constraints, the
1.08 GHz block's worst setup slack is +18.67 ps at the slow corner and its
worst hold slack +9.80 ps at the fast corner (``flat_slow.txt`` and
``flat_fast.txt`` of the hand-off check of the release 1.6 layout). The
1.20 GHz grade's are +10.34 ps and +10.11 ps. Sign-off, which extracts the
layout afresh, reads +24.6 ps of setup and +9.7 ps of hold slack at 1.08 GHz
and +15.6 ps and +9.1 ps at 1.20 GHz. A flat run at the top on the block's
SPEF should expect the hand-off check's figures.

From release 1.6 the truncation flag (``u_cand_sorter.truncated``) and bit 63's
port register are ordinary cells of the layout, as they have been at 1.20 GHz
since release 1.4. Timed flat at the slow corner, ``cand_data[63]`` keeps
+309.9 ps of its 465 ps output budget, and the worst candidate output is
``cand_data[26]`` with +289.8 ps.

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
switching nets differ from OpenSTA's. In release 1.6 the model comes out most
pessimistic at the APB write data and at ``tower_valid[2]``.

.. list-table:: Model slack less flat slack, worst of each group, in ps (``liberty.txt`` of the hand-off check of the release 1.6 layout, 1.08 GHz)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Group
     - Slow, setup
     - Slow, hold
     - Fast, setup
     - Fast, hold
   * - towers
     - +2.20 (``tower_data[53]``)
     - -7.81 (``tower_valid[2]``)
     - +2.26 (``tower_data[53]``)
     - -5.11 (``tower_valid[2]``)
   * - tracks
     - +2.12 (``track_data[23]``)
     - -2.99 (``track_data[24]``)
     - +2.24 (``track_last``)
     - -2.80 (``track_data[24]``)
   * - candidates
     - -2.79 (``cand_data[43]``)
     - +2.04 (``cand_data[43]``)
     - -2.86 (``cand_data[10]``)
     - +2.28 (``cand_data[29]``)
   * - APB3
     - -1.09 (``prdata[8]``)
     - -10.76 (``pwdata[9]``)
     - -0.56 (``prdata[4]``)
     - -6.06 (``pwdata[9]``)
   * - scan and test
     - -2.99 (``scan_out[6]``)
     - -2.78 (``scan_in[6]``)
     - -2.89 (``scan_out[3]``)
     - -2.72 (``scan_in[3]``)

The check compared the 442 ports that have a path in both the block and the
model at each corner (264 tower, 32 track, 66 candidate, 64 APB3 and 16 scan
ports), and all were within the tolerance. The clocks, the resets, ``scan_en``
and ``test_mode`` are left out of it. No port came out more than 2.34 ps
optimistic (``scan_out[4]``, fast hold), 0.66 ps inside the tolerance. The APB
write data came out up to 10.76 ps pessimistic, 4.2 ps inside the tolerance,
so a top that times ``pwdata`` through the slow model sees it up to about
11 ps worse than it is. At 1.20 GHz the same check found at most 0.81 ps
optimistic and up to 13.98 ps pessimistic (``pwdata[8]``, slow hold), 1.0 ps
inside the tolerance.

Constraints
~~~~~~~~~~~

The hand-off SDC files stand alone, and a top that reads the timing models
does not need them. Their port budgets count from one register clock pin
(``-reference_pin``) for each clock, chosen once for both corners by
``flow/views.tcl``. At each corner it takes the registers whose midway arrival
lies within 0.5 ps of the mean, and picks the register without a clock gate
whose early and late arrivals come nearest the middle of those registers'
early and late ranges. At 1.08 GHz the pin is at most 1.31 ps off those
middles on ``clk`` and 0.05 ps on ``pclk`` (1.07 and 0.12 ps at 1.20 GHz).
The timer takes that pin's arrival at the corner it runs, so one file serves
both corners.

In ``func`` the hand-off SDC gives ``rst_n`` an input delay of 0 against
``clk`` and ``presetn`` one of 0 against ``pclk``, each with its clock's
reference pin and without ``-min`` or ``-max``, so that it holds for both.
It stands beside the ``set_max_delay`` of one core period from both ports
without clock latency and the false hold from them, which are unchanged. From
release 1.6 the ports also reach the ``D`` pins of the first stages of the
clocked crossing-reset synchronizers, and the delay gives those paths a
clocked start, so that the timer counts them as constrained. The max-delay
bound still decides every path from the ports. A top that constrains the
block's reset ports itself should give them a clocked start too, or its timer
may count those endpoints as unconstrained. Timed flat at the slow corner, ``rst_n``
keeps +575.2 ps and ``presetn`` +743.3 ps of setup slack (``flat_slow.txt``).
In ``shift`` both ports are held at 1 by case analysis, as before.

The hand-off check reads each SDC back. It times the hand-off netlist and SPEF
in each mode at each corner once with the hand-off SDC and once with the
project's constraints, and compares each port's slack within 5 ps either way.
The two differ only in the register pin that the budgets count from, because
the project's constraints choose it at each corner, and in shift from the
ungated registers alone. In the hand-off check of the release 1.6 layout every
port was within the tolerance. At 1.08 GHz the largest difference was 2.85 ps
in ``func`` at the slow corner, 2.15 ps inside the tolerance, and 0.35 ps in
``shift``. There the ports timed from ``clk`` registers moved together, the
tower and track inputs, ``scan_in`` and ``rst_n`` by that much more slack with
the hand-off SDC and the candidate outputs by that much less. The APB ports
and ``presetn``, timed from ``pclk`` registers, differed by at most 0.12 ps.
At 1.20 GHz the largest difference was 1.24 ps (``shift``, fast corner).

Clock insertion
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers.
The top therefore balances its tree so that its own interface registers see the
edge when the block's registers do, which is the arrival at the block's clock
pin plus the mean insertion below. A top branch built from the same kit's
buffers scales between the corners much as the block's tree does.

.. list-table:: Insertion from the clock pin, in ps (sign-off of release 1.6, clock report of the release 1.6 layout)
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
     - 211.5
     - 221.8, 232.7, 254.8
     - 33.1
     - -4.6 to +2.8, -1.6 to +5.4
   * - ``clk``
     - typical
     - 155.7
     -
     -
     -
   * - ``clk``
     - fast
     - 124.7
     - 126.4, 135.5, 146.4
     - 20.0
     - +0.6 to +9.5, +1.6 to +9.8
   * - ``pclk``
     - slow
     - 85.7
     - 92.5, 93.6, 94.7
     - 2.2
     -
   * - ``pclk``
     - typical
     - 63.3
     -
     -
     -
   * - ``pclk``
     - fast
     - 50.4
     - 53.1, 54.5, 55.7
     - 2.6
     -

Sign-off's mean is taken over the register clock pins, midway between the
early and late arrival, and is what the budgets are measured from. The clock
report gives the late arrival with the 5% derate, and its skew spans every flop
and macro clock pin of the clock. It also holds each macro to the midway mean
of the flops (213.9 ps at the slow corner and 125.6 ps at the fast one for
``clk``). The hand-off check, on the hand-off SPEF, finds the same means to
0.1 ps (213.90 and 125.59 ps for ``clk``, 86.39 and 50.70 ps for ``pclk``, in
``flat_slow.txt`` and ``flat_fast.txt``). The report reads the router's SPEF,
while sign-off extracts the layout afresh, and its means come 0.3 to 2.4 ps
earlier. The macro column counts the register file's internal clock arrival
as 0 ps, because its Liberty states none. Every macro is within 9.8 ps
of the flop mean at both corners by both readings, against the plan's 10 ps.
The margin is smallest at the fast corner, where bank 3 comes +9.5 ps late and
+9.8 ps midway and banks 4 to 7 +3.8 to +8.0 ps. At 1.20 GHz every macro is
within 3.3 ps. Sign-off finds every ``clk`` port register within 14.3 ps
of the mean at the slow corner, against its limit of 46.3 ps.

Release 1.3 had added the spare flag register to ``clk``. In release 1.6 no
spare flop is on a clock, and the flag is an ordinary register of the tree.

Every register-file clock pin sits behind its own clock gate (``ICGx4`` in
SLVT), which stands in the macro's pin channel beside the clock pins and hangs
with its twin on a pair of buffers. In the sixteen-bank layouts every pair taps
the tree net that feeds the fourth buffer from the clock port, the same depth
for every macro, as it has since release 1.2. In the smaller core a tap a
fixed number of levels above the nearest leaf, as in 1.1, reached the root for
some macros and a deeper net for bank 10. The derivative's pairs tap the tree
at the same depth (The eight-bank derivative gives their balance). The read
registers of the banks (16 gates) and 143 register groups elsewhere sit behind
``ICGx1`` gates on the tree. The clock report lists all 193 gates with their
clock and output arrival at both corners, and the worst slack of their enables
is 157.0 ps for setup at the slow corner and 39.4 ps for hold at the fast
corner, at the input gates of tower stream 3 and of the track store. A gate
passes the clock only in cycles that use it, so the edge at a macro pin comes
in few cycles, but always at the balanced time. The gates open in scan shift,
so every register and macro pin is clocked there as before.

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

.. list-table:: Power and static drop (sign-off of release 1.6, sign-off of release 1.2 in brackets)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - workload power, ``func``, typical corner
     - 51.0 mW over 5,929 ns, 302.2 nJ (50.5 mW over 5,929 ns, 299.6 nJ)
   * - of which the 17 register files
     - 33.5 mW, of which 17.0 mW is the fixed 1.0 mW a macro (the same)
   * - of which standard cells
     - 17.4 mW: clock 5.2, registers 9.9, logic 2.3 (17.0 mW: clock 4.7,
       registers 10.0, logic 2.3)
   * - leakage, in the total
     - 2.3 mW (the same)
   * - static drop, VDD
     - 0.68%, 4.76 mV, at a clock buffer just east of the track store
       (0.74%, 5.2 mV, at a clock buffer in the pin channel west of bank 13
       in the south row)
   * - static drop, VSS
     - 1.07%, 7.46 mV, at a cell in the pin channel west of bank 6 in the
       north row (1.04%, 7.25 mV, at a cell in the pin channel west of bank 5
       in the north row)

Release 1.2 moved the worst points into the rows of the pin channels, which
1.1 did not have, and fed the same current through 15 straps of each net
instead of 17, so its drop rose from 1.1's 0.56% and 0.65% at about the same
power.

The specification's limit of 3% a rail covers the drop from the top's supply to
every cell, and the drops of the two levels add. The block uses 0.68% of VDD
and 1.07% of VSS, so the top must keep its own drop, up to and along the
block's M9 straps, within 2.3% on VDD and 1.9% on VSS, both rounded down. The
block draws about 73 mA at 0.7 V through the 15 straps of each net, most of it
at the two bank rows. The block's power falls
with activity: with no event in flight the register files draw only their
leakage and the fixed estimate.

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
     - 1.3 to 1.6
     - ``truncated``: 1 in all 16 words of a packet whose event left more
       than 16 survivors, 0 in every word of any other packet
   * - 0x45470102
     - 1.4 to 1.6, 1.20 GHz grade
     - as for 0x45470002
   * - 0x45471002
     - 1.5 and 1.6, eight-bank derivative
     - as for 0x45470002

A survivor is a candidate that reached the duplicate table by the end of its
slot and was not dropped there. Tracks that an overrun dropped are therefore
not counted, and ``OVERRUNS`` reports them. Logic downstream that relied on
bits 63:58 being zero must mask bit 63, or use it, from 0x45470002 on.

Release 1.6 keeps every ``ID``, since the ports behave as in 1.5, so software
cannot tell it from releases 1.3 to 1.5 by ``ID``.

Scan
----

Scan is full, with every flop on a chain except the four of the two
asynchronous reset synchronizers (``u_rst_sync`` and ``u_prst_sync``) and
the free spare flops. The four flops of the clocked crossing-reset
synchronizers (``u_rst_any_sync.u_sync`` and ``u_prst_any_sync.u_sync``,
stages ``meta`` and ``q``) are plain flops of the RTL from release 1.6 and
are on the chains (at 1.08 GHz the ``clk`` pair on chain 3 and the ``pclk``
pair on chain 7). In release 1.6
the 1.08 GHz chains hold 11,544 flops, every scan flop of the final netlist,
and 1.20 GHz ones 12,132. No chain mixes clocks, so the phase between the
two shift clocks is free. An inverting chain shows at ``scan_out`` the
complement of the bit shifted in, since every flop drives its next stage from
``QN``. The polarity follows the order of the chain, and a new layout may
change it, so it is read again from each build.

.. list-table:: Chains of release 1.6 at 1.08 GHz (scan stitching in ``logs/global_place.log`` and the final netlist of the release 1.6 layout, LEF of releases 1.2 to 1.6)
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
     - 1,620
     - 7.836
     - 19.212
     - same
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
     - 1,620
     - 76.092
     - 87.420
     - same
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
     - 203
     - 158.364
     - 159.852
     - inverting

The polarity was read by following each chain back from ``scan_out`` through
the final netlist, counting the ``QN`` stages and inverters. At 1.20 GHz
chains 0 to 5 hold 1,704 flops each and keep the bit, chain 6 holds 1,705
and chain 7 203, both inverting. At 1.08 GHz release 1.5 had 1,619 to 1,621
flops on the ``clk`` chains and 201 on chain 7, 11,540 in all, so a tester
program written for it must take the new lengths and polarities.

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
``scan_en`` to 1 and runs both clocks at 10 ns. ``test_mode`` takes all four
reset synchronizers out of the path, so a reset port then acts directly on its
domain. Every clock gate is open while ``scan_en`` is 1. After L rising edges
of its clock, ``scan_out[c]`` shows the bit that stood on ``scan_in[c]`` L
edges earlier, complemented on an inverting chain. A full load therefore takes
1,621 ``clk`` edges and 203 ``pclk`` edges at 1.08 GHz, and 1,705 and 203 at
1.20 GHz.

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
chain of the ECO's netlist, and the bench's reset runs passed on the RTL and
both netlists. In the sign-off of release 1.6 the scan flush shifted 96 bits
through every chain of the routed netlist at each level and found none wrong,
and the bench's reset runs (``reset_core``, ``reset_apb``, ``reset_both`` and
``reset_output``) passed on the RTL and on the synthesized and routed
netlists.

Spare cells
-----------

From release 1.2 the block carries 43 clusters of spare cells, so that a late
functional fix inside it can be made in metal alone. A cluster holds 14 LVT
cells and a tie cell, 645 cells of 73.4 um2 in all (0.9% of the cell area).
The kit has no multiplexer cell, so a 2:1 multiplexer is an ``AO22x1`` with an
``INVx2`` for the select.

.. list-table:: Spare cells and their reach (floorplan check on the final DEFs of releases 1.2.1 and 1.6)
   :header-rows: 1
   :widths: 30 14 14 21 21

   * - Cell
     - In each cluster
     - In the block
     - Reach in 1.2.1 (um)
     - Reach in 1.6 (um)
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 86
     - 21.9
     - 22.6
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - 86
     - 22.3
     - 22.1
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 86
     - 22.5
     - 22.2
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 86
     - 22.8
     - 23.0
   * - ``AO21x1_ASAP7_75t_L``
     - 1
     - 43
     - 22.9
     - 22.7
   * - ``OA21x2_ASAP7_75t_L``
     - 1
     - 43
     - 23.4
     - 22.8
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 43
     - 23.2
     - 23.2
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 43
     - 22.0
     - 22.4
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - 86
     - 21.7
     - 22.2
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 43
     -
     -

The reach is the largest Manhattan distance from a point of the core to the
nearest free spare of the type, and the floorplan check fails above 25 um. In
release 1.6 it is 21.3 to 23.1 um at 1.20 GHz and 22.4 to 23.8 um in the
derivative (floorplan checks of the sign-off run). A
wire of 25 um adds about 0.8 kohm and 4.3 fF, about 10 ps behind an x2 driver
at the slow corner.

One cluster stands in the pin channel of each register file at half the
macro's height, and 26 more on a grid of about 19.9 x 17.7 um over the rest of
the core, where a grid point is free of the macros, their halos and their
channels. The cells are legalized onto the rows around each site, so a
cluster covers about 3 x 1.5 um.

.. list-table:: Cluster places, centres rounded (final DEFs of releases 1.2 and 1.6)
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
chain, through a scan multiplexer built of spares (an ``AO22x1`` with an
``INVx2`` for the select), as release 1.3's flag was.

In release 1.6 every spare is free at all three levels: no spare output drives
a net, and every spare input is on its own cluster's tie net (final netlists
of both sixteen-bank grades, and the floorplan check of each level, which
finds none in use). The derivative carries 47 clusters, 705 cells of
80.2 um2.

The change of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 made bit 63 of the candidate word and the new ``ID`` in metal
alone on the layout of 1.2.1. It took 12 spares from clusters 17, 19 and 20,
among them a spare flop for the flag behind a scan multiplexer of spares on
chain 6, moved four pins of base cells and routed 28 nets again. Twelve mask
layers changed, M2 to M7 and V1 to V6, and every other layer stayed. Release
1.6 lays the grade out
afresh from the RTL, where the same functions are ordinary logic, so the
spares of 1.3 are free again. ``runs/eco.rst`` records the change, and this
document at commit 91c0791 lists each spare, net and mask layer of it.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change keeps every base layer, so no cell is added, moved or
resized. Release 1.3 was made by ``flow/functional_eco.tcl`` with its data in
``flow/settings/functional_eco.tcl``. Both are still in the tree, but their
make rules (``make base-check``, ``make functional_eco``) and the ECO's own
checks (the ECO record, the timing of the ECO's paths, the mask comparison and
the scan multiplexer's test) left the build in release 1.6 and stand at commit
91c0791. ``base/rtl`` still holds the RTL of 1.2.1, the base of 1.3. A change
on a release 1.6 layout takes those rules back, with the grade's release 1.6
final DEF as its base, and follows the steps of release 1.3.

1. ``make base-check`` compares the base's final DEF with the checksum of the
   release that the change starts from, and ``make functional_eco`` runs it
   first. The base's stage inputs, its RTL included, must stay as they were,
   because a stage runs again whenever the content of one of its inputs
   changes. The RTL files that the change edits are kept as they were for the
   base, as ``base/rtl`` did for 1.3.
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

Release 1.6 is a new layout at every level. The whole sign-off run of a fresh
clone of 5a6626a gave ``SIGNOFF PASS`` at all three levels (30 passed at each)
with every own check passed, and the hand-off check in the same clone at
8286700 passed at all three (Hand-off views). Before it, the whole sign-off
run of 1.3 gave ``SIGNOFF PASS eg_finder: 30 passed`` and that of 1.2.1
``SIGNOFF PASS eg_finder: 29 passed``, with every own check passed. Release 1.2 had failed
the proof of its routed netlist against the RTL because of how three arrays
of the RTL were declared (``runs/rtl_proof.rst``). The bench's overrun case
fails on its intent and is left out of the sign-off runs (see the table). The
items below are limits of the checks, the bench and the models, not failures.

.. list-table:: Limitations (hand-off check and sign-off of release 1.6)
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - hold
     - the block's worst hold is +9.80 ps at the fast corner in the hand-off
       check of release 1.6 (+10.11 ps at 1.20 GHz), and +9.7 ps at
       sign-off, at the ``SI`` pin of ``g_engine[3].u_gather.tag_mask[11]``
       (+9.1 ps at 1.20 GHz, and +9.6 ps in release 1.5, at the ``SI`` pin of
       ``u_read_crossbar.port_data[422]``).
   * - DRC
     - the deck runs on sampled windows. In the sign-off of release 1.6 it
       ran on 41 of the die's 204 windows at each sixteen-bank grade and
       found nothing outside the rules that stock blocks break too (14 rules
       at 1.08 GHz, 15 at 1.20 GHz). In release 1.2 it ran on 41 windows and
       found nothing outside the 14 rules that stock blocks break too. Most
       of the die stays unchecked.
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traces the GDS's metal to the cells'
       pins without extracting devices, and the register files are black
       boxes.
   * - register file model
     - paths through the register files, their clock arrival and their power
       rest on the typical-only model and are estimates
   * - macro clock balance
     - at 1.08 GHz bank 3 comes +9.8 ps after the flop mean at the fast
       corner by the clock report's midway reading, against the plan's
       10 ps. At 1.20 GHz every macro is within 3.3 ps, and in the derivative
       within 7.6 ps.
   * - Liberty model tolerance
     - asymmetric. The hand-off check accepts a model up to 15 ps pessimistic
       at a port but only 3 ps optimistic. On release 1.6 the APB write data
       came out 10.76 ps pessimistic through the slow model at 1.08 GHz and
       13.98 ps at 1.20 GHz.
   * - reset drops at the crossings
     - the crossing reset bench (``make crossing-reset``) drops the reset
       ports against both clocks in RTL simulation without delays, 1,726
       drops at 1.08 GHz, with a test-mode sweep. ``make reset-enables``
       checks the RTL's structure. Neither runs on the synthesized or routed
       netlist, so the clocked assertion is not checked with the layout's
       delays beyond the timer's constraints (Constraints).
   * - four-state reset check
     - runs from an unknown state on the RTL and the synthesized netlist, with
       ``test_mode`` at 0 (``tools/README.rst``), and from release 1.3 also on
       the routed netlist, where it holds every spare flop on a clock to a
       known state after reset. In the sign-off of release 1.6 it passed on
       the RTL and on both netlists at every level, from three seeds each,
       with no reset register, clock-gate enable or macro clock pin left
       unknown. The capture state was not run from an unknown state.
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
       test fails on a copy whose flag register ``u_cand_sorter.truncated``
       lost its ``D`` input.
   * - scan stages of spares
     - the floorplan check and the scan flush accept a scan stage built of
       spares only in the form of release 1.3: an ``AO22x1`` with the chain
       on ``A2``, ``A1`` on the ``scan_en`` tree and ``B1`` on an inverter
       of it, driving the ``D`` of one ``DFFHQNx1`` whose ``QN`` continues
       the chain. They follow the ``scan_en`` tree through ``BUF`` and
       ``HB`` cells only, so another multiplexer, or an enable taken through
       any other cell, reads as a broken chain. No spare is in use in
       release 1.6.
   * - size
     - 45,720 standard cells besides taps and fill at 1.08 GHz, the 645
       spares among them, 47,789 at 1.20 GHz and 45,936 in the derivative
       (final stage logs), under
       the planned 50,000, at the largest legal ``N_ENGINES`` (6)
   * - eight-bank derivative
     - ``SIGNOFF PASS`` (30 passed) in release 1.6. Its pins keep those of
       its release 1.5 abstract, on the released edges and layers but not in
       the released order along the west, south and east edges. Its worst
       hold is at the input ``tower_last[1]``, +3.9 ps at sign-off and
       +3.65 ps in the hand-off check. Its deck ran on 36 of the die's 176
       windows. Its register files' paths and
       power rest on the typical-only models of both macros. Its overrun
       case stays out of reach as at sixteen banks: the model's worst-case
       search found 103 cycles, a heuristic and not a bound.
