Functional ECO of release 1.3
=============================

Release 1.3 adds bit 63 ``truncated`` to the candidate word and reads ``ID``
as 0x45470002 (``doc/interface.rst``). The base layers of release 1.2.1 are
fixed, so the change is made in metal on the spare cells that release 1.2
placed. ``make functional_eco`` runs ``flow/functional_eco.tcl`` on the
rebuilt base's final database, after ``make base-check`` has found its final
DEF equal to release 1.2.1's (SHA-256 3dc4e280...d90148). The patch itself is
data, in ``flow/settings/functional_eco.tcl``. The figures below are from
``make eco-record``, ``make eco-paths``, the floorplan check and the clock
report on the ECO's layout, and from the whole sign-off run of a fresh clone
of 0d85890 (``runs/signoff.rst``).

Deriving the patch
------------------

No tool computes a functional patch, so we took the terms of the RTL change
from the 1.2.1 netlist by tracing the cones of the registers that the change
touches.

* Sorter. ``fetch_valid`` and ``list_valid[15]`` are registers, available
  only as their ``QN`` (``_11406_``, ``_11320_``), so the 17th survivor is a
  NOR2 of the two. ``walk_start`` is the output of its register's inverter
  (``_14407_``). The sorter's ``rst`` is a branch of the core reset tree
  (``net1469``), which also feeds the output register's select. That select
  (``sending && list_valid[0] && !rst``) is ``_15322_``, the AND input of every
  ``data_q`` bit.
* Bit 63. Each of ``data_q[63:58]`` has its own scan flop with D on its own
  tie cell, an inverter and an output buffer. The ``same_signal`` of the
  Liberty views on ``cand_data[62:58]`` comes from their equal arcs, not from a
  shared driver (design review rows E1 and F1). So bit 63 keeps its register,
  ``u_cand_sorter.data_q[63]``, which is already scanned and is the port's
  register, and its D moves from the tie cell to the new logic. Bits 62:58 keep
  theirs.
* Flag. The new register is a spare ``DFFHQNx1``. It has no reset, so the
  synchronous reset and the walk start are folded into D, and D holds the
  complement of the next state, so that ``QN`` is the flag itself. Its ``CLK``
  joins ``clknet_leaf_229_clk``, the leaf that clocks ``data_q[63:58]``.
* Scan. The flag joins chain 6 between ``data_q[63]`` and ``data_q[60]``
  through a spare AO22 with an inverter on ``scan_enable_0_197``, a net of the
  ``scan_en`` buffer tree.
* APB. ``read_q`` is the registered read data. In the netlist the read of ID
  (``address == ID`` and a read in progress) is the D of ``read_q[30]``
  (``_14608_``), since only ID sets bit 30. The read of bit 0 is available
  inverted ahead of its output inverter (``_14543_``), and that of bit 1 as
  ``_14553_``. Bit 0 becomes ``NOR(_14543_, _14608_)`` and bit 1 the OR of
  ``_14553_`` and ``_14608_``.

A random simulation of the cones of ``_14543_``, ``_14608_`` and ``_14553_``
over their 40 inputs confirmed the APB terms before the layout was touched
(at the ID address bit 0 equals the ID read and bit 1 is 0; elsewhere the ID
read is 0). Both proofs of sign-off and the own equivalence check then proved
the ECO's netlist equal to the RTL.

Spares used
-----------

The nearest clusters are 20 (150.4, 29.0 um) for the sorter and 17 (128.2,
11.5 um) for the APB block. A first mapping took every gate there, with an
OA21 for bit 63's AND and an AO21 for the OR of bit 1, and left the free
spares' reach at 29.5 um for AO21 and 26.6 um for AO22 and OA21, over the
floorplan check's 25 um. The single-copy cells of clusters 17, 18 and 20
alone cover the south-east corner, so the scan mux with
its inverter and the OR of bit 1 (an AOI22 with an inverter) come from cluster
19 (130.7, 29.6 um), and bit 63's AND is a NAND2 with an inverter. Twelve
spares are used, all under their own names, each the same master in the same
place as in the base. The reach column is the distance from the spare to the
nearest other cell on each of its nets, the largest of those.

===================  =======  ====================  ====================  ====================  =====
Spare                Cluster  Master                Base                  ECO                   Check
===================  =======  ====================  ====================  ====================  =====
spare_20_NOR2x1_0    20       NOR2x1_ASAP7_75t_L    (152.820, 28.890) FS  (152.820, 28.890) FS  same
spare_20_AO21x1_0    20       AO21x1_ASAP7_75t_L    (152.280, 29.160) N   (152.280, 29.160) N   same
spare_20_NOR2x1_1    20       NOR2x1_ASAP7_75t_L    (152.118, 28.890) S   (152.118, 28.890) S   same
spare_20_NAND2x1_0   20       NAND2x1_ASAP7_75t_L   (150.984, 28.620) FN  (150.984, 28.620) FN  same
spare_19_INVx2_0     19       INVx2_ASAP7_75t_L     (130.410, 28.620) FN  (130.410, 28.620) FN  same
spare_19_AO22x1_0    19       AO22x1_ASAP7_75t_L    (130.032, 29.160) FN  (130.032, 29.160) FN  same
spare_20_DFFHQNx1_0  20       DFFHQNx1_ASAP7_75t_L  (149.526, 29.160) FN  (149.526, 29.160) FN  same
spare_20_NAND2x1_1   20       NAND2x1_ASAP7_75t_L   (151.848, 29.160) N   (151.848, 29.160) N   same
spare_20_INVx2_0     20       INVx2_ASAP7_75t_L     (150.498, 28.620) FN  (150.498, 28.620) FN  same
spare_17_NOR2x1_0    17       NOR2x1_ASAP7_75t_L    (132.786, 10.530) FS  (132.786, 10.530) FS  same
spare_19_AOI22x1_0   19       AOI22x1_ASAP7_75t_L   (130.788, 29.430) S   (130.788, 29.430) S   same
spare_19_INVx2_1     19       INVx2_ASAP7_75t_L     (130.626, 28.620) N   (130.626, 28.620) N   same
===================  =======  ====================  ====================  ====================  =====

===================  ======  ============================  ==========================================================================================  =====
Spare                Group   Function                      Nets                                                                                        Reach
===================  ======  ============================  ==========================================================================================  =====
spare_20_NOR2x1_0    sorter  Y = !(A | B)                  A=_11406_ B=_11320_ Y=eco_survivor_17                                                       23.7
spare_20_AO21x1_0    sorter  Y = (A1 & A2) | B             A1=eco_survivor_17 A2=eco_survivor_17 B=eco_truncated Y=eco_truncated_hold                  1.8
spare_20_NOR2x1_1    sorter  Y = !(A | B)                  A=net1469 B=_14407_ Y=eco_truncated_keep                                                    14.3
spare_20_NAND2x1_0   sorter  Y = !(A & B)                  A=eco_truncated_hold B=eco_truncated_keep Y=eco_truncated_next_n                            21.4
spare_19_INVx2_0     sorter  Y = !A                        A=scan_enable_0_197 Y=eco_scan_en_n                                                         0.8
spare_19_AO22x1_0    sorter  Y = (A1 & A2) | (B1 & B2)     A1=scan_enable_0_197 A2=_00348_ B1=eco_scan_en_n B2=eco_truncated_next_n Y=eco_truncated_d  31.4
spare_20_DFFHQNx1_0  sorter  QN = !D at the rising CLK     CLK=clknet_leaf_229_clk D=eco_truncated_d QN=eco_truncated                                  19.8
spare_20_NAND2x1_1   sorter  Y = !(A & B)                  A=eco_truncated B=_15322_ Y=eco_data_63_n                                                   4.4
spare_20_INVx2_0     sorter  Y = !A                        A=eco_data_63_n Y=eco_data_63                                                               10.6
spare_17_NOR2x1_0    apb     Y = !(A | B)                  A=_14543_ B=_14608_ Y=eco_read_0                                                            8.8
spare_19_AOI22x1_0   apb     Y = !((A1 & A2) | (B1 & B2))  A1=_14608_ A2=_14608_ B1=_14553_ B2=_14553_ Y=eco_read_1_n                                  20.8
spare_19_INVx2_1     apb     Y = !A                        A=eco_read_1_n Y=eco_read_1                                                                 24.2
===================  ======  ============================  ==========================================================================================  =====

Wires
-----

Every net whose pins changed was unrouted and routed again, 28 in all: the
12 new nets, the 13 base nets that gained or lost a pin, and the three tie
nets. Two old D nets keep only their driver and no wire (``_14544_``, the
inverter that fed ``read_q[0]``, and ``net3026``, bit 63's tie cell). The
detailed router left no violation. The added wire is 244 um, most of it the
20 um runs between clusters 19 and 20.

====================  ====  ======  =======================================  ====  =====  ===============================================  ====
Net                   Pins  Before  Layers before                            Vias  After  Layers after                                     Vias
====================  ====  ======  =======================================  ====  =====  ===============================================  ====
_00348_               3     0.4     M2 0.1, M3 0.2, M4 0.2                   6     32.1   M2 0.1, M3 0.3, M4 3.0, M5 1.3, M6 27.3          11
_11320_               7     3.7     M2 1.4, M3 2.3                           10    27.5   M2 1.4, M3 2.7, M4 1.4, M5 14.0, M6 8.1          20
_11406_               4     26.1    M2 0.2, M3 0.7, M4 3.4, M5 21.3, M6 0.4  16    34.9   M2 3.4, M3 3.2, M4 7.9, M5 18.6, M6 1.8          21
_14407_               15    35.6    M2 7.5, M3 14.7, M4 8.6, M5 4.8          51    47.1   M2 9.2, M3 12.9, M4 4.9, M5 17.3, M6 2.9         55
_14543_               3     6.4     M2 0.1, M3 5.8, M4 0.6                   8     10.0   M2 0.5, M3 5.8, M4 3.6                           12
_14544_               1     3.2     M2 <0.1, M3 3.2                          3     0.0    none                                             0
_14553_               3     6.9     M2 0.1, M3 5.3, M4 1.5                   5     18.7   M2 1.0, M3 1.6, M4 0.5, M5 2.0, M6 0.1, M7 13.6  13
_14608_               12    4.9     M2 0.2, M3 2.5, M4 2.1                   16    32.1   M2 1.2, M3 4.0, M4 4.6, M5 22.0, M6 0.3          31
_15322_               18    18.9    M2 7.5, M3 5.0, M4 6.4                   41    22.6   M2 8.5, M3 8.4, M4 5.8                           43
clknet_leaf_229_clk   22    16.8    M2 7.7, M3 7.3, M4 1.8                   47    26.3   M2 1.4, M3 10.2, M4 11.4, M5 3.3                 62
eco_data_63           2     new                                                    10.2   M2 <0.1, M3 1.0, M4 2.1, M5 <0.1, M6 7.0         9
eco_data_63_n         2     new                                                    2.1    M2 1.5, M3 0.6                                   4
eco_read_0            2     new                                                    8.6    M2 2.8, M3 4.6, M4 1.1                           9
eco_read_1            2     new                                                    25.6   M2 0.4, M3 7.5, M4 3.5, M5 14.3                  11
eco_read_1_n          2     new                                                    0.8    M2 0.2, M3 0.7                                   4
eco_scan_en_n         2     new                                                    0.7    M2 0.2, M3 0.5                                   4
eco_survivor_17       3     new                                                    1.0    M2 0.8, M3 0.2                                   5
eco_truncated         4     new                                                    12.9   M2 2.3, M3 0.7, M4 5.8, M5 1.2, M6 2.9           16
eco_truncated_d       2     new                                                    20.4   M2 0.3, M3 <0.1, M4 7.3, M5 0.1, M6 12.7         14
eco_truncated_hold    2     new                                                    1.7    M2 1.3, M3 0.4                                   4
eco_truncated_keep    2     new                                                    1.2    M2 <0.1, M3 0.2, M4 1.0                          6
eco_truncated_next_n  2     new                                                    21.4   M2 0.4, M3 0.2, M4 1.6, M5 0.5, M6 18.7          12
net1469               3     1.7     M2 0.8, M3 0.9                           4     16.2   M2 0.8, M3 1.0, M4 0.2, M5 4.6, M6 9.7           12
net3026               1     0.4     M2 0.3, M3 <0.1                          3     0.0    none                                             0
scan_enable_0_197     35    20.4    M2 8.8, M3 9.8, M4 1.7                   69    20.5   M2 9.8, M3 10.3, M4 0.4                          76
spare_17_low          29    10.5    M2 7.0, M3 2.6, M4 0.9                   50    9.4    M2 6.2, M3 2.3, M4 0.9                           48
spare_19_low          21    5.4     M2 4.6, M3 0.8                           39    4.5    M2 3.7, M3 0.8                                   27
spare_20_low          17    6.5     M2 5.0, M3 1.4                           46    3.2    M2 2.4, M3 0.8                                   28
total                       167.5                                                  411.8
====================  ====  ======  =======================================  ====  =====  ===============================================  ====

``frozen`` of the whole sign-off run counts 29 nets rerouted: these 28 and
one neighbour, ``net1140``, whose vias the router moved by less than 0.1 um.
It finds 0 cells added, removed, resized or moved, and every base layer,
port, pin, pin order, outline and the M8, M9, V7 and V8 layers unchanged.

Masks
-----

``make compare-masks`` flattens the GDS of 1.2.1 and of 1.3 and compares them
layer by layer. Twelve layers differ, all signal metal and vias.

=======  =====  ======================
Layer    GDS    Shapes that differ
=======  =====  ======================
M2       20/0   162
V1       21/0   121
V2       25/0   241
M3       30/0   135
V3       35/0   105
M4       40/0   69
V4       45/0   46
M5       50/0   39
V5       55/0   35
M6       60/0   18
V6       65/0   2
M7       70/0   1
=======  =====  ======================

Every layer below M1 (well, fin, gate, gate cut, active, implants, LIG, LISD,
V0), M1, V7, M8, V8, M9 and every pin and label layer are equal. The check
fails on a copy of the GDS with one cell moved by a site
(``make compare-masks-test``, 16 layers differ).

Timing of the new paths
-----------------------

Worst path through each pin of the patch, setup at the slow corner and hold at
the fast corner, in ps, from ``make eco-paths`` (one session a corner and a
mode).

========================================  =============  ============  ==============  =============
End of the path                           Setup func SS  Hold func FF  Setup shift SS  Hold shift FF
========================================  =============  ============  ==============  =============
flag ``spare_20_DFFHQNx1_0/D``            +562.5         +62.2         +9,806.2        +44.2
bit 63 ``u_cand_sorter.data_q[63]/D``     +473.6         +42.0         not timed       not timed
``u_apb_regs.read_q[0]/D``                +5,430.1       +51.3         not timed       not timed
``u_apb_regs.read_q[1]/D``                +5,387.1       +53.5         not timed       not timed
chain ``u_cand_sorter.data_q[60]/SI``     not timed      not timed     +9,861.2        +23.3
output ``cand_data[63]`` (465 ps budget)  +284.1         +56.7         +5,824.7        +54.6
========================================  =============  ============  ==============  =============

In function mode the chain input and, in shift mode, the functional D pins are
held by the modes' constants, so they are not timed there. The flag's worst
setup path starts at the reset synchronizer and runs through the reset term,
the NAND2 and 20 um of wire to the multiplexer in cluster 19 and back. The
tightest hold is the flag's ``QN`` into the next scan flop, +23.3 ps, above the
block's worst hold of +9.6 ps. The output's +284.1 ps is this script's reading
with its own clock mean, where sign-off reads the candidate outputs against
its port reference and gives +281.0 ps at the slow corner, the block's worst
output now.

The new clock sink ``spare_20_DFFHQNx1_0/CLK`` and bit 63's register sit on the
same leaf (clock report of the whole sign-off run):

=================================  =================  =================
Clock pin                          Slow (ps, offset)  Fast (ps, offset)
=================================  =================  =================
``spare_20_DFFHQNx1_0/CLK`` (new)  225.2, -9.3        132.5, -4.8
``u_cand_sorter.data_q[63]/CLK``   225.0, -9.5        132.3, -5.0
=================================  =================  =================

The offsets are from the mean late arrival of the 11,343 ``clk`` flops (234.5
and 137.3 ps). The new sink adds one pin to ``clknet_leaf_229_clk``, whose
wire was routed again, and the tree's insertion (250.9 and 153.4 ps), skew
(30.4 and 29.1 ps) and macro balance came out as in release 1.2.1.

Reach left and the next ECO
---------------------------

The floorplan check on the ECO's layout gives, for each type, the spares left
free and the farthest core point from the nearest free one.

========================  ====  ====  ==============  ================
Type                      Free  Used  Reach 1.3 (um)  Reach 1.2.1 (um)
========================  ====  ====  ==============  ================
``INVx2_ASAP7_75t_L``     83    3     22.6            21.9
``BUFx2_ASAP7_75t_L``     86    0     22.3            22.3
``NAND2x1_ASAP7_75t_L``   84    2     24.4            22.5
``NOR2x1_ASAP7_75t_L``    83    3     24.1            22.8
``AO21x1_ASAP7_75t_L``    42    1     24.1            22.9
``OA21x2_ASAP7_75t_L``    43    0     23.4            23.4
``AO22x1_ASAP7_75t_L``    42    1     23.2            23.2
``AOI22x1_ASAP7_75t_L``   42    1     23.2            22.0
``DFFHQNx1_ASAP7_75t_L``  85    1     21.7            21.7
========================  ====  ====  ==============  ================

Cluster 20 has no NOR2 or NAND2 left, nor its AO21, and cluster 19 no AO22,
AOI22 or inverter, so a next change at the east end of the sorter starts
from clusters 18 (150.5, 10.9 um), 28 (152.0, 44.7 um) and 17, whose single
cells other than the NOR2 used here are free. Taking a single-copy cell from
clusters 17, 18 or 20 puts that type's reach over 25 um, because they alone
cover the south-east corner; cluster 28's and 16's can be taken one at a time.
The reach is checked again by the floorplan check of any later layout. Each
cluster still has its second flop, and 85 flops are free.

What was not done
-----------------

* No port stimulus can make a slot overrun at six engines, so the overrun case
  of the bench fails on its intent and the overrun rule is checked in the
  model only (design review row F5).
* A missing reset clear of the flag cannot be seen at the ports, since every
  packet follows a walk start, which clears the flag. The four-state reset
  check of the layout's netlist does see it (``make reset-check-layout-test``).
* Both chain tracers accept only the plain mux form, with the enable reaching
  A1 through buffers. ``scan_enable_0_199``, nearer cluster 19, comes through
  an inverter pair and was read as no enable, so the mux takes
  ``scan_enable_0_197``.
