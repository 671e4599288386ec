Register file accesses of 1.1 against 1.0
=========================================

In release 1.0 (commit ee21e8a) the ``rclk`` and ``wclk`` pins of the 17
register files are tied to ``clk``, so they toggle in every cycle. In 1.1 each
pin gets its own clock gate in ``rtl/sram_1r1w_64x64.sv``, enabled by ``ren``
or ``wen`` of the same cycle. The change must leave every read and write where
it was. We logged every access of each macro on the testbench's ``workload``
and ``conflict`` runs with both versions of the RTL and compared the logs macro
by macro. The 1.1 RTL is commit ee7a5f9, which changes
``sram_1r1w_64x64``, ``tower_bank``, ``track_store`` and ``eg_finder``. Both
runs match exactly.

Method
------

``scripts/register_file_log.sv`` is bound into every ``fakeregfile_64x64``,
with a cycle counter bound into ``eg_finder``, so neither the testbench nor
the RTL is edited. A read is a rising edge of ``rclk`` with ``ren_in`` high. It
is logged with its cycle (counted from 1 on the rising edges of ``clk``), the
address and the word that ``rdata_out`` takes, which is read at the falling
edge of ``rclk``. A write is a rising edge of ``wclk`` with ``wen_in`` high and
is logged with its cycle, address, data and mask. An edge with the enable low
is logged as an idle edge.

``scripts/compare_reads.py`` then requires the same sequence of reads and of
writes in every macro. It fails on any difference, on an idle edge in 1.1, on
an edge with an unknown enable or at a time when ``clk`` did not rise, on an
access left open at the end of the run, on an unparsed line, on a missing log,
logger or end line, and on a macro that 1.0 never reads or writes. A run fails
when the simulator exits with an error or the testbench does not end in
``BENCH PASS``. The simulator commands are in ``tools/read_log.sh`` and
``tools/reads.mk``.

The design starts from random two-state values (seed 1), as in the sign-off
testbench. A four-state start was tried first and fails the design's
assertions at the two clock edges before the testbench first asserts
``rst_n`` (47 failures with 1.0, 80 with 1.1), because ``disable iff (rst)``
does not act while ``rst`` is unknown. The random start gives 16 reads and 10
writes in cycle 1, before the first reset, and they are equal in both versions.
This is why some banks show 1,025 writes.

Commands::

   make read-compare-test
   make read-compare

Results
-------

Idle edges are the rising edges of ``rclk`` and ``wclk`` without an access,
added together. The ``workload`` run lasts 6,403 cycles in both versions.

=============  =====  ======  ===============  ===============  =======
Macro          Reads  Writes  Idle edges, 1.0  Idle edges, 1.1  Verdict
=============  =====  ======  ===============  ===============  =======
u_bank_0         733   1,025           11,048                0  PASS
u_bank_1         768   1,024           11,014                0  PASS
u_bank_2         820   1,025           10,961                0  PASS
u_bank_3         859   1,024           10,923                0  PASS
u_bank_4         855   1,024           10,927                0  PASS
u_bank_5         830   1,025           10,951                0  PASS
u_bank_6         796   1,025           10,985                0  PASS
u_bank_7         755   1,025           11,026                0  PASS
u_bank_8         738   1,025           11,043                0  PASS
u_bank_9         772   1,025           11,009                0  PASS
u_bank_10        824   1,025           10,957                0  PASS
u_bank_11        867   1,025           10,914                0  PASS
u_bank_12        868   1,025           10,913                0  PASS
u_bank_13        842   1,024           10,940                0  PASS
u_bank_14        811   1,024           10,971                0  PASS
u_bank_15        769   1,024           11,013                0  PASS
u_track_store  1,024   1,024           10,758                0  PASS
Total         13,931  17,418          186,353                0  PASS
=============  =====  ======  ===============  ===============  =======

The ``conflict`` run lasts 4,761 cycles in both versions.

=============  =====  ======  ===============  ===============  =======
Macro          Reads  Writes  Idle edges, 1.0  Idle edges, 1.1  Verdict
=============  =====  ======  ===============  ===============  =======
u_bank_0         451     705            8,366                0  PASS
u_bank_1         476     704            8,342                0  PASS
u_bank_2         490     705            8,327                0  PASS
u_bank_3         558     704            8,260                0  PASS
u_bank_4         533     704            8,285                0  PASS
u_bank_5         588     705            8,229                0  PASS
u_bank_6         611     705            8,206                0  PASS
u_bank_7         609     705            8,208                0  PASS
u_bank_8         427     705            8,390                0  PASS
u_bank_9         429     705            8,388                0  PASS
u_bank_10        467     705            8,350                0  PASS
u_bank_11        511     705            8,306                0  PASS
u_bank_12        486     705            8,331                0  PASS
u_bank_13        558     704            8,260                0  PASS
u_bank_14        581     704            8,237                0  PASS
u_bank_15        579     704            8,239                0  PASS
u_track_store    704     704            8,114                0  PASS
Total          9,058  11,978          140,838                0  PASS
=============  =====  ======  ===============  ===============  =======

``make read-compare`` took 6.5 s for the four simulations and two
comparisons, about 1 s a simulation.

The check on a faulty copy
--------------------------

``make read-compare-test`` copies the 1.1 RTL and enables the read gate of
``sram_1r1w_64x64`` from a copy of ``ren`` delayed by one cycle. The testbench
fails on that copy and stops at cycle 960. The comparison against 1.0 failed in
every macro, and the target passes only on that failure and on a changed read
among the findings. It took 3.0 s. Some lines from its report::

   total          13931/1028  17418/2569  186353          766                FAIL
     u_bank_6: read 2: 1.0 cycle 360 address 00 data 37026002e8e9100a, faulty cycle 361 address 00 data 37026002e8e9100a
     u_bank_6: 49 rclk edges without an access in faulty, first in cycle 2
   register file accesses FAILED: 17 of 17 macros differ or fail, 52 findings

What was not checked
--------------------

Only the two runs above were compared, on the RTL, with ``scan_en`` held low.
In scan shift ``test_en`` opens every gate, and the other ten testbench runs,
the netlists and the layout were not logged. The comparison covers the
macros' pins alone. The read register of ``tower_bank`` and the stages of
``cluster_test``, which 1.1 also gates, are covered only by the testbench's
own checks, which passed on both runs. The reads and writes before the first
reset depend on the random start values.

The same logger was also built by hand in the sign-off testbench's simulator
(random start, seed 1). Both runs matched there as well, with 13,915 and 9,042
reads. Between the two simulators the accesses after cycle 3 are the same
except for 90 track store writes, which land in other cycles because the
testbench's track stream is timed differently in each. Logs are therefore
compared only within one simulator. The power that the gating saves was not
measured here.
