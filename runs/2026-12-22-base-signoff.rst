Base revision: full run and sign-off
====================================

The second run through every stage, from an empty build folder to GDS and
the whole sign-off in both modes, made with ``make signoff``. It was started
at commit 8a680c0 (7 threads) and resumed three times in the same build
folder at 14 threads: from detailed routing at 79f79c2, and from the timing
ECO at 94fad68 and f4c8d1e, after the ECO script changed. Between 8a680c0 and
f4c8d1e only the ECO script, the Makefile and the strict antenna check
changed, so each stage's inputs are those of f4c8d1e, and the stamps of the
stages before the ECO did not change. Synthesis to global routing ran at 7
threads, the rest at 14. The final database, GDS and sign-off are from
f4c8d1e. The verdict is SIGNOFF FAIL: 6 checks miss (below) and the other
failures came only from pending rows that were stale. Those rows are taken out
of ``signoff/pending`` in the commit that adds this record.

.. image:: images/base-routed.png

Wire model
----------

The first route estimated wires with the technology LEF's capacitance,
0.092 fF per um, while its extraction with the kit's OpenRCX rules averaged
0.187 fF per um: it timed -0.033 ns at global route and -4.423 ns extracted.
Commit 8a680c0 gives Metal1 to Metal5 the LEF capacitance times 2.03 with
``set_layer_rc`` (the LEF resistance, 0.515 ohm per um, stays; the
extraction rules give 0.44). ``report_layer_rc`` reads 0.189 fF per um on
Metal2 after the change, against 0.093 before. Commit 95e4ade had tried the
same through odb's per-square figures and set 1.58 fF per um, 17 times the
LEF, which is why its run placed at -34.8 ns; the first-route record's
reading that the unscaled model gave 0.78 fF per um was that same error.

Timing by stage
---------------

Setup at the slow corner, 7.407 ns; hold slow / fast. Before the tree the
clocks are ideal. "Stage report" is the flow's own timing script on the
saved database (placement estimate up to global route); "stage summary" is
the stage's own figure in its session (global-route estimate at global route,
extraction in the ECO and the final stage).

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup, 7.407 ns
     - Setup, 7.143 ns
     - Hold, slow / fast
   * - global placement
     - placement estimate
     - -0.726 (TNS -158.6)
     - -0.937 (TNS -359.2)
     - not repaired
   * - detailed placement
     - placement estimate
     - -0.687 (TNS -166.7)
     - -0.898 (TNS -373.1)
     - not repaired
   * - clock tree, after repair
     - placement estimate
     - -0.311 (TNS -4.1)
     - -0.575 (TNS -52.0)
     - +0.109 / +0.039
   * - global route, before repair
     - global-route estimate
     - -2.503
     -
     - -0.067 / -0.159
   * - global route, after repair (stage summary)
     - global-route estimate
     - -0.636
     -
     - +0.131 / +0.039
   * - global route, after repair (stage report)
     - placement estimate
     - -0.117 (TNS -0.6)
     - -0.381 (TNS -7.6)
     -
   * - detailed route, before the ECO
     - extracted
     - -0.537
     -
     - +0.040 / -0.056
   * - after the ECO, final (flow)
     - extracted (OpenRCX)
     - -1.627 (TNS -122.2)
     - -1.891 (TNS -244.1)
     - +0.076 / +0.022
   * - after the ECO, sign-off
     - sign-off's extraction
     - -1.940 (TNS -139.3)
     -
     - +0.108 / +0.041

Before the ECO, extraction read close to the global-route estimate (-0.537
against -0.636 ns), where the first route lost 4.4 ns. The worst setup paths after
global routing end on the enables of clock gates (``GATE`` of
``sg13g2_slgcp_1``) in the application FIFO and the write-data gate, from
``u_qm.u_protection.forward_write``: a clock gate's clock pin sits near the
root of the tree and is clocked early, so its enable has less of the
period. Repair cannot buffer that driver (RSZ-0075 on it), and the ECO left
these paths at -0.382 ns. The next are the scan enable into the CSR
registers (-0.365 ns, shift paths timed in ``func``) and the selector
table's read bank select into ``sel_wr_data`` (-0.31 ns).

The clock tree added 282 delay buffers for the SRAMs' lead and hold repair
after it 2,608 ``sg13g2_dlygate4sd3_1`` delay cells; repair at global route
inserted 428 buffers for slew and load, 210 for setup and 610 for hold.

Routing
-------

Global routing with the adjustments of commit 0e03e60 (0.15 on Metal2 and
Metal3, none above) routed in 51 seconds without overflow::

    Metal2          715349        281126           39.30%             0 /  0 /  0
    Metal3          858163        436968           50.92%             0 /  0 /  0
    Metal4          889499         72243            8.12%             0 /  0 /  0
    Metal5          984334        179108           18.20%             0 /  0 /  0
    Total          3447345        969445           28.12%             0 /  0 /  0

Beside it, the same database was routed with the adjustments that the
sign-off tool's closing notes give for this kit at size (section
ihp-sg13g2, at size: 0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and
Metal5). It had not finished global routing after 20 minutes of
congestion iterations and was stopped. The likely reason, not confirmed, is
that north-south routes pass the SRAMs on Metal2 and Metal4 alone, and those
adjustments take capacity from both.

Detailed routing (14 threads) converged in seven iterations, from 55,372
violations to none, in about 25 minutes; 7.15 m of signal wire (Metal2
2.04 m, Metal3 3.21 m, Metal4 0.63 m, Metal5 1.27 m) and 675,159 vias. The
antenna check then found 109 nets over the ratio; one round of repair put in
211 diodes, and after routing again 17 nets were left. The stage took 45.5
minutes, against 105 at 7 threads for the first route.

Timing ECO
----------

The ECO stage extracts the routed database, repairs slew and load, setup
and hold, legalizes with the untouched cells locked, and routes again. Its
first run (commit 79f79c2) repaired 108 nets for slew, load and fanout with
49 buffers, resized 41 cells for setup (-0.537 to -0.382 ns) and added 368
hold buffers (fast corner -0.056 to +0.050 ns): 453 cells added, resized or
moved, 888 nets touched. Its detailed route then stopped with DRT-1010
("unsupported non-orthogonal wire") on 85 nets that it had not touched,
whose stored wires join off-grid SRAM pins and ports: the router can't read
back the wires that it wrote there. From commit 94fad68 the stage takes the
wires off every signal net and routes all of them along their guides, then
runs one round of antenna repair.

The second run (commit 94fad68) routed to 0 violations in twelve iterations,
found 64 nets over the antenna ratio, and after one round of repair its
detailed routing stalled at 73, 68 and 67 violations, 17 minutes an iteration
on one thread; it was stopped after 80 minutes. From commit f4c8d1e the ECO
routes once and repairs no antennas. That run took 2,038 s: 453 cells added,
resized or moved, 888 nets touched, 90,020 nets routed again, 0 router
violations and 64 nets over the antenna ratio.

The ECO made setup worse, -0.537 ns before it and -1.627 ns after it at
7.407 ns. The worst paths now run through the ECO's own fanout buffers. An
example, ``u_sched1.update_valid`` to ``u_sched1.summary[41]``, slow
corner::

     5    0.240    1.235    0.961    8.009 v fanout54863/X (sg13g2_buf_1)
     8    0.145    0.750    0.885    8.978 v fanout54862/X (sg13g2_buf_1)
     ...
                                    -1.627   slack (VIOLATED)

and ``forward_write`` to ``u_pq_tbl.g_bank[3]`` ``A_DIN[1]`` (-1.484 ns)
through ``fanout54854/X`` (``sg13g2_buf_1``, 0.277 pF, 1.749 ns slew). Its
``repair_design`` ran on the read SPEF and warned EST-0027 (no estimated
parasitics, wire load models in use). The fanout buffers that it added for
the Liberty fanout limit of 8 were therefore sized for nets with no wire,
and their nets are up to 0.45 pF once routed. Hold repair in the same stage
did what it should: sign-off reads hold met at every corner (fast
+0.041 ns). The ECO needs estimates on the nets that it creates, for example
a global-route estimate after its incremental route followed by a second
repair pass. Without that, it should not run repair_design on fanout.

Two tries without ``repair_design`` failed before routing (commits 6b6a88c
and 5cb1810). With ``global_route -start_incremental`` ahead of the repair,
``repair_timing`` stopped with RSZ-0074 (no tree from the global routes of
net ``_24451_``). Without the incremental route, it crashed (signal 11) in
its first pass. Commit 8aadcc2 puts the stage back as this run made it.

Sign-off
--------

``signoff run signoff/ptm.toml -j 8 --record`` took 17 minutes. It passed
lock, design, bench, coverage, mutants, sdc, constrained, exceptions and
goals. Gatesim, size, equiv, structure, crossings, placement, macros, grid,
routing, power, ir, lvs, corners, parasitics and record failed only on their
stale pending rows. Frozen, rebuilt, levels and faults do not apply. The
misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 38 of 39 items; setup in func at the slow corner -1.940 ns, 406 of
       48,235 endpoints, TNS -139.3 ns. Shift mode met (setup +0.985 ns slow,
       hold +0.042 ns fast); hold met in both modes at every corner
   * - electrical
     - 3 of 19 items; slow corner: 124 pins over the slew limit (worst
       3.223 ns against 2.507 at ``_63248_/A0``) and 77 over the load limit
       (worst ``fanout54891/X``, 448 fF against 300). Fanout 16 against 8 at
       ``clkbuf_0_u_sched1.read_clk/X`` at every corner. SRAM ``A_BM`` pins
       at 0.541 ns against 0.476 at the typical corner
   * - clocks
     - 13 of 16 items; port skew 0.545 ns against 0.5 (72 of 15,163 port
       registers); clock slew 401.8 ps against 150 at the typical corner on
       360 of 15,300 clock pins (worst ``lnk_rd_ready``), in both modes
   * - antenna
     - 64 nets over the ratio, worst 319.56 on Metal4 (``_05329_`` at
       ``_41080_/B``) against 200
   * - drc
     - 3 of 6 items; M2.b 7,744 markers, M4.b 832, NW.b1 6,315. Every M2.b
       and M4.b marker, and 7,867 of the 9,419 NW.b1 items in the deck's
       wells report, lie on the five seams where two SRAMs stack top edge to
       top edge, 0.08 um apart (y = 239.78, 268.76, 656.84, 1,175.54 and
       1,623.26 um): the macros' edge shapes on Metal2 and Metal4 and their
       wells come within the spacing across the seam. The other NW.b1 items
       lie about 45 um above the bottom of SRAMs, at their sides (not read
       further). The stacking is a floorplan matter, for the next run
   * - rtl
     - 5 of 6 items; 200 of 19,033 registers unmatched (the schedulers'
       ``pointer_bit``, ``pointer_from`` and ``pick_clear_service``,
       ``deq0_service`` and ``deq1_service``, the tables' maintenance
       response service) and ``u_bse.prov_hold`` undecided; 58 RTL registers
       that synthesis removed have no partner, among them the schedulers'
       ``start_from[31]``, ``pointer_from[31]`` and ``pointer_from[63]``.
       Equiv against the synthesis netlist passed, and so did gatesim. The
       cause of the mismatch was not read

Figures from the same report: 95,410 placed cells (55,749 at synthesis),
cell area 1,831,764 um2 and macros 1,137,475 um2, ``utilisation_pct``
52.08; 7.17 m of wire and 676,298 vias; power 67.0 mW on the workload
(clock 28.8 mW, macros 11.1 mW, leakage 0.03 mW), from activity without
cell delays, so glitch power is left out; static IR drop 0.243% on VDD
(2.92 mV) and 0.203% on VSS (2.44 mV) against 3%, fed at 366 and 372
points where the chip's TopMetal2 straps cross the block's TopMetal1 straps;
LVS matched (12 of 13 items; the 13th was the stale pending row).

The project's own checks after it (``make signoff``): the targets check
passed and read utilization 69.44% over the L (cells and macros over the
L's core, 4,275,808 um2) against 52.08% over the core's bounding box, which
is sign-off's ``utilisation_pct`` (finding 12). At 7.143 ns, 541 endpoints
miss at the slow corner (worst -1.891 ns), under the ECO's cap of 1,500
instances (finding 10). The feed-point fragment matched the grid. The scan
shift simulation on the final netlist passed through all eight chains
(2,166 or 2,167 flops on chains 0 to 6 on ``clk``, 137 on chain 7 on
``mgmt_clk``). Each of these checks also failed on its bad case. The four-state reset
simulation passed: the 10 control outputs are known in reset and after its
release, and the descriptor ports rise ready on the 267th clk edge. The
hand-off views were written: an abstract, timing views at the slow, typical
and fast corners (one session each), netlist, parasitics, GDS and both SDC
files, 9 files with their sums. The strict antenna check of the GDS
failed. It found 14 items on Metal2, 126 on Metal3 and 154 on each of
Metal4 to TopMetal2, 756 in all. Its ratios are cumulative, so the higher
layers repeat items of the lower ones. Only 37 of the 154 Metal4 items
lie within 15 um of an SRAM's pin edge, so most are ordinary nets whose
diode joins only through a higher metal; which nets they are was not read.
``make signoff`` therefore ended in failure: sign-off's verdict and the
strict antenna check. Its bad case (an inverter input on 800 um of Metal2)
failed as it must.

Run time
--------

Seconds, this run: synthesis 45, floorplan, scan and grid 6, global placement
201, detailed placement 46, scan stitching 4, clock tree 347, global route
with repair 1,006 (7 threads up to here), detailed route 2,730, ECO 2,038,
final 82, GDS 9 (14 threads); sign-off 17 minutes at ``-j 8``.
