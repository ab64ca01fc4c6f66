Tenth run: both revisions from one clean checkout
=================================================

The tenth run is one ``make signoff`` at 12 threads in a fresh clone of
commit c9f91fd with an empty build folder. Make built every stage of the base
revision from synthesis to GDS, signed it off with ``--record``, ran the
project's checks and the hand-off views, then ran round 1 of the 140 MHz ECO
on a copy of the base's final database, signed that off with ``--record`` and
ran the project's checks and views on it. No database was copied in by hand.
The stage inputs of the base are those of bae6a5d, at which the netlist is
frozen, and the round's script is that of 4dcd6a7.

.. image:: images/tenth-eco-routed.png
   :alt: The 140 MHz revision after round 1, tenth run

The sign-off verdicts::

    SIGNOFF OPEN ptm-base (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ptm-eco: 29 passed; not applicable: lock, rebuilt,
    levels, faults, record

The lock compare reads not applicable in a clone outside the project's
checkout (``there is no ../shared/lock, so nothing was compared``). CI
compares it on every landing.

The base revision
-----------------

Every stage gave the ninth run's result again. The final netlist and DEF are
byte for byte those of the ninth run (same SHA-256 sums), and every figure of
the base's ``report.json`` equals the ninth run's except the RTL simulation's
own run time. The one open class is the SRAM slew in the pending list::

    OPEN  electrical   17 of 19 items passed, 263 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst
        u_pq_tbl.g_bank[3].u_sram.g_w48.u_macro/A_ADDR[7] 0.6049 ns (at most 0.5952)

Every other class passed, among them setup, hold, clocks, antenna, DRC, LVS
and IR drop. The project's checks all passed (targets, feed points, scan
shift through the 8 chains, four-state reset, 11 hand-off views), and each
check's bad case failed as it must.

The 140 MHz revision
--------------------

``make eco-signoff`` checked that ``build/ptm/final.odb`` is the database
whose sum the round recorded, and round 1 ran on its copy at 7.143 ns. The
round gave the twelfth try's result again, with the same changed instances,
netlist and DEF (same SHA-256 sums as the ninth run's ECO build)::

    round1: placed, 15 added, 0 removed, 119 resized, 106 moved, 240 against the base
    round1: routed, setup -0.999 ns (TNS -1.969) at slow, hold 0.152 slow, 0.044 fast, 3 electrical violations
    round1: routed repair, 21 added, 0 removed, 140 resized, 134 moved, 295 against the base
    round1: repairs route, attempt 1, 908 s
    round1: 0 nets over the antenna ratio after the route

Its summary, in the flow's timing at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the round
     - After the round
   * - setup WNS / TNS at 7.143 ns, slow
     - -0.401 / -4.738 ns
     - -0.146 / -0.625 ns
   * - hold, slow / fast
     - +0.143 / +0.024 ns
     - +0.151 / +0.042 ns
   * - electrical (flow)
     - 2
     - 1
   * - changes (added, removed, resized, moved)
     - 
     - 295 (21, 0, 140, 134), running total 295 against 1,500
   * - nets rerouted, router violations, antenna nets
     - 
     - 567, 0, 0
   * - run time
     - 
     - 2,226 s, of which 1,858 s routing

The round ran 317 s longer than in the ninth run's clone (1,909 s), 275 s of
it in routing, on the same inputs and thread count, while nothing else ran. Sign-off reads the
electrical class clean where the flow counts one violation, and setup
+0.040 ns where the flow reads -0.146 ns, as in the ninth run's ECO.

``make eco-signoff-checks`` then ran the project's checks and views on the
ECO revision, the netlist bench among them, on ``build/ptm-eco/final.v``:

::

    PASS eco_endpoints (9 endpoints miss 7.143 ns at the slow corner, worst -0.146 ns, cap 1500)
    PASS tx_cycles_per_1000 6000 (at most 6000)
    PASS rx_cycles_per_1000 6000 (at most 6000)
    PASS line0_tx_cycles_per_1000 5332 (at most 6000)
    PASS line1_tx_cycles_per_1000 5380 (at most 6000)
    PASS switch_cycles 1554 (at most 2048)
    scan_shift: 8 passed, 0 failed
    xprop: 2 passed, 0 failed
    views: 15 files in build/ptm-eco/handoff, sums in SHA256SUMS

The bench's figures are cycle counts, which do not depend on the clock
period. Its clock ran at the bench's default of 7.407 ns.

Figures
-------

Sign-off figures of this run, both revisions.

.. list-table::
   :header-rows: 1

   * - Class
     - Base, 7.407 ns
     - ECO revision, 7.143 ns
   * - setup, func, slow / typ / fast
     - +0.021 / +1.459 / +2.038 ns
     - +0.040 / +1.392 / +1.953 ns
   * - setup, shift, slow / typ / fast
     - +1.823 / +3.838 / +4.963 ns
     - +1.825 / +3.840 / +4.964 ns
   * - hold, slow / typ / fast (both modes)
     - +0.178 / +0.128 / +0.059 ns
     - +0.184 / +0.130 / +0.066 ns
   * - electrical
     - 1 SRAM slew (0.6049 against 0.5952 ns), open
     - none
   * - clocks
     - slew 131.4 ps typ, port skew 0.684 ns (shift)
     - slew 131.4 ps typ, port skew 0.685 ns (shift)
   * - mean clock arrival, slow / typ / fast
     - 2.278 / 1.471 / 1.010 ns
     - 2.275 / 1.469 / 1.008 ns
   * - antenna, DRC, LVS
     - 0 nets, 0 markers, matched
     - 0 nets, 0 markers, matched
   * - static IR drop
     - 2.78 mV (0.232%)
     - 2.88 mV (0.240%)
   * - power (workload)
     - 72.9 mW, clock 31.0 mW
     - 75.2 mW at 7.143 ns, clock 32.0 mW
   * - changes against the frozen base
     - 
     - 295 (sign-off's ``eco_changes``, at most 1,500)

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 69
   * - floorplan, scan, grid
     - 4, 2, 3
   * - global placement
     - 295
   * - detailed placement
     - 74
   * - scan stitch
     - 4
   * - clock tree
     - 608
   * - global route
     - 944
   * - detailed route
     - 3,596
   * - closing ECO at 7.407 ns
     - 3,835
   * - finish, GDS
     - 138, 16
   * - base sign-off
     - 1,477
   * - base checks and views
     - 805
   * - 140 MHz round 1, ECO finish and GDS
     - 2,226, 194
   * - ECO sign-off
     - 1,510
   * - ECO checks and views
     - 588
   * - ``make signoff`` in all
     - 16,538 (4 h 36 min), ended with status 0 (an OPEN verdict does not fail the command)

Release
-------

After the ECO sign-off, ``signoff run signoff/ptm_eco.toml --release -j 8
--out build/signoff/ptm-eco-release`` ran on the same build in 1,462 s, beside the ECO checks::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ptm-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Its ``report.json`` reads release true. Commit c9f91fd is release 1.0 of the
140 MHz revision. The base was not run with ``--release``, since its
electrical class is open.

Not run
-------

The kit's extra DRC rules were not run by sign-off in either revision
(``decks.extra_rules is false in a design of over 10,000 cells``), and density
was not checked. The lock compare did not run (clone outside the project's
checkout).
