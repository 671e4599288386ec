eg_finder integration
=====================

``eg_finder`` is placed in the correlator top level as a hard block, one for
each detector region. The block is 189.216 x 127.710 um and holds 17
``fakeregfile_64x64`` register files and about 45,000 standard cells. It has
two asynchronous clocks, four tower streams on the west edge, tracks and APB3
on the south edge, candidates on the east edge and eight scan chains on the
north edge. What is seen at the ports and registers is specified in
``doc/interface.rst``, and ``doc/plan.rst`` explains the design.

Every figure here comes from the route-10 layout (commit c6cbd9f) and names
the run that made it. "Final DEF" is the routed layout of route-10, "sign-off"
is the whole sign-off run of route-10 (``runs/signoff.rst``), and the clock
report, floorplan check and scan flush are the project's own checks in that
run. Figures that rest on the register file's abstract, typical-only model are
marked as estimates.

Abstract
--------

The die is 189.216 x 127.710 um (24,165 um2), with a core of 184.896 x
123.390 um inset by 2.16 um on every side. Every signal pin lies on the die
edge. A pin on M4 is 0.084 x 0.024 um and a pin on M5 0.024 x 0.084 um, each
reaching 84 nm into the die. The pin placer orders the bits of a bus by their
registers rather than by index (``tower_data[0]`` stands at y = 42.348 um and
``tower_data[255]`` at y = 32.172 um), so the top takes every position from
the LEF.

.. list-table:: Pins by edge (final DEF)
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
     - 85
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

.. list-table:: M7 reservation (final DEF, floorplan check)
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
       layer's 0.032 um spacing on either side), all other M7 obstructed
   * - the block's own M7
     - signals and the M7 power straps, only on the two free tracks between
       reserved ones

The top routes its links at the M7 minimum width of 0.032 um on exactly these
tracks. Note that the block's M7 power straps run to the north and south die
edges, so their ends are part of the ``VDD`` and ``VSS`` pins (70 small M7
shapes for each net in the final DEF). A top wire that meets the block's north
or south edge on M7 must keep to the reserved tracks there as well.

Power straps
~~~~~~~~~~~~

M1 and M2 carry the cell rails, M5 straps run at 5.4 um over the core and at
1.08 um over each register file, and M6 straps run at 5.4 um. The top level
needs only the straps below. Positions are strap centres in block
coordinates.

.. list-table:: Upper power straps (final DEF)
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
line with them over the block. M8 inside the block carries the block's mesh,
so the top's M8 must not cross the block. The block's drop analysis takes every
M9 strap as an ideal supply over its whole length, so the top should feed each
strap at several points along it, not at one end (see Power).

Register files and the GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's ``fakeregfile_64x64`` has a LEF, a typical-only Liberty and a
Verilog model, but no layout. In ``final.gds`` it is an empty cell, and its 17
instances are black boxes. DRC and the metal trace at the top see them as their
LEF pins only, as the block's sign-off did.

.. list-table:: Register files, 8.36 x 28 um each (final DEF)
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

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Layers
     - Obstruction
   * - M1 to M6
     - the block's own shapes, merged by the abstract writer. Gaps between
       them look free to a router, so the top must place a routing blockage on
       M1 to M6 over the whole outline.
   * - M7
     - everything but the 986 reserved slots
   * - M8
     - a band 4.8 um tall over each pair of straps (VSS, the space between and
       VDD), with 6.0 um open between bands
   * - M9
     - a band 4.8 um wide over each pair of straps, which holds the pins, with
       6.0 um open between bands

The abstract is written by ``flow/views.tcl``. It replaces the writer's single
M7 obstruction with the obstructions between the reserved tracks. The hand-off
views of route-10 were not in the build folder when these figures were taken,
so this table follows the view script and the final DEF of route-10, and will
be checked against the route-10 LEF once it is built.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into
``build/eg_finder/handoff``. The small views (the LEF, the Liberty models and
the SDC files) are also committed under ``views/``.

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
       final layout, with the port budgets tied to a reference register
   * - ``eg_finder.v``
     - routed netlist, without taps and fill
   * - ``eg_finder_slow.spef``, ``eg_finder_fast.spef``
     - parasitics for flat timing. The platform has one set of RC rules, so
       both files are extracted with the same rules.
   * - ``final.gds``
     - layout, with the register files as empty cells
   * - the database, the clock report and a manifest
     - the final layout, ``runs/clock_report.txt`` of the same build, and the
       list of files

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
     - their hold, which the block cuts
   * - paths through the register files, on their typical-only view with the
       10% derate (estimates)
     - a slow or fast view of the register file, which the kit does not have
   * - input slew and output load taken from the top
     - the ``BUFx4_ASAP7_75t_L`` driver of the budgets. The SDC copy that the
       models were timed with has no ``set_driving_cell``, because a driving
       cell on the clock ports would add its delay to every arc.
   * - the block's own derates, kept in that SDC copy
     - the crossings between ``clk`` and ``pclk``, which lie inside

Clock insertion
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers.
The top therefore balances its tree so that its own interface registers see the
edge when the block's registers do, which is the arrival at the block's clock
pin plus the mean insertion below. A top branch built from the same kit's
buffers scales between the corners much as the block's tree does.

.. list-table:: Insertion from the clock pin, in ps
   :header-rows: 1
   :widths: 9 10 23 30 10 18

   * - Clock
     - Corner
     - Mean arrival (sign-off)
     - Flops min, mean, max (clock report)
     - Skew
     - Macros from the flop mean
   * - ``clk``
     - slow
     - 230.8
     - 239.8, 252.6, 267.5
     - 27.7
     - -9.8 to -0.2 (estimate)
   * - ``clk``
     - typical
     - 170.6
     -
     -
     -
   * - ``clk``
     - fast
     - 137.0
     - 131.4, 141.7, 151.9
     - 20.5
     - -3.3 to +4.4 (estimate)
   * - ``pclk``
     - slow
     - 69.7
     - 76.1, 77.5, 78.2
     - 2.2
     -
   * - ``pclk``
     - typical
     - 52.0
     -
     -
     -
   * - ``pclk``
     - fast
     - 41.7
     - 41.3, 43.1, 44.1
     - 2.8
     -

Sign-off's mean is taken over the register clock pins, midway between the
early and late arrival, and is what the budgets are measured from. The clock
report gives the late arrival with the 5% derate. The macro columns count the
register file's internal clock arrival as 0 ps, because its Liberty states
none. Sign-off also finds every one of the 375 ``clk`` port registers within
10.8 ps of the mean at the slow corner (limit 46.3 ps), and the 82 ``pclk``
port registers within 0.9 ps.

Port budgets
~~~~~~~~~~~~

An input budget is the time from the edge at the block's mean register clock
arrival until the signal reaches the pin. An output budget is the time that the
receiver needs before the next edge. The least delay is 0 at every port, so
hold assumes that no input changes before the block's registers see the
edge. In shift every port has 40% of the 10 ns period (4.0 ns). The slack
columns are the worst over the interface's ports in ``func`` (sign-off).

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 18 16 16

   * - Interface
     - Ports
     - Clock
     - Budget in ``func``
     - Setup slack, slow
     - Hold slack, fast
   * - towers
     - ``tower_valid``, ``tower_last``, ``tower_data``
     - ``clk``
     - input 420 ps
     - +131.9 ps (``tower_valid[3]``)
     - +8.9 ps (``tower_data[105]``)
   * - tracks
     - ``track_valid``, ``track_last``, ``track_data``
     - ``clk``
     - input 500 ps
     - +66.2 ps (``track_valid``)
     - +13.3 ps (``track_data[7]``)
   * - candidates
     - ``cand_valid``, ``cand_last``, ``cand_data``
     - ``clk``
     - output 465 ps
     - +249.6 ps
     - +42.6 ps
   * - APB3 inputs
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - input 4.0 ns
     - +5.38 ns
     - +14.9 ps (``pwdata[0]``)
   * - APB3 outputs
     - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - output 4.0 ns
     - +5.64 ns
     - +45.6 ps
   * - test, chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 40% of the period (370.4 ps)
     - inputs +339.2 ps, outputs +237.7 ps
     - +6.4 ps (``scan_in[1]``)
   * - test, chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 4.0 ns
     - inputs +5.78 ns, outputs +5.73 ns
     - +41.7 ps (``scan_in[7]``)
   * - resets
     - ``rst_n``, ``presetn``
     - none
     - ``set_max_delay`` 925.9 ps, no hold check
     - +718 ps (``rst_n``), +848 ps (``presetn``)
     -

.. list-table:: Driver and load behind the budgets
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - driver of every input
     - ``BUFx4_ASAP7_75t_L``, output ``Y``
   * - load of every output
     - 10 fF
   * - reference
     - the register whose clock arrival is nearest the mean (sign-off of
       route-10: ``g_engine[2].u_test.stage_seed[5][2]`` for ``clk`` at
       230.8 ps, ``u_cfg_sync.held[6]`` for ``pclk`` at 69.7 ps, slow corner)

Every port meets a buffer before any logic. A top whose driver is weaker than
``BUFx4`` or whose output wire carries more than 10 fF spends its own budget on
the difference.

For example, a link receiver clocked together with the block's registers may
take up to 420 ps to bring ``tower_data`` to the west pins, and the block then
meets setup at the slow corner with 131.9 ps to spare.

Thin margins
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 18 30 32

   * - Margin
     - Figure
     - Path or place
     - At the top
   * - hold at ``scan_in``
     - +6.4 ps, fast corner, both modes (sign-off)
     - ``scan_in[1]`` to ``u_bank_1.rdata_q[39]/SI``
     - time the scan inputs flat with the top's real source, and add delay at
       the top if its scan source is clocked early
   * - setup at ``track_valid``
     - +66.2 ps over the 500 ps budget, slow corner (sign-off)
     - ``track_valid`` to the enable of the track input's clock gate, which
       sees the clock earlier than the registers
     - keep the extrapolator's path within its 500 ps
   * - macro clock balance
     - bank 8 at -9.8 ps against 10 ps, slow corner (clock report, estimate)
     - ``u_bank_8`` clock pins against the flop mean
     - nothing to do. The flow's timer and OpenROAD read the macro branches
       about 5 ps apart, so a flat run at the top may show the bank past
       10 ps.
   * - internal setup
     - +22.9 ps, slow corner (sign-off)
     - ``u_slot_control.cfg[14]`` to ``g_engine[2].u_test.s1_ep_high[20]``
     - none, the path lies inside

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 925.9 ps (1.08 GHz)
     - 10 ns
     - everything but the APB side
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB registers and their side of both crossings

The two clocks are asynchronous, and the top needs no phase or ratio between
them. Configuration and status cross inside the block by four-phase
handshakes.

Both resets are active low, asserted asynchronously and released through
``reset_sync`` in every domain that they clear. Each must last at least 4
``pclk`` and 8 ``clk`` cycles with both clocks running, alone or together. In
function the 4 ``pclk`` cycles (40 ns) set it. The release order is free. A
core that leaves reset before the APB side processes no frame until a
configuration sent after both resets has arrived, because a frame is
processed only when the core holds one (``doc/interface.rst``, Events and
frames).

.. list-table:: Ports during and after each reset (``doc/interface.rst``, Resets)
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``cand_valid``, ``cand_last`` and ``cand_data`` low from the first
       ``clk`` edge after ``rst_n`` falls. A packet being sent stops.
       Inputs are not taken.
     - Words in the first three ``clk`` cycles are ignored. Each input then
       discards words up to and including its next ``*_last``, and the first
       slot waits for a whole framed event on all five inputs.
   * - ``presetn``
     - ``prdata``, ``pready`` and ``pslverr`` low at once. No APB transfer
       completes.
     - ``pready`` stays low for at most 4 ``pclk`` cycles. The APB side sends
       its reset values, which the core applies at its next slot start.

In timing, ``rst_n`` and ``presetn`` need only reach their synchronizers within
one core period, without clock latency, and have no hold check. The top times
its reset wires with the same bound.

Power
-----

Sign-off computes the static drop at the typical corner (0.7 V) with the
activity of the workload run (``test=workload``), ideal supplies on the 17 M9
straps of each net, and each register file at its Liberty clock-pin power
(1.345 pJ a transition on ``rclk`` and ``wclk``, about 5.9 mW at 1.08 GHz)
plus the specification's 1.0 mW. Every figure in the table below rests on that
model and is an estimate.

.. list-table:: Power and static drop (sign-off)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - workload power, ``func``, typical corner
     - 136.0 mW over 6,099 ns (829.8 nJ)
   * - of which the 17 register files
     - 118.1 mW, 6.9 mW each
   * - of which standard cells
     - 18.0 mW: clock 5.3, registers 10.3, logic 2.4
   * - leakage, in the total
     - 2.3 mW
   * - static drop, VDD
     - 1.95% (13.6 mV) at ``u_bank_4``, north row
   * - static drop, VSS
     - 2.25% (15.8 mV) at ``u_bank_3``, north row

The specification's limit of 3% a rail covers the drop from the top's supply to
every cell, and the drops of the two levels add. The block uses 1.95% of VDD
and 2.25% of VSS, so the top must keep its own drop, up to and along the block's
M9 straps, within 1.05% (7.4 mV) on VDD and 0.75% (5.2 mV) on VSS. The block
draws about 194 mA at 0.7 V through the 17 straps of each net, most of it at
the two bank rows.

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

.. list-table:: Chains (floorplan check and scan flush, final DEF)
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

.. list-table:: Control states
   :header-rows: 1
   :widths: 12 12 12 24 40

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

To shift, the tester holds both resets at 1, sets ``test_mode`` and
``scan_en`` to 1 and runs both clocks at 10 ns. ``test_mode`` takes the reset
synchronizers out of the path, so a reset port then acts directly on its
domain. Every clock gate is open while ``scan_en`` is 1. After L rising edges
of its clock, ``scan_out[c]`` shows the bit that stood on ``scan_in[c]`` L
edges earlier, complemented on an inverting chain. A full load therefore takes
1,618 ``clk`` edges and 201 ``pclk`` edges.

The scan flush of route-10 shifted 96 bits through every chain of the routed
netlist and found none wrong. Capture was not timed or simulated, and no test
patterns were generated.

Known limitations
-----------------

These are the open items of the README. The block is signed off (sign-off of
route-10 gave ``SIGNOFF PASS``), and none of them misses a target.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - mutants, draw of seed 2
     - 25 of 30 caught, under the 85% bar. Sign-off uses the default draw,
       which catches 28 of 30 (``runs/mutants.rst``, ``signoff/pending``).
   * - proof of the routed netlist
     - 593 of 36,775 compare points left to random simulation, which found no
       difference
   * - hold at ``scan_in``
     - +6.4 ps at the fast corner (see Thin margins)
   * - macro clock balance
     - passes with little room, bank 8 at -9.8 ps against 10 ps
   * - DRC
     - the deck runs on sampled windows. The default draw and the draws of
       seeds 2 to 5 passed, and together they leave part of the die unchecked.
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traces the GDS's metal to the cells'
       pins without extracting devices, and the register files are black
       boxes.
   * - register file model
     - paths through the register files, their clock arrival and their power
       rest on the typical-only model and are estimates
   * - size
     - about 45,000 standard cells, under the planned 50,000, at the largest
       legal ``N_ENGINES`` (6)
