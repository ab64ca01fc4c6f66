Base revision: ninth run, hold repaired on the extracted route, netlist frozen
==========================================================================

The ninth run from synthesis, on the RTL of 7186b90. ``make route_detail``
ran at 12 threads in a fresh clone of dd77e2c with an empty build folder, and
make built every stage. The clone was then brought to bae6a5d, which changes
only the closing ECO's script and the ``signoff`` target, and ``make signoff``
went on from the ECO stage. Every stage up to detailed routing gave the
eighth run's result again, and so did the ECO's first pass (same counts of
locked, freed and changed cells). The sign-off of the result::

    SIGNOFF FAIL ptm-base (not signed off): 26 passed; failed: slack;
    open: electrical; not applicable: lock, frozen, rebuilt, levels,
    faults, record

Slack failed only on its pending row, because hold is now met everywhere
(``fail pending/*: nothing fails under the pending row ptm:slack: remove the
row``). The row is removed in the commit of this record, and
``signoff run --only electrical,slack`` on the same build with the new
pending list gave::

    PASS  slack        39 of 39 items passed, 114 s
    SIGNOFF PARTIAL ptm-base (not signed off): 1 passed; open: electrical

so a full run on this build reads SIGNOFF OPEN. What stays open is one SRAM address input,
0.010 ns over its slew limit. The project's own checks all passed, each with
its bad case. The netlist is frozen at this run (below).

Hold at the protection bank
---------------------------

The eighth run's hold miss (-0.037 ns at the fast corner on four data inputs
of ``u_pq_tbl.g_bank[2]``) came from the ECO's own clock-slew buffer on that
bank's clock pin. The hold repair that followed timed the buffer's new net
without wire, so it added too little delay ahead of the bank. Two hold cells
also drove long wires to SRAM inputs over their slew limit for the same
reason.

The closing ECO now writes the block after its first route, extracts it in a
session of its own and times it. Where hold is under its margin, or an
electrical limit or an antenna ratio is broken, it repairs once more on the
extracted wires (diodes, slew and load, hold), legalizes in the same window
as the first pass, and routes the changed nets again. That route also serves
as the first antenna round. In this run::

    eco: changes route, attempt 1, 1318 s
    eco: routed, setup slow -0.131, hold slow -0.066, hold fast -0.060
    eco: routed, 2 slew, load and fanout violations, 9 antenna nets
    eco: 91542 cells locked, 609 neighbours of changed cells free to move
    eco: routed repair, 248 cells added, resized or moved, wires taken off 372 nets
    eco: repairs route, attempt 1, 911 s
    eco: 2 nets over the antenna ratio after the route
    eco: antenna 1 route, attempt 1, 938 s
    eco: 0 nets over the antenna ratio after antenna round 1

The stage took 3,636 s against 3,993 s, since the second repair's route
replaced one of the eighth run's three antenna rounds. A trial of the same
second pass at 3 threads on the eighth run's final database, run beside this
one, was stopped with 9 router violations left after 30 iterations; the
run's own route at 12 threads ended with none.

The SRAM slew left open
-----------------------

One input stays over its limit: ``u_pq_tbl.g_bank[3]`` ``A_ADDR[7]`` at
0.6049 ns against 0.5952 at the slow corner, in both modes. The flow reads
0.606 ns there too. It is driven by an ``sg13g2_nand2_1`` over a long wire.
``repair_design`` on the extracted wires lists it among its slew violations
and changes nothing (0 resized, 0 buffers, in a session on this run's final
database), since the slew is made by the wire and not by the driver's own
output. This is the third attempt on the class (8 SRAM slews and 6 loads in
the seventh run, 2 slews in the eighth, 1 now), so it stands in the pending
list with this figure and cause. The 140 MHz revision's round steps the
drivers of SRAM inputs over 0.53 ns up in drive strength; on this database
that makes ``_63656_`` an ``sg13g2_nand2_2`` along with four others.

Before and after
----------------

Sign-off figures, eighth run (stage inputs of 6f66ae2) against ninth (stage
inputs of bae6a5d).

.. list-table::
   :header-rows: 1

   * - Class
     - Eighth run
     - Ninth run
   * - setup, func, slow / typ / fast
     - +0.025 / +1.458 / +2.038 ns
     - +0.021 / +1.459 / +2.038 ns (``forward_result_q`` to ``lnk_wr_data[22]``)
   * - setup, shift, slow / typ / fast
     - +1.828 / +3.841 / +4.964 ns
     - +1.823 / +3.838 / +4.963 ns
   * - hold, func, slow / typ / fast
     - -0.028 / -0.028 / -0.037 ns
     - +0.178 / +0.128 / +0.059 ns
   * - hold, shift, slow / typ / fast
     - as func
     - +0.178 / +0.128 / +0.059 ns
   * - electrical
     - 2 SRAM slews
     - 1 SRAM slew (0.6049 against 0.5952 ns), no load or fanout miss
   * - clocks
     - slew 132.0 ps, port skew 0.456 ns (func, slow)
     - slew 131.4 ps, port skew 0.457 ns (func, slow), 0.684 ns (shift)
   * - antenna
     - 0 nets
     - 0 nets
   * - DRC, LVS
     - 0, matched
     - 0, matched
   * - static IR drop
     - 0.232%
     - 0.232% (2.78 mV)
   * - power (workload)
     - 72.9 mW
     - 72.9 mW, clock 31.0 mW

Mean clock arrival at the port registers is 2.278 ns at the slow corner,
1.471 ns typical and 1.010 ns fast, as in the eighth run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 62
   * - global placement
     - 305
   * - detailed placement
     - 73
   * - clock tree
     - 557
   * - global route
     - 972
   * - detailed route
     - 3,270
   * - closing ECO
     - 3,636
   * - finish, GDS
     - 110, 12
   * - sign-off
     - about 20 minutes

Netlist freeze
--------------

The netlist is frozen at the stage inputs of bae6a5d. Its final database,
which ``make`` rebuilds from those files, is the start of the 140 MHz ECO.
Timed at 7.143 ns on its extracted wires at the slow corner (``make
eco-start``)::

    FIGURE wns_ns -0.401
    FIGURE tns_ns -4.738
    FIGURE failing_endpoints 41 (against the ECO's cap of 1500 instances)
        top             11   -0.401    -1.578
        u_bse            2   -0.133    -0.231
        u_pq_tbl         1   -0.153    -0.153
        u_qm             7   -0.259    -0.753
        u_sched0        17   -0.223    -1.856
        u_sched1         1   -0.013    -0.013
        u_sel_tbl        2   -0.116    -0.153
      -0.401 top        u_qm.u_protection.forward_result_q$_DFF_PN0_/Q -> lnk_wr_data[22]$_DFF_P_/D
      -0.259 u_qm       u_qm.u_protection.forward_result_q$_DFF_PN0_/Q -> u_qm.wr_spare[22]$_DFF_P_/D
      -0.246 u_qm       u_qm.u_protection.forward_result_q$_DFF_PN0_/Q -> u_qm.wr_spare_valid$_DFF_PN0_/D
      -0.229 top        u_sel_tbl.g_bank[3].read_q[8]$_DFF_P_/Q -> sel_wr_data[29]$_DFF_P_/D
      -0.223 u_sched0   u_sched0.update_valid$_DFF_PN0_/Q -> u_sched0.summary[0]$_DFFE_PN0P_/D
      -0.196 top        u_sel_tbl.g_bank[3].read_q[8]$_DFF_P_/Q -> sel_wr_data[31]$_DFF_P_/D
      -0.179 u_sched0   u_sched0.update_valid$_DFF_PN0_/Q -> u_sched0.summary[3]$_DFFE_PN0P_/D
      -0.177 top        u_qm.u_protection.forward_result_q$_DFF_PN0_/Q -> lnk_wr_valid$_DFFE_PN0P_/D
      -0.169 u_sched0   u_sched0.update_valid$_DFF_PN0_/Q -> u_sched0.summary[6]$_DFFE_PN0P_/D
      -0.164 u_sched0   u_sched0.update_valid$_DFF_PN0_/Q -> u_sched0.summary[37]$_DFFE_PN0P_/D

These are the flow's figures, which read the base's worst setup path 0.157 ns
worse than sign-off does at 7.407 ns (flow -0.137 ns, sign-off +0.021 ns on
the same path).

The 140 MHz round on the frozen base
------------------------------------

``make eco-signoff`` ran after the base's sign-off, on a copy of the frozen
base's final database. Round 1 stopped before routing six times, each cause
fixed in its script before the next try (a restart with a new driver upsizing counts among them):

- ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  '_38789_/Y' and net '_07547_' ... found route to 1 pins, expected 5`` in
  the setup repair's buffering. The setup repair now resizes only; on the
  eighth run's database it had buffered nothing.
- The same error on net ``_23814_`` (1 of 3 pins) in the ``repair_design``
  after the hold cells. Repair without the incremental global router then
  crashed in the router's database callbacks (signal 11 in
  ``grt::GlobalRouter::addDirtyNet`` from ``swapMaster``).
- With a fresh global route of the whole block before the incremental
  router opens, the error on ``_23814_`` came back: a net's new pins reach
  the incremental router's routes only when it is closed and opened again.
  The round does that before each ``repair_design``, and the stop on
  ``_23814_`` came back all the same. The net is local (four pins within
  11 um). A ``repair_design`` call that stops this way is now reported and
  counted, and the round goes on; the repair on the extracted route finds
  what such a call left (commit 8e8efee). That try got through its three
  repair and legalizing passes (five such stops, no resize moved more than
  6.7 um in the last pass, 277 changes against the base: 15 added, 117
  resized, 145 moved) and was in its detailed route when this record was
  written. Its result is not recorded.

Before the stops the round had resized 107 cells for setup (flow WNS from
-0.401 to -0.156 ns at ``sel_wr_data[29]``, 15 endpoints under the 0.1 ns
margin), added 11 hold cells, and stepped up the drivers of six SRAM inputs
between 0.532 and 0.606 ns, ``_63656_`` (the base's open slew) among them.
No round has completed at the commit of this record.

Not run or not checked
----------------------

The second ECO pass was not tried to completion before this run. The base is
not signed off: one SRAM slew stays open. ``lock`` reads N/A in a clone
outside the project's folder; CI compares it.

.. image:: images/ninth-routed.png
