Trial placement and the queue manager's long paths
===================================================

The flow was taken through detailed placement on the full-size design
(``NUM_SERVICES`` = 768, scan flip-flops, clock gates) and timed at the slow
corner (1.08 V, 125 C) with 5% derates, 0.2 ns setup uncertainty, estimated
wires and ideal clocks, at the base period (7.407 ns) and at the ECO period
(7.143 ns). The plan asks for placed timing within about 5% of 7.143 ns
(better than -0.36 ns) before routing, because the ECO may not change logic.

Before: RTL of commit bbbc00c
-----------------------------

Global placement gave WNS -0.694 ns and TNS -88.6 ns at 7.143 ns, and WNS
-0.430 ns and TNS -16.0 ns at 7.407 ns. Every one of the twenty worst
endpoints was in the queue manager and its table controllers::

    u_qm.u_working.rel_count[1]$_DFF_PN0_/Q -> u_qm.need_working$_DFF_PN0_/D                 -0.694
    u_qm.u_working.rel_count[1]$_DFF_PN0_/Q -> u_wq_tbl.g_bank[3]...u_macro/A_MEN            -0.556
    u_wq_tbl.reserve_bank[3]$_DFF_PN0_/Q    -> u_qm.g_merge[0].u_merge.g_entry[5].entry_q[8] -0.536
    u_qm.u_working.rel_count[1]$_DFF_PN0_/Q -> u_qm.u_working.turn[0]$_DFFE_PN0P_/D          -0.520

Two causes. The queue pipeline's round-robin choice between enqueue and
dequeue drove the table read request combinationally, so one cycle held the
choice, the wire to the table controller in the south-east arm, its grant,
and the wire back into the head flags, the turn register and the macro's
enable and address. And the read data reached the bitmap-update queues
through a 2-bit bank decode, a 48-bit multiplexer, the resolve logic and the
merge logic in one cycle.

Changes (commit c2f9ce9)
------------------------

- The read request is a register, chosen a cycle ahead for each outcome of
  the late inputs, which only steer the final multiplexer.
- The table keeps a one-hot read select beside its write reservations.
- The table pipeline registers its bitmap update, and the merge queue no
  longer does, so the update reaches the scheduler in the same cycle as
  before.
- Every reserved write slot enables the bank, with a zero mask when the
  operation writes nothing, so the late write valid reaches the macro's mask
  pins (setup about 0.9 ns) instead of its enable.

The append latency (edges 8 and 9) and the bench figures are unchanged.

After: commit c318a31
---------------------

Run by CI from a clean clone (4 threads), 14 minutes in all. The outline is
3,120.00 x 1,844.64 um with the notch corner at (1,560.00, 922.32), from
1,098,841 um2 of standard cells after synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Period (ns)
     - WNS (ns)
     - TNS (ns)
     - Run time (s)
   * - global placement
     - 7.407
     - +0.056
     - 0
     - 507
   * - global placement
     - 7.143
     - -0.208
     - -2.393
     - 
   * - detailed placement
     - 7.407
     - +0.081
     - 0
     - 73
   * - detailed placement
     - 7.143
     - -0.183
     - -2.422
     - 

Worst endpoints left at 7.143 ns after detailed placement::

    u_qm.need_free$_DFF_PN0_/Q -> u_qm.u_working.candidate[69]$_DFF_PN0_/D   -0.183
    u_bse.prov_row[0]$_DFFE_PN0P_/Q -> pq_mnt_service[8]$_DFF_PN0_/D        -0.160
    u_svc_tbl.rd_bank_stage2[0]$_DFF_PN0_/Q -> svc_wr_data[63]$_DFF_P_/D    -0.146

Utilization is 52.80% over the L and 39.60% over the bounding box at the
floorplan, and 61.67% over the L after placement repair. The floorplan
check passes with one open item (scan chains not stitched yet).

Later commits
-------------

Commits dbb5cf1 and 534803f took the remaining paths off the list (the
queue pipeline's head bank check, the engine's provisioning hold, the
bridge's frame-count increment, merged init registers, and the working-port
lookup on the dequeue path, which now waits a cycle in a register). CI runs
from clean clones then gave:

.. list-table::
   :header-rows: 1

   * - Commit
     - Macro gaps
     - Detailed placement WNS at 7.407 / 7.143 (ns)
     - TNS (ns)
     - Utilization over the L / box
   * - 139778f
     - 60 um
     - +0.329 / +0.210
     - 0
     - 52.91% / 39.68%
   * - cd7b2e3
     - 100 um
     - +0.267 / +0.148
     - 0
     - 52.91% / 39.68%

At cd7b2e3 the outline is 3,126.72 x 1,844.64 um with the notch corner at
(1,563.36, 922.32), from 1,108,491 um2 of standard cells after synthesis
(55,559 logic cells, 15,044 flip-flops). The worst endpoints are the line
transmit ready inputs into the answer FIFO counters (+0.148 ns), which the
interface wants registered at the pin, and the protection pipeline's
request (+0.262 ns). CI took 15 minutes in all.

Open
----

- The placed margin of +0.148 ns at 7.143 ns is below the 0.6 ns that the
  plan expects routing and extraction to take on IHP.
- ``line0_tx_ready`` and ``line1_tx_ready`` reach the answer FIFO logic
  before any register.
- Hold is not repaired before the clock tree; the placed database reads
  -0.559 ns at the slow corner with ideal clocks.
