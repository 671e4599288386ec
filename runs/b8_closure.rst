Closure of the eight-bank derivative
====================================

The derivative (level ``eg_finder_b8``) is laid out from the frozen RTL at
eight banks (``design_b8.json``) on the outline of its trial: die 154.980 x
104.760 um, banks 0 to 7 in one row on the north edge, the track store on the
south edge beside the track pins, the released pin sides, a third of the M7
tracks reserved, M8 and M9 for power. Timing is at SS 0.63 V 100 C with 5%
OCV and 28 ps setup uncertainty against 925.9 ps, and hold at FF with 8 ps.
Every run is ``make GRADE=b8`` on eight threads in ``build/eg_finder_b8``.
The stage figures are the flow's own (``logs/*.log``); cells are standard
cells without taps, fill and decap.

Run 0: the trial layout to detailed route
-----------------------------------------

The trial's global route (``runs/b8_trial.rst``, +12.8 ps, no overflow) was
routed once to see where detailed routing struggles. Before that route the
congestion map (``scripts/congestion_map.py`` on the guides) showed the
fullest gcells in a strip just under banks 1 to 3, where the crossbar's
select gates gather the read data of all eight banks, at 109% of what
detailed routing can fill in one gcell and 0.4% of the die above 100%.

The detailed route stopped after five rounds with 710 violations, because the
count no longer fell. Almost all stood on the pins of banks 4, 5 and 7,
along their whole west edge::

   Violations left: 311 Metal Spacing on M4, 131 Short on M4, 109 Lef58EolKeepOut on M4, ...
     34 at ( 76.41 82.13 ) - ( 76.56 83.65 ): an obstruction takes the tracks
     32 at ( 62.68 82.13 ) - ( 62.79 83.65 ): an obstruction takes the tracks

========  =======  ===================================
bank      markers  first M5 track from the pin's west
                   end (the pin is 24 nm wide)
========  =======  ===================================
0, 1      0        +30, +36 nm (beyond the pin)
2         6        +42 nm (beyond the pin)
3         0        0 (on the pin's west end)
4         348      +6 nm (inside)
5         298      +12 nm (inside)
6         7        +18 nm (inside)
7         45       +24 nm (on the pin's east end)
========  =======  ===================================

Six more markers lay away from the banks, three of them M2 in the strip under
banks 1 to 3.

Cause. Each bank pin is a 24 nm square on the macro's west edge, and the
macro's M4 obstruction starts 100 nm inside the edge. The columns stood at
the shared pitch of 13.77 um, which is 286.875 M5 pitches, so each bank sits
42 nm further along the M5 grid than the one before. Where an M5 track
crosses the pin, the router takes that track for its access point and puts
the M4-M5 via inside the pin, and the via's M4 enclosure then breaks the
spacing to the obstruction (``_11767_``, bank 4's ``rdata_out[6]``, has its
VIA45 at x = 62.700 um, 6 nm into the pin). On banks 0 to 3 the router
reaches the pin along M4 from the channel and places the via there.

Fix. ``flow/settings/floorplan_b8.tcl`` steps the columns by 0.432 um
(nine M5 pitches and eight sites), so every bank's pins stand where bank 0's
do against the M5 tracks. The pitch becomes 13.824 um and the pin channels
5.464 um; the track store moves 0.43 um east. ``scripts/check_floorplan.tcl``
now checks that every bank's offset from bank 0 is a multiple of the step.
The released levels keep their floorplans, since the step is set only by the
derivative's settings.

Run 1: the stepped columns, floorplan to final
----------------------------------------------

========================  ===========  ===========
Item                      Trial        Run 1
========================  ===========  ===========
column pitch              13.770 um    13.824 um
cells placed              43,158       43,154
placed worst slack        +30.9 ps     +35.8 ps
after the tree            +19.4 ps     +20.6 ps
at global route           +12.8 ps     +9.9 ps
overflow                  none         none
tightest gcell            109%         102%
detailed route markers    710          0
after the ECO stage       ..           +20.7 ps, hold +5.1 ps
cells, final              ..           45,552
SLVT, final               ..           8.10%
hold cells, final         ..           2,007, 140.3 um2, 1.77%
insertion, final          ..           225.2 ps slow, 135.5 ps fast
========================  ===========  ===========

The detailed route took 6 s and left no violation, and the ECO stage's two
rounds of macro clock sizing and its repair routed clean too. Setup gained
11 ps from global route to the extracted layout, as on the released levels.
The worst path of each group on the final layout (``make GRADE=b8
final-paths``)::

   read: grant and address               88.7  u_slot_control.req_en -> u_bank_1.u_sram.u_macro/raddr_in[0]
   read: macro read                     607.7  u_bank_6.u_sram.u_macro/rdata_out[11] -> u_bank_6.rdata_q[11]
   read: crossbar                       452.4  u_bank_7.rdata_q[42] -> u_read_crossbar.port_data[746]
   gather: tower sums                    26.3  g_engine[1].u_gather.tag_core[4] -> g_engine[1].u_gather.sum_core[14]
   test: E/p and shape products          20.7  u_slot_control.cfg[21] -> g_engine[1].u_test.s1_ep_low[21]
   test: divider stage 3                 20.8  g_engine[4].u_test.stage_dividend[3][2] -> g_engine[4].u_test.stage_remainder[4][13]
   clock gate enables                   129.7  tower_valid[1] -> u_tower_loader.g_stream[1].u_input_gate.u_icg/ENA
   ports: tower inputs                  121.8  tower_valid[2] -> u_tower_loader.word_data[153]
   ports: candidate outputs             234.8  u_cand_sorter.data_q[24] -> cand_data[24]

The binding paths are release 1.3's cluster-test and tower-sum cones, which
the derivative does not change. The twelve-way grant cycle keeps +88.7 ps.

The whole sign-off run of this layout (``signoff run
signoff/eg_finder_b8.toml``, bench faults only) passed every check: setup
+24.9 ps at SS, no router or deck violation, 41.2 mW, static drop 1.10%.
Its hold at FF, though, was only +2.2 ps, from a loader write register into
a bank's write data::

   hold/func/FF 0.002187 ns (at least 0), u_tower_loader.write_data[168]$_DFFE_PP_/QN to u_bank_4.u_sram.u_macro/wdata_in[40]

Run 2: hold at the fast corner
------------------------------

Cause. The ECO stage read +5.1 ps on the same layout and so repaired no hold,
since its margin is 5 ps. It reads the extracted SPEF once for both corners,
which leaves the fast corner's wires some 3 ps better for hold than
sign-off's reading of the file for each corner. The released levels have the
same reading but more hold at sign-off (+9.6 and +9.8 ps). Flat timing at the
top reads hold inside a block a few ps worse than the block alone, so +2.2
ps leaves the top no room.

Fix. ``flow/settings/eco_b8.tcl`` has the derivative's ECO read the SPEF for
each corner and repair hold to a 7 ps margin. The released levels keep the
single read and their 5 ps, and their ECO stages ran again to the same DEFs.
The margin was chosen at the ECO stage on a copy of the routed database:

===========  ============  ===========  ==========
hold margin  cells added   hold cells   share
===========  ============  ===========  ==========
5 ps shared  5             2,007        1.77%
7 ps         218           2,214        1.92%
8 ps         326           2,321        2.00%
10 ps        568           2,566        2.18%
===========  ============  ===========  ==========

Seven ps is the largest margin that keeps the hold cells under the plan's 2%.
The repair's 218 cells routed with no violation and left setup at +20.7 ps.
The own checks of that layout pass: the clock report (insertion 243.6 ps at
slow, skew 22.9 ps, the nine register files between -3.6 and +4.9 ps of the
flop mean, hold cells 1.92%, ``runs/clock_report_b8.txt``), SLVT 7.94% of
46,480 cells, the scan flush of all eight chains, the floorplan check, the
four-state reset check on the RTL and the layout's netlist, the pin sides
against the released abstract, and equivalence of the routed netlist with
the RTL at eight banks. Each own check's test failed on its planted input
on the layout of run 1 (``make GRADE=b8 own-checks-test handoff-check-test``),
and the planted faults of ``signoff/eg_finder_b8.toml`` were caught there too
(22 of 22 outside the release-only one).

Sign-off
--------

The layout of run 2, rebuilt from commit edf5b16 in a fresh clone, signed
off with ``make signoff`` and then with ``signoff run --release`` beside the
locked limits and bench (``runs/signoff.rst``)::

   setup/func/SS 0.024864 ns (at least 0), g_engine[4].u_test.stage_dividend[3][2]$_DFF_P_/QN to g_engine[4].u_test.stage_remainder[4][13]$_DFF_P_/D
   hold/func/FF 0.00986 ns (at least 0), g_engine[3].u_gather.tag_mask[9]$_DFF_P_/QN to u_read_crossbar.port_data[576]$_DFF_P_/SI
   SIGNOFF PASS eg_finder_b8: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS eg_finder_b8: 31 passed; not applicable: frozen, antenna, levels

Its final DEF equals the one built in the project's checkout. The hold at the
bank's write data, +2.2 ps in run 1, no longer binds: the worst hold is now a
scan input at +9.9 ps, as in the released levels. Workload power is 41.24 mW
at TT with 24.41 mW in the register files, and the static drop 0.81% on VDD
and 1.10% on VSS, both estimates on the register files' typical-only models.
The deck ran on 36 of the die's 176 windows.
