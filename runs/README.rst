Runs
====

Each row is one run of the flow on a committed state; figures are at the slow
corner with 5% derates and 0.2 ns uncertainty, ideal clocks before the clock
tree. Hold is not repaired before the tree. Records of the runs that decided
something are beside this table.
``signoff.csv`` is generated: ``signoff run --record`` writes it in
``make signoff``, and it holds the figures of the latest sign-off run of each
revision: the base's from the fifteenth run (stage inputs of 2aa1017),
which passed, and the 140 MHz revision's from the fifteenth run too,
which failed setup and slew (the fourteenth run's, on the earlier base,
passed). Release
1.1's figures are those of the file at commit 4f6449b, release 1.0's at
commit c9f91fd.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS at 7.407 / 7.143 (ns)
     - TNS at 7.143 (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Standard cells (um2)
     - Record
   * - synthesis count
     - 947858d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,190,482 (1,024 services), 1,074,426 (768)
     - first-synthesis
   * - trial placement
     - bbbc00c
     - global placement
     - -0.430 / -0.694
     - -88.6
     - not repaired
     - not routed
     - not routed
     - not recorded
     - trial-placement
   * - CI placement
     - c318a31
     - detailed placement
     - +0.081 / -0.183
     - -2.42
     - -0.559, not repaired
     - not routed
     - not routed
     - 1,098,841 at synthesis
     - trial-placement
   * - placement after the queue-manager fixes
     - 139778f
     - detailed placement
     - +0.329 / +0.210
     - 0
     - -0.529, not repaired
     - not routed
     - not routed
     - 1,108,491 at synthesis
     - trial-placement
   * - clock tree and global route (by hand)
     - older than dbb5cf1
     - detailed routing started, not judged
     - -0.859 / -0.978 after the tree
     - -36.3 after the tree
     - +0.108 slow, +0.045 fast after repair; -0.142 fast with global-route parasitics
     - 12,103 (60 um gaps), 0 (100 um gaps)
     - not judged
     - not recorded
     - route-trial
   * - CI placement, 100 um macro gaps
     - cd7b2e3
     - detailed placement
     - +0.267 / +0.148
     - 0
     - -0.517, not repaired
     - not routed
     - not routed
     - 1,108,491 at synthesis
     - trial-placement
   * - first route
     - 0e03e60
     - GDS; sign-off cut short
     - -4.423 / -4.687 extracted (-0.033 at global route)
     - -4,495
     - -0.136 slow, -0.148 fast extracted
     - 0
     - 0 router violations; sign-off DRC not read
     - not recorded
     - first-route
   * - wire capacitance scaled by 2.03
     - d9af58a (with 95e4ade)
     - detailed placement, then stopped
     - -34.835 / -35.099
     - -270,245
     - not repaired
     - not routed
     - not routed
     - not recorded
     - first-route (Timing)
   * - global-route adjustments of the sign-off tool's closing notes, section ihp-sg13g2 at size (0.65, 0.5, 0.15, 0.15)
     - 8a680c0 with the adjustments changed
     - global route, stopped after 20 minutes of congestion iterations
     - 
     - 
     - 
     - not finished
     - not routed
     - not recorded
     - base-signoff (Routing)
   * - base sign-off
     - 8a680c0 to f4c8d1e (stage inputs of f4c8d1e)
     - GDS and whole sign-off, SIGNOFF FAIL
     - -1.940 sign-off, -1.627 / -1.891 flow, extracted after the ECO (-0.537 before it)
     - -244.1
     - +0.108 slow, +0.041 fast (sign-off)
     - 0
     - 0 router violations; sign-off 14,891 markers
     - 1,831,764
     - base-signoff
   * - second sign-off
     - 734715a to 529e65b (stage inputs of 529e65b)
     - GDS and whole sign-off, SIGNOFF FAIL
     - -1.235 sign-off, -0.883 / -1.147 flow, extracted after the ECO (-0.945 before it)
     - -80.0 (flow)
     - +0.149 slow, +0.051 fast (sign-off)
     - 0
     - 0 router violations; sign-off 0 markers
     - 1,877,893 (sign-off's cell area)
     - second-signoff
   * - third sign-off (fourth run, before its ECO)
     - 37f500f to 028273d (stage inputs of 028273d)
     - detailed route; final stage, GDS and whole sign-off on that database,
       SIGNOFF OPEN
     - -1.074 sign-off; -1.271 flow, extracted; -1.535 at 7.143 (757
       endpoints miss)
     - -200.2 at 7.407 (sign-off)
     - +0.154 slow, +0.018 fast (sign-off)
     - 0
     - 0 router violations; sign-off 0 markers
     - 2,103,574 (sign-off's cell area)
     - third-signoff
   * - third sign-off (fourth run, after its ECO)
     - 37f500f to 028273d (stage inputs of 028273d)
     - GDS and whole sign-off, SIGNOFF OPEN
     - -1.004 sign-off; -1.220 / -1.484 flow, extracted after the ECO
     - -384.5 (flow)
     - +0.167 slow, +0.068 fast (sign-off)
     - 0
     - 0 router violations; sign-off 0 markers
     - 2,110,169 (sign-off's cell area)
     - third-signoff
   * - queue write-back (fifth run, branch queue-write-back)
     - ecf2a5c to d3e6176 (stage inputs of d3e6176)
     - global route, stopped on 1,983 overflow
     - -0.814 / -1.078 at detailed placement; -0.239 / -0.503 after the tree
     - -24.9 after the tree
     - +0.040 slow, +0.038 fast after the tree (3,687 delay cells)
     - 1,983
     - not routed
     - 2,077,372 after the tree (design area less the macros)
     - queue-write-back
   * - sixth run (queue write-back, east band kept free)
     - 2e781f0 (stage inputs of main at 7186b90)
     - detailed route; final stage, GDS and whole sign-off on that database
       without an ECO, SIGNOFF OPEN
     - -0.190 sign-off; -0.330 / -0.594 flow, extracted (74 endpoints miss
       7.143)
     - -13.4 (flow); -0.53 at 7.407 (sign-off)
     - +0.091 slow, +0.019 fast (sign-off)
     - 0
     - 0 router violations; sign-off 0 markers
     - 2,114,611 (sign-off's cell area)
     - sixth-run
   * - seventh run (closure by class)
     - ff290f3, ECO stage of 3719fbc
     - whole flow with the ECO and whole sign-off, SIGNOFF FAIL (crossings;
       slack, clocks, electrical and antenna open)
     - -0.463 sign-off; -0.568 / -0.832 flow, extracted (45 endpoints miss
       7.143)
     - -6.90 (flow); -1.13 at 7.407 (sign-off)
     - +0.174 slow, +0.060 fast (sign-off)
     - 0
     - 0 router violations; sign-off 0 markers
     - 2,077,882 (sign-off's cell area)
     - seventh-run
   * - eighth run (closing ECO reworked)
     - 1531f7a, ECO stage of 6f66ae2
     - whole flow with the ECO and whole sign-off, SIGNOFF FAIL (antenna and
       clocks on stale pending rows, both met; slack and electrical open)
     - +0.025 sign-off; -0.132 / -0.396 flow, extracted (39 endpoints miss
       7.143)
     - -4.65 (flow)
     - -0.028 slow, -0.037 fast (sign-off, 4 endpoints)
     - 0
     - 0 router violations; sign-off 0 markers
     - 2,078,486 (sign-off's cell area)
     - eighth-run
   * - ninth run (hold repaired on the extracted route; netlist frozen)
     - dd77e2c, ECO stage of bae6a5d
     - whole flow with the ECO and whole sign-off, SIGNOFF FAIL (slack on its
       stale pending row, met); SIGNOFF OPEN once the row is removed
       (electrical, 1 SRAM slew)
     - +0.021 sign-off; -0.137 / -0.401 flow, extracted (41 endpoints miss
       7.143)
     - -4.74 (flow)
     - +0.178 slow, +0.059 fast (sign-off)
     - 0
     - 0 router violations; sign-off 0 markers
     - 2,080,342 (sign-off's cell area)
     - ninth-run
   * - 140 MHz round 1, eighth try (on the ninth run's frozen base)
     - 294a841
     - ECO round through its first route and its repair on the extracted
       route; stopped in the antenna route, no result
     - -0.179 / -0.141 flow at 7.143, after the first route and after the
       repair
     - -0.92 (flow, first route)
     - +0.153 slow, +0.033 fast (flow, first route)
     - 
     - shorts over service bank 1 left on 2 to 8 nets by every route
     - 
     - eco-round1
   * - 140 MHz round 1, twelfth try (on the ninth run's frozen base)
     - 4dcd6a7, sign-off at 354180b
     - ECO round 1 routed and signed off, SIGNOFF PASS ``ptm-eco``
     - +0.040 sign-off at 7.143 (flow -0.146)
     - -0.625 (flow)
     - +0.184 slow, +0.066 fast (sign-off)
     - 
     - 0 router violations; sign-off 0 markers
     - 2,081,866 (sign-off's cell area)
     - eco-round1
   * - tenth run (both revisions from one clean checkout)
     - c9f91fd
     - whole flow, closing ECO, sign-off of the base (SIGNOFF OPEN,
       electrical, 1 SRAM slew), round 1 and sign-off of the 140 MHz
       revision (SIGNOFF PASS ``ptm-eco``), all by one ``make signoff``
     - +0.021 base sign-off; +0.040 ECO sign-off at 7.143
     - -0.625 (flow, ECO)
     - +0.059 fast base, +0.066 fast ECO (sign-off)
     - 0
     - 0 router violations; sign-off 0 markers in both
     - 2,080,342 base, 2,081,866 ECO (sign-off's cell area)
     - tenth-run
   * - eleventh run (mended RTL, both revisions from one clean checkout)
     - c0ab4d0
     - whole flow, closing ECO, sign-off of the base (SIGNOFF FAIL: setup
       on 3 endpoints, slew of the same 3 nets, clock slew on 4 pins),
       round 1 and sign-off of the 140 MHz revision (SIGNOFF FAIL, the same
       misses), all by one ``make signoff``
     - -1.196 base sign-off; -1.451 ECO sign-off at 7.143
     - -4.003 (flow, ECO)
     - +0.017 fast base, +0.063 fast ECO (sign-off)
     - 0
     - 0 router violations; sign-off 0 markers in both
     - 1,950,362 base, 1,953,733 ECO (sign-off's cell area)
     - eleventh-run
   * - twelfth run (closing ECO and later stages on the eleventh run's
       routed database)
     - 5ea6ac4
     - closing ECO, finish; stopped at the start of sign-off, since clock
       pins rerouted by the ECO read up to 0.200 ns slow (about 164 ps
       typical, over 150)
     - 0.000 / -0.226 (flow)
     - -1.387 (flow)
     - not read
     - 0
     - 0 router violations
     - not read
     - thirteenth-run
   * - thirteenth run (closing ECO and later stages on the eleventh run's
       routed database)
     - 4f6449b
     - closing ECO with two repair passes on the extracted route, sign-off
       of the base (SIGNOFF PASS ``ptm-base``), round 1 and sign-off of the
       140 MHz revision (SIGNOFF PASS ``ptm-eco``), all by one ``make
       signoff``
     - +0.081 base sign-off; +0.177 ECO sign-off at 7.143
     - 0.000 (flow, ECO)
     - +0.063 fast base, +0.063 fast ECO (sign-off)
     - 0
     - 0 router violations; sign-off 0 markers in both
     - 1,952,166 base, 1,955,138 ECO (sign-off's cell area)
     - thirteenth-run
   * - fourteenth run (whole flow from an empty build folder, diodes at the
       SRAM edges)
     - 90297a6 to 0542748
     - closing ECO (started twice, the first stopped after its first repair
       pass at -1.883 ns), sign-off of the base (SIGNOFF FAIL ``ptm-base``:
       slack, electrical), antenna check of the base's GDS (pass), round 1
       and sign-off of the 140 MHz revision (SIGNOFF PASS ``ptm-eco``), antenna
       check of its GDS (pass)
     - -0.817 base sign-off (flow -0.966 / -1.230); +0.052 ECO sign-off at 7.143
     - -9.800 (flow, base at 7.407)
     - +0.042 fast base, +0.068 fast ECO (sign-off)
     - 0
     - 0 router violations; sign-off 0 markers (base)
     - 1,965,030 base, 1,968,428 ECO (sign-off's cell area)
     - fourteenth-run
   * - fifteenth run (closing ECO and later stages on the fourteenth run's
       routed database; fanout buffers no longer built from delay cells,
       hold on the extracted route repaired at the endpoints)
     - 8ade8d4 to 2aa1017
     - closing ECO (started three times; below), sign-off of the base
       (SIGNOFF PASS ``ptm-base``), antenna check of the base's GDS (FAIL:
       2 gates of one register's clock input at 201.03 against 200); round 1
      ; sign-off of the 140 MHz revision (SIGNOFF FAIL ``ptm-eco``:
       setup -0.131 ns at 7.143 on 6 endpoints, 4 slew pins; DRC, LVS and
       frozen pass)
     - +0.169 base sign-off (flow 0.000 / -0.219); -0.131 ECO sign-off at
       7.143 (flow -0.280)
     - -3.887 (flow, base), -1.677 (flow, ECO)
     - +0.048 fast base (sign-off), +0.063 fast ECO (sign-off)
     - 0
     - 0 router violations; sign-off 0 markers (base)
     - 1,964,901 base, 1,967,850 ECO (sign-off's cell area)
     - fifteenth-run
