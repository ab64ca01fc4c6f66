Fifteenth run: the closing ECO's repairs on the extracted route
==============================================================

The fourteenth run's base missed setup at sign-off (-0.817 ns at the slow
corner) on SRAM inputs behind cells that the closing ECO added on the
extracted route. This run reads the cause on its own databases, mends it,
and repeats the closing ECO and everything after it. It is one ``make
signoff`` at 12 threads in the project's checkout; the stages up to
detailed routing were reused by content from the fourteenth run's build
folder (their inputs are unchanged since commit 0542748), and the closing
ECO ran from ``10_route_detail.odb`` at the stage inputs of commit 2aa1017
(below; commit c0093a5 then changed comments in two of its scripts). Two earlier starts of the ECO in this run were stopped (below).
The runs were stopped after the 140 MHz revision's sign-off, before its
antenna check and project checks ended.

.. image:: images/fifteenth-routed.png
   :alt: The base after the closing ECO, fifteenth run

Cause
-----

The second start of the ECO in this run, with only the change to hold
repair below (commit ca35cc1), read setup -1.937 ns at the slow corner after its first
repair pass on the extracted route, on the same bit-mask pins of
``u_queue0_tbl.g_bank[3]`` as in the fourteenth run. The path ends behind
``fanout50541``, a ``sg13g2_dlygate4sd3_1`` that drives 0.205 pF to 9 pins
at 1.294 ns of slew and 1.715 ns of delay. It is a fanout buffer: the
pass's ``repair_design`` built 47 of them (``fanout50540`` to
``fanout50581``) from that delay cell. The first pass on the estimated
wires had freed the delay cells for its last hold repair and never put
them back under ``dont_use``, and the new nets have no parasitics in the
session, so repair timed each such buffer as if it drove no wire. The
first route's database (``11_eco_routed.odb``) holds no delay cell outside
hold repair; the database after the pass holds 47.

Changes
-------

- ``flow/eco.tcl`` (commit 2aa1017): the delay cells go back under
  ``dont_use`` after the first pass's last hold repair.
- ``flow/hold_local.tcl`` (commits 8ade8d4, ca35cc1): on the extracted
  route, hold is repaired one endpoint at a time, with a delay cell placed
  at the endpoint; it grows by ``replace_cell`` from
  ``sg13g2_dlygate4sd1_1`` up while the endpoint keeps the setup reserve of
  0.1 ns, and chains where the largest is not enough. Output ports still go
  to ``repair_timing -hold``. ``repair_timing -hold`` puts its delay cell
  at the driver, where on a long net it would drive the whole wire, timed
  without it. On the fourteenth run's first routed database it repaired the
  250 register and SRAM endpoints of the 252 under the margin of 0.05 ns
  with 250 cells (200 of the smallest size), the 2 output ports went to
  ``repair_timing -hold``, and the estimated setup slack stayed at
  +0.037 ns.

The first start of the ECO at 8ade8d4 took trial cells out through the
database, which left the timer's levels out of step, and the following
``repair_timing -hold`` for the ports stopped with STA-2300; the cells now
change size in place (ca35cc1). The second start (ca35cc1) was stopped
after the reading above; the third (2aa1017) is the run recorded here.

Closing ECO
-----------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Slew, load, fanout
     - Antenna nets
   * - before the ECO
     - -0.210
     - +0.093 / -0.044
     - 72
     -
   * - first route
     - +0.037
     - +0.054 / -0.081
     - 5
     - 4
   * - after repair pass 1 (252 delay cells at endpoints)
     - +0.035
     - +0.153 / +0.017
     - 4
     - 20
   * - after repair pass 2 (25 delay cells at endpoints)
     - +0.039
     - +0.184 / +0.017
     - 0
     - 4, then 0 after one antenna round

Each repair pass left a few output ports under the margin to
``repair_timing -hold`` (5, then 3). The ECO added 122 diodes at the SRAM
edges; 41 of 4,256 SRAM pins and SRAM-driven gates have their nearest diode
beyond reach (farthest 55.9 um). Its four routes took 923, 2,651, 1,575 and
1,133 s, and the ECO 7,257 s. The final database reads 0.000 ns of worst
setup slack at 7.407 ns in the flow's timing, and -0.219 ns (TNS -3.887)
at 7.143 ns.

Sign-off
--------

Base, ``signoff run signoff/ptm.toml -j 4 --record``: SIGNOFF PASS, 29
passed (not applicable: frozen, rebuilt, levels, faults, record)::

    PASS  electrical   19 of 19 items passed, 815 s
    PASS  slack        39 of 39 items passed, 825 s
    PASS  lvs          12 of 12 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 1961 s
    PASS  mutants      2 of 2 items passed, 2490 s
    SIGNOFF PASS ptm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- setup/func/slow +0.1695 ns, ``u_qm.u_enq_fifo.read_pointer[0]`` to
  ``queue1_rd_service[8]``; typical +1.481, fast +2.068, shift +1.763 ns
- hold +0.2365 / +0.1352 / +0.0479 ns at slow, typical and fast in both
  modes (fast: ``u_qm.enq_head[10]`` to ``u_qm.u_pipe0.stage1_op[10]``)
- no slew, load or fanout miss; worst slew ``u_svc_tbl.g_bank[3]``
  A_BM[31] at 0.5687 ns against 0.5952
- clock slew 133.1 ps typical (limit 150), port skew 0.333 ns func (limit
  0.5), 0.545 ns shift (limit 1.2)
- IR drop 0.252% (3.02 mV), power 72.0 mW (clock 31.4 mW); cell area
  1,964,901 um2
- coverage 99.669% lines, 98.726% branches; mutants 90% in all and in
  control logic (27 of 30, 18 of 20); the antenna check passes (sign-off's
  own, on the SRAMs' abstracts)

The project's checks on the base: the target check passes (utilization
72.56% over the L, 54.42% over the box; 34 endpoints miss 7.143 ns in the
flow's timing, worst -0.219 ns, under the cap of 1,500), feed points (41
straps and 366 / 372 feed points on VDD / VSS), 8 scan chains traced as in
the scan report, the scan shift simulation (8 chains, every bit out
unchanged) and the four-state reset simulation pass, and each bad case
failed as expected; its 11 hand-off views were written, and the branch
reported no error.

Antenna check of the GDS
------------------------

``scripts/check_antenna.sh build/ptm/final.gds``: the deck ran 1,901 s at
2 threads beside the sign-off, and the check fails::

    FAIL antenna_gds: 2 gates over the ratio, 10 items (Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)
        gate (873.93 1788.62) to (874.07 1789.36), from Ant.b_Metal3
        gate (873.96 1789.99) to (874.09 1791.11), from Ant.b_Metal3

Both gates are the clock input of one register,
``u_qm.u_pipe0.u_app_fifo.g_entry[1].entry_q[67]`` (sg13g2_sdfrbpq_1, CLK
at 874.0, 1789.6 um), on the clock leaf net
``clknet_4_7__leaf_u_qm.u_pipe0.u_app_fifo.g_entry[1].entry_clk`` (a
sg13g2_buf_16 at 1,100, 1,741 um and six registers spread from 529 to
874 um). The deck's report gives the gate a ratio of 201.03 summed over
Metal1 to Metal3 (Metal3 alone 187.06, Metal2 12.42, Metal1 1.55) against
200, with no diode or driver joined up to Metal3; the higher layers add
nothing, so each later rule repeats the same sum. It is no SRAM net, so no
diode of the SRAM edges guards it. The router's ``check_antennas`` after
the closing ECO and sign-off's antenna check report no net over the ratio.
The fourteenth run's base GDS had no gate over the ratio; whether this
run's closing ECO rerouted the net was not read. The bad case failed as expected (2 gates over
the ratio).

140 MHz revision
----------------

Round 1 ran from a copy of this base's final database beside the base's
sign-off (2,683 s): 366 changes by its own count (190 added, 19 removed, 61
resized, 96 moved) and 60 diodes. The flow read -0.219 ns at 7.143 ns
before it, -0.020 ns after its first route, and -0.280 ns (TNS -1.677) with
46 slew, load and fanout violations after its repair on the extracted
route. ``signoff run signoff/ptm_eco.toml -j 8 --record``::

    FAIL  electrical   15 of 19 items passed, 177 s
    FAIL  slack        38 of 39 items passed, 186 s
    PASS  frozen       8 of 8 items passed, 653 s
    PASS  lvs          12 of 12 items passed, 1081 s
    PASS  drc          3 of 3 items passed, 1170 s
    SIGNOFF FAIL ptm-eco (not signed off): 28 passed; failed: slack, electrical; ...

- setup/func/slow -0.131 ns at 7.143 ns on 6 of 31,152 endpoints (0.785 ns
  in all), all bit-mask pins of ``u_queue1_tbl.g_bank[0]``, from
  ``u_queue1_tbl.g_command[3].u_command_fifo.pop``; typical +1.362, fast
  +1.949 ns (worst paths in the timing reports)
- hold +0.237 / +0.135 / +0.063 ns at slow, typical and fast; the slack
  check's other 38 items pass
- ``eco_changes`` 314 (cap 1,500), frozen comparison passes; IR drop 0.260%
  (3.13 mV), power 74.3 mW (clock 32.4 mW); DRC, LVS, equivalence, gate
  simulation and mutants pass
- slew: 4 pins over at the slow corner, ``u_svc_tbl.g_bank[3]`` A_BM[31] at
  0.711 ns and ``u_svc_tbl.g_bank[2]`` A_BM[31] at 0.6115 ns against
  0.5952 among them, and the first at 0.4851 ns against 0.476 at the
  typical corner. Their net is driven by ``fanout51073``, a
  ``sg13g2_buf_4`` that round 1's repair added at (612.9, 1000.0 um); its
  loads run from the bank 2 pins at y 1,052 um to a buffer at y 1,336 um.

The antenna check of its GDS had not ended when the runs were stopped, and
its project checks did not run: the sub-make that starts them read the
closing ECO's stamp after commit c0093a5 had changed its comments, began the
closing ECO again, and was stopped. The fourteenth run's 140 MHz revision,
on the earlier base, passed.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis to detailed route
     - reused from the fourteenth run (inputs unchanged)
   * - closing ECO (third start)
     - 7,257
   * - finish, GDS
     - 141, 15
   * - base sign-off (4 checks at a time)
     - 2,490 for its longest check (mutants), beside the round
   * - antenna check of the base's GDS
     - 1,901 for the deck, beside the sign-off
   * - 140 MHz round 1, then ECO finish
     - 2,683, then about 3 minutes
   * - ECO sign-off (8 checks at a time)
     - 1,170 for its longest check (DRC)

Not run or not checked
----------------------

The closing ECO's first route and first repair were not changed, so its
first route repeats the fourteenth run's figures. Whether the net of the
antenna fault was rerouted by this run's closing ECO was not read, and no
repair of it was tried: a repair needs another closing ECO and sign-off
(about three hours). The router's check and sign-off's take the driver's
diffusion as protecting the whole net, whichever layer joins it, while the
deck finds no diffusion joined to this gate up to Metal3; no stage of the
flow reads that before the GDS. Round 1's repair on the
extracted route still times its new buffers without wire, as the closing
ECO did before this run; its fanout buffer above and the setup misses
behind it were read only as far as written here. The kit's extra DRC rules
were not run, and the base was not run with ``--release``. The bench run
time was not read.
