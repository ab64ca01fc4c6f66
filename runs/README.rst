Runs
====

Each row is one run of the flow on a committed state; figures are at the slow
corner with 5% derates and 0.2 ns uncertainty, ideal clocks before the clock
tree. Hold is not repaired before the tree. Records of the runs that decided
something are beside this table.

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
