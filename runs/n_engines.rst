Choice of N_ENGINES
===================

The plan sets ``N_ENGINES`` to the legal value (3 to 6) whose trial placement
comes nearest 50,000 standard cells, counted without taps, fill and decap. We
synthesized the RTL as it stood just before commit 64fc2d5, which changed only
the output registers and the default of ``N_ENGINES``, once for each value with
a parameter override, and placed each netlist on its own floorplan at 46% utilization and 3:2. Each
run went through scan swap, stitching, placement and repair at the slow corner.

===  ==================  =============  ===============  =========================
N    Synthesized cells   Placed cells   Die (um)         clk WNS after placement
===  ==================  =============  ===============  =========================
3    28,002              29,999         172.4 x 116.4    +85 ps
4    32,316              34,451         178.6 x 120.7    +50 ps
5    36,630              39,094         184.6 x 124.5    +32 ps
6    40,738              43,319         190.2 x 128.5    +79 ps
===  ==================  =============  ===============  =========================

Each engine with its cluster test, two crossbar ports and arbiter inputs adds
about 4,300 synthesized cells, close to the plan's 4,600. The other units came
out larger than planned, most of all the duplicate table (about 10,000 cells in
a trial synthesis of the unit alone with Yosys, against 3,200), whose 32 entries each compare a
new result in one cycle. At six engines the design is still 13% under 50,000
placed cells, and six is the largest legal value, so ``N_ENGINES`` is 6.

Only the ``ecal_et`` fields of a tower word are read by the engines, so
synthesis removes the bank-register bits of the other fields. The crossbar
therefore carries 384 bits through the middle band rather than the plan's
1,024.

The committed default of ``N_ENGINES`` in ``rtl/eg_finder.sv`` is 6 from commit
64fc2d5 on. With the later RTL of cd91735, synthesis gives 41,007 cells, and
placement 43,291.
