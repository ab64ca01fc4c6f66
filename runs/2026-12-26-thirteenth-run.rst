Twelfth and thirteenth runs: the closing ECO's slew repairs
===========================================================

Both runs start from the eleventh run's build folder, whose stages up to
detailed routing have the same inputs (the flow stamps each stage by the
content of its inputs), so only the closing ECO and the stages after it ran
again. The twelfth run used commit 5ea6ac4 and was stopped at the start of
its sign-off. The thirteenth is one ``make signoff`` at 12 threads at commit
4f6449b, in which both revisions read SIGNOFF PASS, and the 140 MHz
revision then passed the release bars.

.. image:: images/thirteenth-routed.png
   :alt: The base after the closing ECO, thirteenth run

Twelfth run
-----------

The closing ECO buffered the three ``sg13g2_nor3_2`` outputs that drive
about 0.33 pF of wire into bank 1 of the line port 1 queue table::

    eco: _57068_/Y drives u_queue1_tbl.g_bank\[1\].u_sram.write_data\[34\] at 3.22 ns, buffered
    eco: _57591_/Y drives u_queue1_tbl.g_bank\[1\].u_sram.write_data\[41\] at 3.17 ns, buffered
    eco: _57062_/Y drives u_queue1_tbl.g_bank\[1\].u_sram.write_data\[32\] at 3.01 ns, buffered

The final database then met 7.407 ns in the flow's report (0.000 ns, with
-0.226 ns at 7.143 ns for the round to take up). A timing session on the
final database with the flow's extracted parasitics still found clock pins
over the limit. On the leaf net of one enqueue FIFO entry, five registers
read 0.153 to 0.157 ns of slew at the slow corner before the ECO and 0.196
to 0.200 ns after it (about 164 ps typical, against 150 ps). Their driver
and loads had not moved, and the wire's capacitance rose only from 0.20 to
0.21 pF, so the net had been routed again on a more resistive path. The ECO
checked the clock pins only before its first route. The run was stopped
once its sign-off had started, since the clock class could not pass.

Changes for the thirteenth run
------------------------------

- The closing ECO now repairs clock pins from 0.15 ns at the slow corner
  before its first route (195 pins on 57 nets on this database, against 119
  on 40 at 0.17 ns), and moves every sink group of a net that has a pin over
  the limit, not only the pins over it.
- After the first route it extracts the block and, while hold, slew, load,
  antennas or clock pins above 0.17 ns miss, repairs them and routes again,
  twice at most. The flow counts 10 loads on one leaf buffer of the enqueue
  FIFO where sign-off counts 5, so fanout does not start a repair.
- The synthesis stamp hashes the design description's RTL file and include
  lists instead of the whole file, so a new bench entry no longer reruns the
  flow. The eleventh run's synthesis inputs are the same under both stamps
  (no RTL, ``flow/synth.tcl`` or ``flow/setup.tcl`` change since c0ab4d0),
  and the stamp in the copied build was rewritten to the new form.
- ``signoff/pending`` keeps only the one-bank throughput row.

Thirteenth run: closing ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Clock pins over 0.17 ns
     - Other
   * - before the ECO, extracted
     - -1.535
     - +0.128 / -0.038
     - 119 on 40 nets
     - 12 slew, load and fanout violations
   * - first pass: 99 clock buffers, 3 slow drivers buffered, 738 cells
       touched, 1,055 nets and 4,411 nets with extended ends routed again
       (1,090 s)
     - +0.039
     - -0.115 / -0.149
     - 0
     - 8 antenna nets
   * - repair pass 1: 402 cells, 532 nets (848 s)
     - -0.046
     - +0.141 / +0.027
     - 0
     - 1 antenna net
   * - repair pass 2: 18 cells, 27 nets (727 s)
     - -0.046
     - +0.141 / +0.050
     - 0
     - none

After the first repair pass the flow read its worst setup path, into the
``A_MEN`` pin of bank 2 of the service table, at -0.046 ns. Which change of
that pass moved it was not traced. The stage took 3,395 s.

Sign-off of the base
--------------------

Sign-off ran 4 checks at a time beside the 140 MHz round and passed every
class::

    PASS  slack        39 of 39 items passed, 671 s
    PASS  clocks       16 of 16 items passed, 1293 s
    PASS  electrical   19 of 19 items passed, 593 s
    SIGNOFF PASS ptm-base: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh run
     - Thirteenth run
   * - setup at 7.407 ns, slow (func)
     - -1.196 ns, 3 endpoints
     - +0.081 ns (``u_svc_tbl.g_bank[0].sweep_write`` to bank 2 ``A_MEN``)
   * - hold, slow / typical / fast
     - +0.200 / +0.079 / +0.017 ns
     - +0.187 / +0.127 / +0.063 ns
   * - slew pins over the limit
     - 6 (worst 3.214 ns against 2.507)
     - 0 (worst 0.537 ns against 0.595, an SRAM address pin)
   * - clock slew, typical
     - 208.3 ps, 4 pins over 150
     - 120.3 ps
   * - port skew, func / shift
     - 0.365 / 0.751 ns
     - 0.373 / 0.765 ns
   * - IR drop, VDD
     - 3.14 mV (0.262%)
     - 3.09 mV (0.257%)
   * - power on the workload
     - 71.8 mW (clock 31.1)
     - 71.9 mW (clock 31.1)
   * - cell area
     - 1,950,362 um2
     - 1,952,166 um2

DRC (0 markers), LVS, antenna, equivalence, the RTL comparison, crossings,
the bench on the RTL and both netlists, coverage (99.67% of lines, 98.73% of
branches) and mutants (27 of 30, 18 of 20 in control) passed. The bench
took 38.8 s of the 40 s allowed, with the round running beside it. The
flow's own figure for the worst setup path was -0.046 ns, 0.127 ns below
sign-off's.

The project's checks passed, and each bad case failed as it must: targets
(72.26% over the L, 54.19% over the core's box), feed points, scan shift
through the 8 chains, the four-state reset simulation and the hand-off
views.

The 140 MHz revision
--------------------

Round 1 started from a copy of the base's final database at 7.143 ns and
ran unchanged from the tenth and eleventh runs::

    round1: before, setup -0.310 ns (TNS -2.471) at slow, hold -0.020 slow, -0.064 fast, 1 electrical violation
    round1: routed, setup -0.015 ns (TNS -0.015) at slow, hold 0.144 slow, 0.044 fast
    round1: after, setup +0.051 ns, hold 0.147 slow, 0.050 fast; 132 added, 70 resized, 148 moved, 350 against the base

Its ``repair_design`` again stopped on the incremental router six times
(``RSZ-0074``), but nothing was left over its limits at sign-off::

    SIGNOFF PASS ptm-eco: 29 passed; not applicable: lock, rebuilt, levels,
    faults, record

Setup at 7.143 ns is +0.177 ns at the slow corner (+1.439 typical, +1.974
fast), into bank 1 of the line port 1 queue table; hold is +0.194 / +0.127 /
+0.063 ns; ``eco_changes`` is 350 against the cap of 1,500; the frozen-base
comparison found no change to ports, logic, clock tree, pins, pin order,
outline or the top supply layers. DRC, LVS, antenna, equivalence, IR drop
(3.20 mV, 0.267%), power (74.2 mW at 7.143 ns, clock 32.2 mW), the bench on
both netlists, coverage and mutants (27 of 30, 18 of 20) passed.

``make eco-signoff-checks`` then passed every project check on the ECO
revision, the netlist bench on ``build/ptm-eco/final.v`` among them::

    PASS eco_endpoints (0 endpoints miss 7.143 ns at the slow corner, worst 0.051 ns, cap 1500)
    PASS tx_cycles_per_1000 6000 (at most 6000)
    PASS line0_tx_cycles_per_1000 5355 (at most 6000)
    PASS line1_tx_cycles_per_1000 5382 (at most 6000)
    PASS switch_cycles 1552 (at most 2048)
    scan_shift: 8 passed, 0 failed
    views: 15 files in build/ptm-eco/handoff, sums in SHA256SUMS

Release
-------

After ``make signoff``, ``signoff run signoff/ptm_eco.toml --release -j 8
--out build/signoff/ptm-eco-release`` ran on the same build in 1,722 s::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ptm-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Its ``report.json`` reads release true. Commit 4f6449b is release 1.1 of
both revisions. The base was not run with ``--release``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - closing ECO at 7.407 ns (twelfth run)
     - 3,192
   * - closing ECO at 7.407 ns (thirteenth run)
     - 3,395
   * - finish, GDS
     - 138, 18
   * - base sign-off (4 checks at a time) and checks, beside the round
     - about 3,300 and 900
   * - 140 MHz round 1
     - 2,408
   * - ECO sign-off and checks
     - about 2,000 and 1,000
   * - ``make signoff`` in all (thirteenth run)
     - 8,768 (2 h 26 min) from the closing ECO on, ended with status 0

Not run or not checked
----------------------

The stages up to detailed routing were not rerun; their figures and times
are those of the eleventh run's record, and a ``make signoff`` of 4f6449b
from an empty build folder has not been run. The bench took 38.8 s of the
40 s allowed in the base's sign-off, with the round beside it (35.5 s in the
ECO sign-off), so there is little room for new runs. The lock compare reads not
applicable in a clone outside the project's checkout, where CI compares it.
The kit's extra DRC rules were not run (over 10,000 cells), and density was
not checked.
