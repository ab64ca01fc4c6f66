Base revision: third sign-off, before the ECO
=============================================

The fourth run through every stage, from synthesis, after the fixes that the
second sign-off called for. Every stage ran with the inputs of commit 028273d
(RTL of 37f500f, flow of efea205 and 028273d), at 12 threads, in an emptied
build folder. The database that the detailed-route stage left was then taken
through the final stage, the GDS and the whole sign-off in a separate checkout
of the same commit, in place of the ECO's output (its target check and views
with the annotation count of 16dab13). That sign-off gives SIGNOFF OPEN: 24
checks pass, and slack, clocks, electrical and antenna stay open. The run's
own ``make signoff`` then went on through the ECO, the final stage, the GDS
and the whole sign-off (the third sign-off), also SIGNOFF OPEN with the same
four checks open; its figures are at the end.

.. image:: images/third-routed.png

Changes and what they answered
------------------------------

.. list-table::
   :header-rows: 1

   * - Miss in the second sign-off
     - Cause read
     - Change
   * - slack: -1.235 ns, paths from the queue tables' read data into the
       clock-gate enables of the link-write registers
     - The depth compare on the read data decided the enables, and a gate's
       clock comes 1.7 ns before its registers'.
     - 37f500f: those gates open on the registered claims, the message FIFO
       entries on an early load; the results only qualify valid bits (RTL
       change after the freeze, reason in the specification).
   * - slack: the flow read 0.35 to 0.45 ns better than sign-off on the same
       database
     - Sign-off's slow SPEF carries ``*C_UNIT 1.12 PF`` and its fast one 0.88
       (maximum and minimum RC); the flow timed nominal wires. On the second
       run's routed block, single-corner OpenSTA read -0.883 ns with the
       nominal SPEF and -1.348 ns with the slow one.
     - efea205: the wire model and the extracted SPEFs carry 1.12 at slow and
       0.88 at fast.
   * - slack: scan_en to a clock gate's test enable, -0.983 ns
     - Repair had built the scan-enable tree from sg13g2_buf_1, sg13g2_buf_2
       and a delay cell, at up to 1.7 ns of slew.
     - efea205: buffering and setup repair leave those cells out. At global
       route the worst scan_en endpoint had +0.81 ns.
   * - electrical: 69 SRAM read outputs over 64 fF
     - The placer left the read registers pulled towards the logic behind
       them.
     - efea205: each read register goes in the first or second row beside its
       pin after global placement. Sign-off now reads no load miss there.
   * - clocks: port skew 0.788 ns
     - Every register is a port register in func (scan_en reaches them all),
       and gated registers came late by the depth of their gate's tree.
     - efea205: the tree stage moves each gate whose registers are more than
       0.15 ns off the mean to a tap that corrects it (275 gates, 4 rounds).

Starts that stopped
-------------------

- The first start of the tree stage ran with the gates moved after the SRAMs
  had been aimed, which left the SRAMs 0.029 to 0.362 ns ahead instead of
  0.5. Its script was reordered while it ran, and OpenROAD, which reads its
  script as it goes, then stopped at the end with ``invalid command name
  "rmat"``. Its result (setup -0.496 ns, 3,150 delay cells) was lost. The
  second start ran the reordered script.
- The global-route stage stopped at its first repair iteration with
  ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
  (339, 79) usage=65534 limit=3400``, a count taken below zero after a buffer
  removal under the incremental router. 028273d skips buffer removal there
  and in the ECO.

Trials on the tree stage
------------------------

Each trial ran the tree stage on a copy of the run's scan-stitched database
(3 threads) and stopped before repair. Counts are of clk register pins more
than 0.5 ns after sign-off's mean clock arrival (placement estimate).

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ``-balance_levels`` on the tree builder, no gate moves
     - 995 pins over, earliest 1.4 ns before the mean
   * - ``-balance_levels`` with the gate moves
     - 817 pins over, the same figures as the run without the option
       (moved gates' registers -0.367 to +0.197 ns off the mean)

The option made no difference, so it was not taken. The gate moves cut the
late tail only a little, because a moved gate adds load to the tap that it
hangs on and delays the registers already there.

Timing by stage
---------------

Setup at the slow corner; hold slow / fast. From this run on, the slow
corner's wires carry 12% more capacitance than in the rows of earlier records.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup, 7.407 ns
     - Setup, 7.143 ns
     - Hold, slow / fast
   * - global placement
     - placement estimate
     - -1.249 (TNS -121.2)
     - -1.513 (TNS -218.0)
     - not repaired
   * - detailed placement
     - placement estimate
     - -1.258 (TNS -121.1)
     - -1.522 (TNS -218.5)
     - not repaired
   * - clock tree, after repair (stage report)
     - placement estimate
     - -0.431 (TNS -16.1)
     - -0.695 (TNS -73.9)
     - +0.077 / +0.035, 2,989 delay cells
   * - global route, before repair
     - global-route estimate
     - -1.713
     -
     - -0.342 / -0.197
   * - global route, after repair (stage summary)
     - global-route estimate
     - -1.374
     -
     - +0.101 / +0.034
   * - global route, after repair (stage report)
     - placement estimate
     - -0.638 (TNS -82.5)
     - -0.902 (TNS -183.6)
     -
   * - detailed route
     - extracted
     - -1.271
     -
     - +0.062 / -0.022
   * - same database, target check
     - extracted
     -
     - -1.535, 757 endpoints miss
     -

Global routing had no overflow; 4,240 diodes went in at the SRAM inputs and
the gates they drive. The detailed route ended with no violations, and its
antenna round took the nets over the ratio from 32 to 1. Stage times:
synthesis 45 s, place_global 254 s, place_detail 67 s, cts 584 s,
route_global 1,049 s, route_detail 6,529 s (the antenna round's second route
took 19 iterations to clear its last violation).

Worst paths
-----------

The worst paths now run into the queue tables' bit masks and data inputs,
from the read data of the same tables. The write mask of a traffic write is
``wr_mask & {48{wr_valid}}``, and ``wr_valid`` comes from the depth compare
on the resolved read data, so one late signal fans out to 48 mask bits in
each of four banks. The worst path at global route, read with the placement
estimate::

    u_wq_tbl.read_select[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)          4.237
    _35774_/Y (sg13g2_nand4_1)  0.075 pF                    1.157   6.179
    _37826_/Y (sg13g2_o21ai_1)                               0.449  10.188
    fanout tree, 7 levels of sg13g2_buf_16                           11.638
    u_wq_tbl.g_bank[3].u_sram.g_w48.u_macro/A_BM[43]                 11.638
    A_CLK                                                             10.029

The macro is clocked 1.4 ns before the register that launches the path: the
planned 0.5 ns lead, and the launching register 0.6 ns after the mean. The
read-modify-write of the queue tables writes back in the same cycle in which
it resolves the read (edge 8 of the transmit pipeline), so the mask and the
data carry the compare, the forwarding and the bank choice within one cycle
of the read data. Closing it needs an RTL change: register the write-back
and write one cycle later, with the forwarding extended to the write
register, which also changes the Murphi pipeline model. That is not done
here.

Sign-off before the ECO
-----------------------

The sign-off's summary line::

    SIGNOFF OPEN ptm-base (not signed off): 24 passed; open: antenna, slack,
    clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
    faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Second sign-off (529e65b, after its ECO)
     - This run before the ECO (028273d)
   * - setup, func, slow
     - -1.235 ns, 366 endpoints, TNS -92.0
     - -1.074 ns, 431 endpoints, TNS -200.2 (u_wq_tbl.read_select[0] to
       u_wq_tbl.g_bank[3] A_BM[43])
   * - setup, func, typ / fast
     - +1.372 / +2.005
     - +1.281 / +1.930
   * - hold, slow / fast
     - +0.149 / +0.051
     - +0.154 / +0.018
   * - shift, setup
     - +0.936
     - +1.357
   * - antenna
     - 27 nets, worst 275.28
     - 1 net, 238.15 on Metal2 (net52417 at _59217_/A1)
   * - clocks, port skew
     - 0.788 ns, 82 registers
     - 0.694 ns, 356 registers; the worst is early,
       u_qm.u_protection.u_app_fifo.g_entry[0].entry_q[56] at 3.025 ns
       against a mean of 3.719
   * - clocks, typical slew
     - 354.5 ps, 58 pins
     - 244.7 ps, 15 pins (u_bse.pq_rsp_data[28]/CLK)
   * - electrical, slow
     - 11 slew misses, 69 load misses (SRAM read outputs)
     - 7 slew misses (SRAM data and mask inputs, worst A_DIN[32] of
       u_wq_tbl.g_bank[2] at 0.711 ns against 0.595), 18 load misses on
       register outputs over 300 fF (worst u_bse.pq_rsp_data[4] at
       346.1 fF), no read-output miss
   * - electrical, typical / fast
     - A_CLK of u_svc_tbl.g_bank[1] at 0.477 ns against 0.476
     - A_WEN of u_pq_tbl.g_bank[1] at 0.491 ns against 0.476 (typ) and
       0.401 against 0.38 (fast); 7 load misses at typ
   * - IR drop, VDD / VSS
     - 0.205% / 0.198%
     - 0.193% / 0.197%
   * - power (workload, typ)
     - 66.3 mW
     - 69.7 mW
   * - DRC, LVS, routing, rtl, equivalence, gate-level bench
     - pass (rtl and drc on stale pending rows)
     - pass

The project's own checks on the same database: the feed points matched the
committed fragment, the scan shift simulation passed on all eight chains,
the four-state reset simulation passed, and the target check passed with the
loaded-driver count (757 endpoints miss 7.143 ns, worst -1.535 ns, against
the cap of 1,500). Each of these also failed on its bad input. The target
check had first failed there with the old count (956 unannotated drivers
against 930), which 16dab13 replaced. The hand-off views were written
(9 files). The strict antenna check of the GDS failed with 12 items (Ant.b,
two on each layer from Metal2 to TopMetal2, cumulative ratios; 277 at the
second sign-off) and rejected its bad case; not read by net. Utilization
over the L reads 75.80% after routing (cells and macros, 4,275,808 um2 of
core) and 56.85% over the core's box.

Found and not changed
---------------------

- The load misses on register outputs (u_bse.pq_rsp_data, pq_mnt_rsp_data,
  svc_mnt_rsp_data) are new, and they are wire: the net of
  u_bse.pq_rsp_data[4] has three loads (a register, an sg13g2_a22oi_1 and a
  hold delay cell) and reads 346 fF, and that of pq_mnt_rsp_data[26] has
  three as well. These engine response nets cross from the corner to the
  tables, and global routing had estimated them below the limit. Repairing
  them on extracted wires is the ECO stage's job, which is not signed off.
- 69 clock buffers were left driving nothing once their gates had moved, and
  the tree's 733 dummy loads drive nothing too. After this run the tree
  stage takes out clock buffers without a load, in rounds; a trial of the
  stage on this run's scan-stitched database took out 147 and left none.
- The port-skew miss moved from late to early registers: some gates went to
  taps earlier than needed. The gate moves change each tap's load, which the
  correction rounds only partly follow.

Sign-off after the ECO
----------------------

The ECO touched 501 cells (27 slew, load and fanout violations before it),
routed all 91,591 signal nets again with no violation left, and left 32 nets
over the antenna ratio. Flow, extracted: -1.271 ns before, -1.220 after
(TNS -250.7), -1.484 at 7.143 ns; hold +0.130 slow, +0.035 fast. Stage
times: eco 5,184 s, finish 99 s, GDS 9 s. The sign-off's summary line::

    SIGNOFF OPEN ptm-base (not signed off): 25 passed; open: antenna, slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults,
    record

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO
     - After the ECO (third sign-off)
   * - setup, func, slow / typ / fast
     - -1.074 (431 endpoints, TNS -200.2) / +1.281 / +1.930
     - -1.004 (381 endpoints, TNS -170.5) / +1.362 / +1.971
   * - hold, slow / typ / fast (both modes)
     - +0.154 / +0.091 / +0.018
     - +0.167 / +0.109 / +0.068
   * - shift, setup slow
     - +1.357
     - +1.871
   * - antenna
     - 1 net
     - 32 nets (worst 236.38 on Metal3)
   * - clocks
     - port skew 0.694 ns (356), typical slew 244.7 ps (15 pins)
     - port skew 0.689 ns (379), typical slew 256.9 ps (14 pins)
   * - electrical, slow
     - 7 slew, 18 load misses
     - 5 slew (worst A_BM[31] of u_svc_tbl.g_bank[1] at 0.700 ns), 6 load
       misses (worst u_svc_tbl.g_bank[2].answer_next[39] at 346 fF)
   * - IR drop, VDD / VSS; power
     - 0.193% / 0.197%; 69.7 mW
     - 0.190% / 0.199%; 69.8 mW
   * - DRC, LVS, routing, rtl, equivalence, gate-level bench, lock
     - pass
     - pass

``runs/signoff.csv`` holds this sign-off's figures (``--record``). The
project's own checks that ``make signoff`` runs after the sign-off had not
ended when this record was written, so they are not reported for the
database after the ECO.
