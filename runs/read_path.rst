Read path timing on the final layout
====================================

``make read-paths`` reports the worst setup paths of each cycle of the read
path on the final layout of route-10, with the final SPEF and the functional
constraints at the slow corner (``runs/read_path.txt``, made by
``scripts/read_path.tcl`` in OpenROAD). Paths into and out of the register
files rest on the typical-only macro model, so those slacks are estimates.
Sign-off's own worst setup slack on the same layout is +22.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - Cycle
     - Worst endpoint
     - Slack
     - Tests that exercise it
   * - grant and address
     - ``u_bank_8.u_sram.u_macro/raddr_in[3]``
     - +145 ps
     - the three-cycle read assertion in ``read_crossbar`` in all twelve
       bench runs; ``test=conflict`` for the arbiters under contention
   * - macro read
     - ``u_bank_4.rdata_q[10]``
     - +606 ps
     - as above; ``test=workload`` and ``test=edges`` for every bank
   * - crossbar
     - ``u_read_crossbar.port_data[608]``
     - +486 ps
     - as above; ``test=conflict`` for both ports of every engine
   * - cluster test
     - ``g_engine[4].u_test.stage_remainder[2][0]``
     - +25 ps
     - ``test=failing`` and ``test=edges`` for the E/p window and the
       closeness divider; the 22-cycle bound assertion in every run

The plan gave the E/p cycle the least spare (226 ps at the estimate), and the
closeness divider, pipelined at two quotient bits a stage, now holds the worst
path of the block. The three read cycles keep well over 100 ps.
