Fourteenth run: antenna diodes at the SRAM edges
================================================

A measurement of the GDS of commit a8efb3d (the thirteenth run's layout),
made outside the project, found the kit's antenna rule broken on three SRAM
address nets when the metal and gates inside the SRAMs are counted and a
driver's or diode's diffusion protects a gate only from the metal layer
that joins it: ``u_sel_tbl.g_bank[0]`` A_ADDR[5] at 264
on Metal4, ``u_queue1_tbl.g_bank[2]`` A_ADDR[4] at 253 and A_ADDR[6] at 241
on Metal3, against 200. The router's ``check_antennas`` and sign-off's
antenna check read each SRAM pin through the SRAM's abstract and pass them.
This run is the first layout with the changes below. It is one ``make
signoff`` at 12 threads in the project's checkout, from an empty build
folder; its closing ECO was stopped once and started again with a change
(below), and every stage up to detailed routing ran once.

.. image:: images/fourteenth-routed.png
   :alt: The base after the closing ECO, fourteenth run

Changes
-------

- ``flow/diodes.tcl`` (commit 90297a6): global placement first puts an
  ``sg13g2_antennanp`` in the nearest free site in front of every SRAM input
  but the clock inputs, from the third row past the halo outwards (the first
  two hold the read registers), fixed (FIRM) so that the placer works round
  them. Global routing, after its last repair, adds one for each clock
  input and each gate that an SRAM output drives, and for any SRAM input
  that repair left without one, in the nearest free site. A diode within
  30 um of an SRAM pin or 20 um of a gate, centre to centre, counts as
  guarding it; each stage's summary counts those with none within reach.
- ``scripts/check_antenna.sh`` (commit 7c593a5): the antenna check of the
  GDS, a run-time copy of the kit's antenna deck with the edits above, run
  by ``make signoff`` on both revisions' GDS; its bad case (one SRAM with a
  250 um Metal2 wire on A_ADDR[4]) fails with 2 gates over the ratio in 12 s
  and runs in CI.
- ``flow/diodes_eco.tcl`` and ``flow/eco.tcl`` (commit 69e20c9): the closing
  ECO and the 140 MHz round give each diode that guards no SRAM pin or
  SRAM-driven gate within reach to the nearest one without a diode, or take
  it out, and route the nets whose pins changed; the closing ECO moves each
  new delay cell to the centre of its loads.
- Made during the run: round 1 lets the clock nets go while it moves and
  adds diodes (commit 0542748); the antenna check makes its paths absolute
  and its bad case must report its gates (819d236); the annotation count
  of the target check takes a driver pin with no net as unloaded (d70eff9).

Diodes
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Diodes added
     - SRAM inputs and SRAM-driven gates without a diode within reach
   * - global placement (SRAM inputs but clocks)
     - 3,100, all in free sites in front of the pins
     - not counted (clock inputs and gates wait for global routing)
   * - global routing
     - 1,009, 901 of them in free sites within reach
     - 106 of 4,256 after legalizing; farthest nearest diode 53.5 um
   * - closing ECO, final
     - 110 in three calls; 244 moved to a pin or gate without one and 231
       taken out
     - 37 of 4,256; farthest nearest diode 67.2 um

The final base holds 3,988 such diodes (3,036 of them fixed since global
placement) and 201 that the router's antenna repair added. Repair splits
SRAM input nets after the diodes are placed: hold and fanout repair put a
buffer between the driver and the SRAM pins and leave the diode on either
side, so each later stage adds diodes where the pin side has none.

Closing ECO
-----------

The first start of the closing ECO (commit 7c593a5) read setup +0.107 ns at
the slow corner on its first route and -1.883 ns after its first repair
pass on the extracted route. The worst paths end at five bit-mask pins of
``u_queue0_tbl.g_bank[3]`` behind ``fanout50541``, a
``sg13g2_dlygate4sd3_1`` that drives 0.2 pF over 480 um: a fanout buffer
that the pass's ``repair_design`` built from that delay cell, since the
first pass's last hold repair had left the delay cells free to use, timed
without wire because new nets have no parasitics in the session (the
fifteenth run's same pass built 47 such). That start was
stopped after the pass and the ECO started again at commit 69e20c9.

The second start moved 51 new delay cells to their loads in all, which
left the fanout buffers as they were. It ended with:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Slew, load, fanout
   * - before the ECO
     - -0.210
     - +0.093 / -0.044
     - 72
   * - first route
     - +0.037
     - +0.054 / -0.081
     - 5
   * - after repair pass 1
     - -1.996
     - +0.179 / +0.030
     - 17
   * - after repair pass 2 (final)
     - -0.966 (TNS -9.800), -1.230 at 7.143
     - +0.186 / +0.020
     - 3

The final misses are 48 endpoints, all SRAM inputs: bit-mask pins of
``u_queue0_tbl.g_bank[3]`` (to -0.966 ns, behind ``fanout50541``),
A_MEN of ``u_svc_tbl`` banks 1 and 2 (-0.395, -0.315), bit-mask pins of
``u_queue1_tbl.g_bank[0]`` (-0.275) and ``u_svc_tbl.g_bank[0]`` (-0.258).
Its four routes (changes, two repair passes, one antenna round) took 921,
2,500, 1,052 and 376 s, and the ECO 5,711 s in all.

Sign-off
--------

Base, ``signoff run signoff/ptm.toml -j 4 --record``: SIGNOFF FAIL, 27
passed, failed slack and electrical::

    FAIL  electrical   17 of 19 items passed, 548 s
    FAIL  slack        38 of 39 items passed, 553 s
    PASS  antenna      1 of 1 items passed, 136 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  lvs          12 of 12 items passed, 1765 s
    SIGNOFF FAIL ptm-base (not signed off): 27 passed; failed: slack, electrical; ...

- setup/func/slow: -0.8172 ns, ``u_qm.u_pipe0.head_request`` to
  ``u_queue0_tbl.g_bank[3]`` A_BM[45]; 26 of 31,152 endpoints miss, by 6.217
  ns in all; typical +1.487, fast +2.067, shift +1.772 ns
- hold +0.239 / +0.127 / +0.042 ns at slow, typical and fast
- slew/func/slow and slew/shift/slow: 3 pins over,
  ``u_svc_tbl.g_bank[2]`` A_BM[31] and A_BM[30] at 0.5963 ns (at most 0.5952)
- clock slew 127.8 ps typical, port skew 0.331 ns func, 0.547 ns shift
- IR drop 0.247% (2.96 mV), power 72.0 mW (clock 31.4 mW)
- coverage 99.669% lines, 98.726% branches; mutants 27 of 30, 18 of 20

The project's checks on the base: the target check failed first on its
parasitic count, which took the tree's 883 dummy loads (outputs without a
net) as loaded drivers missing from the SPEF, over 1% of the nets. With the
count mended (commit d70eff9) it passes (utilization 72.56% over the
L, 54.42% over the box, 73 endpoints miss 7.143 ns, worst -1.230 ns). The
other checks in the same branch passed: feed points (41 straps and 366 / 372
feed points on VDD / VSS), 8 scan chains traced and shifted, four-state
reset, 11 hand-off views, and each bad case failed as expected.

140 MHz revision: round 1 at commit 0542748 (the first try stopped with
ODB-0372 when it moved a diode off a clock net that the round holds
dont_touch during repair; the round now lets the clock nets go meanwhile)
started from -1.230 ns at 7.143 ns and ended at -0.036 ns in the flow, with
426 changes by its own count and 63 diodes added. ``signoff run
signoff/ptm_eco.toml -j 8 --record``::

    PASS  electrical   19 of 19 items passed, 405 s
    PASS  slack        39 of 39 items passed, 426 s
    PASS  frozen       8 of 8 items passed, 1205 s
    PASS  drc          3 of 3 items passed, 2090 s
    PASS  lvs          12 of 12 items passed, 2123 s
    SIGNOFF PASS ptm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

- setup/func/slow +0.0517 ns at 7.143 ns, ``u_svc_tbl.init_q`` to
  ``u_svc_tbl.g_bank[0]`` A_BM[21]; typical +1.368, fast +1.948
- hold +0.239 / +0.135 / +0.068 ns; worst slew 0.522 ns against 0.5952
- ``eco_changes`` 376 (cap 1,500), frozen comparison 0 changes in all 8 items
- IR drop 0.256% (3.07 mV), power 74.3 mW (clock 32.4 mW)

The project's target check on it passes (6 endpoints miss 7.143 ns in the
flow's timing, worst -0.036 ns). The netlist bench on its netlist passes
(tx and rx 6,000, line 5,343 / 5,376, switch 1,554 cycles), and its 8 scan
chains agree with the scan report. Its scan shift (8 chains) and four-state reset
simulations pass and its hand-off views were written; the branch ended with
status 0.

Antenna check of the GDS
------------------------

``scripts/check_antenna.sh build/ptm/final.gds``: the deck ran 2,559 s at 2
threads beside the sign-offs, and the check reads::

    PASS antenna_gds: no gate over the ratio in 13 cumulative rules and the others

Its first try in the run ran the deck for 1,648 s and then could not write
its report, since KLayout read the relative report path from the GDS's
folder; the bad case had passed all the same, as it expected only ``FAIL
antenna_gds`` and a missing report fails too. The script now makes every
path absolute, and the bad case must report its 2 gates over the ratio
(commit 819d236); the base was checked again with it.

On the 140 MHz revision's GDS the deck ran 2,377 s::

    PASS antenna_gds: no gate over the ratio in 13 cumulative rules and the others

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 42
   * - floorplan, scan, grid
     - 4, 1, 2
   * - global placement (with 3,100 diodes)
     - 242
   * - detailed placement, scan stitch
     - 59, 4
   * - clock tree
     - 466
   * - global route
     - 383
   * - detailed route
     - 2,538
   * - closing ECO (second start)
     - 5,711
   * - finish, GDS
     - 121, 10
   * - base sign-off (4 checks at a time)
     - 2,157 for its longest check, beside the round
   * - antenna check of the base's GDS
     - 2,559 for the deck, beside the sign-offs (the first try, 1,648 s,
       could not write its report; see below)
   * - ECO sign-off (8 checks at a time)
     - 2,123 for its longest check
   * - 140 MHz round 1, then ECO finish and GDS
     - 2,788, then about 3 minutes

Not run or not checked
----------------------

The fanout buffers built from delay cells were not found in this run, and
the base misses setup. The thirteenth run's GDS (release 1.1) was
not checked with the project's antenna check, since that build is gone; its
three faults are those measured outside the project. The kit's extra DRC
rules were not run, and the base was not run with ``--release``.
