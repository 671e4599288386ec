Whole sign-off run
==================

``make signoff SIGNOFF_FLAGS=--record`` at commit c6cbd9f (route-10) rebuilt the
block from synthesis to GDS, ran ``signoff run signoff/eg_finder.toml`` on
eight cores in 16 minutes and then the project's own checks. The sign-off
command gave::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  crossings    5 of 5 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eg_finder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of the report
-------------------

::

   setup/func/SS   0.022949 ns, u_slot_control.cfg[14] to g_engine[2].u_test.s1_ep_high[20]/D
   hold/func/FF    0.006353 ns, scan_in[1] to u_bank_1.rdata_q[39]/SI
   setup/shift/SS  0.76933 ns, u_cfg_sync.held[22] to u_cfg_sync.cfg_shadow[22]/D
   output_setup/func/SS 0.23767 ns, u_cand_sorter.list_et[141] to scan_out[6]
   port_skew/func/SS/clk 0.010764 ns (at most 0.046295), 0 of 375 port registers over
   slew/func/TT    28.802 ps (at most 60) on the clock pins
   slew/func/SS    0 pins over; worst hold5378/Y 0.2844 ns (at most 0.32)
   drop/VDD        1.9467 % (at most 3), 13.6 mV at u_bank_4.u_sram.u_macro
   drop/VSS        2.2513 % (at most 3), 15.8 mV at u_bank_3.u_sram.u_macro
   power           136 mW on the run test=workload, mode func, corner TT
   mutants         28 of 30 caught (93.3%), control 18 of 20 (90%)
   coverage        lines 842 of 844 (99.76%), branches 312 of 314 (99.36%)
   bench_slot_cycles 72 (at most 162)
   gatesim final/test=workload passes from seed1, seed2, seed3, ones

Its notes say what it did not judge in full:

* Paths that touch ``fakeregfile_64x64`` rest on its typical-only timing view,
  and power and drop on its Liberty power plus the specification's 1.0 mW a
  macro. Those figures are estimates.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
* The DRC deck ran on 50 of the die's 247 windows. Further draws on the same
  layout are listed below.
* The proof against the RTL left 593 of 36,775 compare points (sums in the
  gather engines among them) to 20,000 random cycles in 64 runs, which found no
  difference. That part is not a full proof.

Own checks
----------

Every one of the project's own checks passed: the clock report
(``runs/clock_report.txt``: insertion at most 267.5 ps and skew 27.7 ps at the
slow corner, 151.9 and 20.5 ps at the fast one, every macro -9.8 to +4.4 ps
from the flop mean, hold cells 1.69% of the cell area), the Vt mix (SLVT 8.38%
of 46,077 cells), the scan flush of all eight chains, the floorplan check on
the floorplan, placed and final layouts (outline, 51.69% utilization placed,
pin sides, macro orientation, 986 of 2,957 M7 tracks reserved, chains) and the
four-state reset check.

Further DRC draws
-----------------

After the V7 enclosure fault of route-8 (``runs/drc_m7_ends.rst``), four more
draws of 50 windows each ran on the final layout of route-10 with
``signoff run signoff/eg_finder.toml --only drc --seed N``. Each judged the
GDS against the database and the deck's rules, and each passed. The same four
draws had also passed on route-9.

=======  ======  ===========================================================
Seed     Result  Markers in rules that stock blocks also break (not judged)
=======  ======  ===========================================================
default  PASS    28,483 in 14 rules (the whole run)
2        PASS    30,742 in 15 rules
3        PASS    27,813 in 15 rules
4        PASS    26,640 in 15 rules
5        PASS    28,742 in 15 rules
=======  ======  ===========================================================

The draws overlap, so they cover less than all 247 windows, and the rest of
the die was not checked by the deck.
