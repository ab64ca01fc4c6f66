Base revision: second full run and sign-off
===========================================

The third run through every stage, after the fixes that the base sign-off
(2026-12-22) called for. It ran in the base run's build folder, where every
stage from synthesis on ran again because its inputs had changed. It was
started several times as the flow changed: the last start of each stage was
synthesis to the clock tree at 10 threads with the inputs of 734715a, global
routing and detailed routing at 14 threads with those of dee1833, and the ECO
and the final stage at 14 threads with those of 529e65b, after the ECO had
stopped twice (below). The stage inputs are therefore those of 529e65b. The
final database, GDS and sign-off are from 529e65b. The verdict is SIGNOFF FAIL, with slack, clocks,
electrical and antenna missing.

.. image:: images/second-routed.png

Changes and what they answered
------------------------------

.. list-table::
   :header-rows: 1

   * - Miss in the base sign-off
     - Cause read
     - Change
   * - rtl: 200 of 19,033 registers unmatched
     - Bit 31 of the schedulers' word and start masks and the bank number in
       the table controllers' answers were registers without a reset and with
       a constant input. Synthesis replaced them by the constant, and the RTL's
       free start value reached every register that reads them.
     - ab34a6c registers only the live bits (RTL change after the freeze,
       reason in the specification).
   * - drc: M2.b 7,744, M4.b 832, NW.b1 6,315
     - Every M2.b and M4.b marker and every NW.b1 item lay on the five seams
       where the banks of a pair stood 0.08 um apart. The NW.b1 items that
       seemed to lie 45 um inside the lower banks are markers whose box runs
       from there up to the seam. The kit's own nwell rules pass on a bank
       alone.
     - The banks of a pair stand 2.6 um apart.
   * - clocks: typical-corner clock slew 401.8 ps
     - The tree builder left trunk nets of up to 2.2 mm on one sg13g2_buf_8
       (308 clock nets over 400 um), with port registers on some of them.
     - Repeaters on clock nets over 400 um (repair_clock_nets).
   * - electrical: fanout 16 on clkbuf_0_u_sched1.read_clk
     - The tree builder gave the root of that small gated tree 16 branches.
     - Clock nets over eight loads are split in the tree stage, each load one
       buffer deeper.
   * - slack: scan_en to the register front end (-0.11 ns)
     - The clk-to-mgmt_clk crossing bound of one clk period applied to
       scan_en's paths into the mgmt_clk scan flops.
     - e06f8b7: one mgmt_clk period for those paths, and 5% of the period for
       scan inputs.
   * - slack: clock-gate enables lost 2 ns to their early clocks
     - With trunk buffers every 100 um the tree reached 4.4 ns of insertion
       delay, and a clock gate is hung earlier by the depth of its own tree.
     - Trunk buffers every 250 um.
   * - slack: the ECO took setup from -0.537 to -1.627 ns
     - Its fanout buffers (sg13g2_buf_1) were sized without wires.
     - The ECO leaves out sg13g2_buf_1 and sg13g2_buf_2, repairs to a 0.1 ns
       margin, and puts diodes in on the global routes before routing again.

Trials on the base database
---------------------------

Each trial ran one stage script on a copy of the base run's checkpoint (4 or
3 threads), outside the build folder.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - tree with trunk buffers every 100 um, repeaters at 400 um
     - setup -0.506 ns after hold repair, 2,722 delay cells
   * - every 250 um
     - setup -0.297 ns, 2,518 delay cells; latency 2.62 to 3.53 ns over the
       clk registers (mean 3.085), none more than 0.5 ns from the mean; 8
       clock pins over 150 ps at typical (placement estimate)
   * - every 400 um
     - setup -0.179 ns, 2,367 delay cells; 2 registers more than 0.5 ns
       from the mean
   * - ECO that reroutes only the touched nets and every net at an SRAM pin
       or a port (4,514 nets)
     - 1,278,515 violations after the router's first pass, against 56,029
       when every net is routed again; stopped

The 250 um spacing was kept for its skew margin.

Starts that stopped
-------------------

- A ``set_max_transition`` on the SRAM input pins in the constraints stopped
  placement with STA-0100 (OpenSTA takes no pin there). The slew margin of
  20% in repair took its place.
- With the 400 um wire-length limit, the global-route stage's repair_design
  had not ended its first pass after 30 minutes; stopped, and the limit was
  kept to placement and the tree (dee1833).
- The ECO stopped with signal 11 in ``sta::max_fanout_violation_count``
  right after extraction (6f0f086 counts the report instead).
- The ECO's antenna repair on the global routes put in 671 diodes, then
  stopped with GRT-0232, routing congestion too high (529e65b takes it out).
- The hold repair after the tree took setup from -0.033 to -0.436 ns on one
  start (paths into the link-write output registers). On the last start
  setup repair ended at -0.347 ns and the stage at -0.329 ns. Not changed.

Timing by stage
---------------

Setup at the slow corner; hold slow / fast. "Stage report" is the flow's own
timing script on the saved database (placement estimate up to global route);
"stage summary" is the stage's own figure in its session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup, 7.407 ns
     - Setup, 7.143 ns
     - Hold, slow / fast
   * - global placement
     - placement estimate
     - -1.098 (TNS -25.3)
     - -1.362 (TNS -62.5)
     - not repaired
   * - detailed placement
     - placement estimate
     - -1.120 (TNS -28.6)
     - -1.384 (TNS -68.9)
     - not repaired
   * - clock tree, after repair (stage report)
     - placement estimate
     - -0.329 (TNS -2.3)
     - -0.593 (TNS -32.2)
     - +0.085 / +0.035, 2,559 delay cells
   * - global route, before repair
     - global-route estimate
     - -1.688
     -
     - -0.214 / -0.258
   * - global route, after repair (stage summary)
     - global-route estimate
     - -0.996
     -
     - +0.095 / -0.088
   * - global route, after repair (stage report)
     - placement estimate
     - -0.314 (TNS -0.6)
     - -0.578 (TNS -1.5)
     -
   * - detailed route, before the ECO
     - extracted
     - -0.945
     -
     - +0.035 / -0.088
   * - ECO, after repair (stage summary, new nets without wires)
     - extracted
     - -0.548
     -
     - repaired to +0.050, 337 hold buffers
   * - final (stage summary and stage report)
     - extracted
     - -0.883 (TNS -16.6)
     - -1.147 (TNS -80.0)
     - +0.078 / +0.023

Global routing had no overflow. The detailed route ended with no violations,
and its antenna round took the nets over the ratio from 56 to 4. The ECO
added 13 buffers and 337 hold buffers, resized 84 cells and swapped pins on
42 (427 cells in all), routed all 92,622 signal nets again with no violation
left, and left 27 nets over the antenna ratio. Its repair took setup from
-0.945 to -0.548 ns in its own session, and extraction then read -0.883 ns:
the base run's ECO went from -0.537 to -1.627 ns. Stage times: place_global
202 s, place_detail 56 s, cts 489 s (10 threads); route_global 1,357 s,
route_detail 2,461 s, eco 3,469 s, finish 89 s, GDS 10 s (14 threads).

Every setup path that misses at global route starts at one register,
``u_pq_tbl.g_bank[1].read_data_q[37]``, the protection queue table's read
data beside bank 1, and ends in the link-write logic across the south arm:
the clock-gate enables of ``u_qm.u_wr_spare_gate`` (-0.996) and
``u_qm.u_wr_data_gate`` (-0.877), ``credit0``, ``lnk_wr_valid`` and
``lnk_wr_data``, and the bit masks of bank 0. The worst path, read with the
global-route estimate on the routed-estimate database::

    (excerpt)
    u_pq_tbl.g_bank[1].read_data_q[37]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)   3.713
    .../Q  fanout 3, 0.282 pF                              1.012   4.725
    _36082_/Y (sg13g2_nand3_1)  0.091 pF                   1.162   7.767
    u_qm.u_wr_spare_gate.u_cell/GATE (sg13g2_slgcp_1)              10.465
    u_qm.u_wr_spare_gate.u_cell/CLK                                 9.439
    library setup time                                    -0.280

The clock gate's clock arrives 1.7 ns before the launching register's, and
the path holds about 5.7 ns of logic and wire between the table's read data
and the link-write register. That is the plan's edge 7 to edge 8 step (queue
read data captured beside the macro, then tail, depth and forwarding
resolved and the append registered on ``lnk_wr``) done across the arm in one
cycle. The flow cannot close it by repair. It needs an RTL change that keeps
the transmit latency at 9 cycles, such as a plain enable on the link-write
registers instead of a clock gate, and the compare moved next to the tables.
The ECO's repair left the same endpoints worst.


Sign-off
--------

The sign-off's summary line::

    SIGNOFF FAIL ptm-base (not signed off): 23 passed; failed: rtl, drc;
    open: antenna, slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

rtl and drc failed only because their pending rows had nothing left to
cover ("nothing fails under the pending row ptm:rtl: remove the row", and the
same for drc). The RTL comparison matched every register: the only points
left are 46 registers that exist only in the RTL and feed nothing at
``NUM_SERVICES`` = 768 (bits 24 to 31 of the schedulers' pointer masks, bits
24 to 30 of their word masks). DRC read no marker. Both rows are taken out
with this record.

.. list-table::
   :header-rows: 1

   * - Check
     - Base sign-off (f4c8d1e)
     - Second sign-off (529e65b)
   * - setup, func, slow
     - -1.940 ns, 406 endpoints, TNS -139.3
     - -1.235 ns, 366 endpoints, TNS -92.0
   * - hold, slow / fast
     - +0.108 / +0.041
     - +0.149 / +0.051
   * - shift, setup
     - +0.985
     - +0.936
   * - drc
     - M2.b 7,744, M4.b 832, NW.b1 6,315
     - 0 markers
   * - rtl
     - 200 of 19,033 registers unmatched
     - every register matched
   * - antenna
     - 64 nets, worst 319.56
     - 27 nets, worst 275.28 (Metal2, at lnk_wr_data[55])
   * - clocks, port skew
     - 0.545 ns, 72 registers
     - 0.788 ns, 82 registers (u_qm.u_enq_fifo.g_entry[2].entry_q[62] at
       4.247 ns, mean 3.46)
   * - clocks, typical slew
     - 401.8 ps, 360 pins
     - 354.5 ps, 58 pins (worst the gated read-data clock of
       u_pq_tbl.g_bank[1])
   * - electrical
     - 124 slew, 77 load, 1 fanout misses at slow
     - 11 slew misses (SRAM data inputs, worst 0.626 ns against 0.595),
       69 load misses (SRAM read outputs, worst 92.6 fF against 64), no
       fanout miss; A_CLK of u_svc_tbl.g_bank[1] at 0.477 ns against 0.476
       at typical
   * - IR drop, VDD / VSS
     - 0.243% / 0.203%
     - 0.205% / 0.198%
   * - power (workload, typical)
     - 67.0 mW
     - 66.3 mW (clock 26.9, macros 11.1)
   * - utilisation_pct
     - 52.08
     - 52.89

The project's checks in ``make signoff``: targets (386 endpoints miss at
7.143 ns, worst -1.147 ns, under the cap of 1,500), feed points, the scan
shift through all 8 chains on the final netlist and the four-state reset
simulation passed, and each failed on its bad case. The hand-off views were
written (9 files). The strict antenna check of the GDS failed with 277 items
(base run 756): Ant.b on Metal2 14, Metal3 43, and 55 on each of Metal4 to
TopMetal2 (cumulative ratios, base run 154); not read by net.

Sign-off's setup misses also hold a second kind: scan_en to the test
enable of the clock gate ``u_pq_tbl.g_bank[1].u_read_gate`` at -0.983 ns.
Repair builds scan_en's tree of sg13g2_buf_1 and sg13g2_buf_2 cells, and the
flow's final report reads down to -0.7 ns on scan_en paths. Not read further.

The SRAM read outputs' load misses are new. Repair left them although the
slow views carry the same 64 fF limit; they were not read further. Port skew
grew
although the placement-estimate trial stayed within 0.5 ns; its registers
(the queue manager's FIFO entries behind clock gates) were not read further.


Not run or not read
-------------------

- The port-skew and clock-slew misses were not traced to their tree nets.
- No trial was run of the RTL change that the slack miss calls for.

