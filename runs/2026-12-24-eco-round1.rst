140 MHz revision: round 1 on the frozen base
============================================

Round 1 (``eco/round1.tcl``) ran on a copy of the frozen base's final
database, the ninth run's build (stage inputs of bae6a5d), with ``make
eco-rounds`` or ``make eco-signoff`` at 12 threads. Its seventh try, at commit
f0b3cfb, was the first to route. Its twelfth, at commit 4dcd6a7, was the first
to finish, and its result is the 140 MHz revision.

The seventh try
---------------

The seventh try passed its repair and legalizing passes as before (277
changes against the base, 15 added, 117 resized, 145 moved) and then spent
3,503 s in its first detailed route. The router took the wires off the 621
changed nets and, as the flow's closing ECO does, off the 4,423 nets whose
stored route ends in an explicit extension at an SRAM pin or a port. It came
down to 2 violations by its 32nd iteration and kept them to its 64th::

    violation type: Short
        srcs: net:VDD net:u_svc_tbl.g_bank\[1\].answer_next\[58\]
        bbox = (1024.9000, 1735.9900) - (1025.1000, 1738.1900) on Layer Metal5

Both shorts lie on the same band of Metal5 at the edge of a ``VDD`` strap
above the service bank 1, on nets that the base had routed without a
violation until their wires were taken off. Timed on the extracted route,
the try read setup -0.263 ns (TNS -0.910 ns) at the slow corner, 0.107 ns
worse than its placed estimate, hold +0.029 ns at the fast corner, and one
electrical miss. Its repair on the extracted route added hold cells (340
changes against the base) and started a second route from 140 violations,
and the try was stopped there, since that route would meet the same two
shorts.

Three changes followed (commit 294a841):

- The wires at extended ends stay. They were taken off because the router
  could not read them back (DRT-1010) after an extraction in the same
  session, and extraction now runs in a session of its own. A trial on the
  frozen base, with 29 nets unrouted and every other wire kept, passed the
  router's first iteration with 24 violations and no DRT-1010, and ended its
  second with 2.
- The router stops after 16 iterations. The signal nets of any violation it
  leaves lose their wires and are routed once more, up to four tries.
- The repair on the extracted route also repairs setup, by resizing only, so
  that the extracted wires of every other net still hold.

The eighth try
--------------

The repairs before routing gave the same result as the seventh try, since
nothing before the route had changed: 277 changes against the base, the
flow's setup figure from -0.401 to -0.156 ns at ``sel_wr_data[29]``, 11 hold
cells, and the drivers of six SRAM inputs stepped up. The first route
reached 5 shorts on Metal4 in 2,023 s, all on 2 signal nets. Routing those
two nets again made it worse each time (5, 9, 9 and 17 shorts in four tries
of 444 to 534 s)::

    violation type: Short
        srcs: net:VSS net:net10795
        bbox = (1016.0600, 1735.2950) - (1016.2600, 1738.9450) on Layer Metal4

Every short lies on the top 6.6 um of the service bank 1 macro, where its
``VDD`` and ``VSS`` pins run the whole height of the macro on Metal4, and on
Metal5 the block's straps cross it. The two nets (``net10795``, a tie cell at
y = 1,531 um to the reset pin of an ``answer_next`` register above bank 1,
and ``net50401``, a buffer above bank 1 to a gate below bank 0) must cross the
stack of banks 0 and 1, which spans x = 300 to 1,085 um. The base's full route
had routed both without a violation; the incremental route, with every other
wire kept, runs them down over the macro's supply pins. How the base's route
crossed the stack was not read. A trial on the routed database that also took
the wires off the 65 signal nets with a wire in the 60 x 25 um window around
the shorts came down from 864 to 69 violations in five iterations and was
stopped, so freeing the neighbours did not help there.

Timed on the extracted route, the round read setup -0.179 ns (TNS -0.921 ns)
at the slow corner, hold +0.153 ns slow and +0.033 ns fast, and one electrical
miss. The repair on the extracted route resized 14 cells for setup (its own
figure -0.179 to -0.141 ns, 15 endpoints under the 0.1 ns margin, worst
``sel_wr_data[29]``) and added hold cells, 360 changes against the base in
all. Its route of the 228 changed nets left 7 signal nets with violations
after four tries (2,071, 620, 501 and 497 s).
After that route one net was over the antenna ratio. The antenna pass's
route started from the violations left behind and left violations on 8
signal nets after each of two tries (1,221 and 1,501 s), between 52 and 72
violations as it iterated. The round was stopped there, after 2 hours 57
minutes, since each route left more violations than the one before and the
router was not converging. It wrote no result, so round 1 has no change
count, no final timing and no sign-off.

.. list-table::
   :header-rows: 1

   * - Step (eighth try)
     - Changes against the base
     - Setup, slow (flow, ns)
     - Hold, fast (flow, ns)
     - Router
   * - start
     - 0
     - -0.401 (TNS -4.738)
     - +0.024
     - 
   * - placed repairs
     - 277
     - -0.156 (estimate)
     - not timed
     - 
   * - first route, extracted
     - 277
     - -0.179 (TNS -0.921)
     - +0.033
     - 5 shorts on 2 nets, 17 after four tries
   * - repair on the extracted route
     - 360
     - -0.141 (repair's own figure)
     - not timed
     - violations on 7 nets after four tries
   * - antenna pass 1
     - not counted
     - not timed
     - not timed
     - violations on 8 nets after two tries, stopped

The ninth to eleventh tries
---------------------------

Reading the eighth try's two failing nets against the base showed that none
of their cells had changed: the tie cell, the ``answer_next[58]`` register,
the buffer ``wire50401`` and the gate it drives all sit where the base put
them, at the base's size. Their wires were taken off by the incremental
global router, which destroys the wires of every net on a cell that repair
or legalizing touched, also when the cell ends where it began. A trial on
the frozen base confirmed it (one cell swapped to its own size took the
wires off both of its nets at ``global_route -end_incremental``). Trial
resizes that repair undoes and the legalizing passes that put cells back had
done this to the two nets.

- Ninth try (commit 20d8d76) detached every net's wires while the cells
  changed and put them back on the unchanged nets after the incremental
  route. With no wires on any net the incremental router saw a different
  block: it closed with ``[ERROR GRT-0232] Routing congestion too high``
  before the route, so the try stopped after about 20 minutes.
- Tenth try (commit aca73bd) copied the wires to wires of no net instead and
  put the copies back on the nets that had lost them with nothing changed.
  79 unchanged nets got their wires back, the two nets of the eighth try among
  them, and the repairs came out as in the eighth try (277 changes). The
  first route reached 2 violations in 1,718 s, Metal4 shorts on one net.
- Eleventh try (commit 97f0a19) gave the nets that the router leaves a fresh
  global route with Metal4 and Metal5 blocked over the macros. The net left
  by the first route (1,881 s) was ``net47598``, about 400 um across, whose
  antenna diode had been moved aside for a resized cell. Its new guides keep
  off the macro, but the router went outside them into the top of service
  bank 1 again and left 4 Metal4 shorts (459 s). A trial of the same fresh
  global route on the eighth try's two nets gave the same picture: guides
  above the macro, and 5 shorts with the bank's ``VDD`` pins at
  y = 1,735.3 to 1,741.9 um after 16 iterations (1,130 s at 6 threads).
  An earlier trial that blocked Metal4 over the macros for the detailed
  router as well moved the shorts to the Metal5 straps there (20 violations
  after 11 iterations) and was stopped.

Each of these tries was stopped once its route had shown what it would do.
The global router sees the stored wires of all other nets as no demand at
all (a full ``global_route`` on the routed base reports a demand of 0), so
its guides say nothing about the crowding above bank 1, and the detailed
router takes the only free tracks it finds, over the macro's supply pins.
The fix that follows (commit 4dcd6a7) keeps such nets out of the route: a
row neighbour of a changed cell stays locked when one of its nets spans more
than 150 um.

The twelfth try
---------------

With row neighbours on long nets held in place, the round made 240 changes
before routing (15 added, 119 resized, 106 moved), took the wires off 467
changed nets and put the copies back on 140 unchanged ones. 146 neighbours
stayed locked for a net over 150 um, so 40 resizes that legalizing moved more
than 10 um were given back over three passes, and 4 resized cells still
moved up to 49.1 um in the last. The first route ended with no violation in
681 s::

    Completing 100% with 1340 violations.
    Completing 100% with 387 violations.
    Completing 100% with 292 violations.
    Completing 100% with 6 violations.
    Completing 100% with 6 violations.
    Completing 100% with 0 violations.
    round1: changes route, attempt 1, 681 s

Timed on the extracted route the round read setup -0.999 ns (TNS -1.969 ns),
worst at ``u_sched0.summary[40]``, hold +0.044 ns at the fast corner and 3
electrical misses. The repair on the extracted route resized 20 cells and
added 6 hold cells (its own figure -0.946 to -0.138 ns), 295 changes against
the base. Its route of 100 changed nets ended with no violation in 767 s, and
no net was over the antenna ratio, so no antenna pass ran. The round took
1,909 s in all, 1,583 s of it in routing::

    round1: routed repair, 21 added, 0 removed, 140 resized, 134 moved, 295 against the base
    round1: repairs route, attempt 1, 767 s
    round1: 0 nets over the antenna ratio after the route
    setup_wns_slow_after -0.146
    setup_tns_slow_after -0.625
    hold_fast_after 0.042
    nets_rerouted 567
    router_violations 0

.. list-table::
   :header-rows: 1

   * - Step (twelfth try)
     - Changes against the base
     - Setup, slow (flow, ns)
     - Hold, fast (flow, ns)
     - Router
   * - start
     - 0
     - -0.401 (TNS -4.738)
     - +0.024
     - 
   * - placed repairs
     - 240
     - not timed
     - not timed
     - 
   * - first route, extracted
     - 240
     - -0.999 (TNS -1.969)
     - +0.044
     - 0 violations, 681 s
   * - repair on the extracted route
     - 295
     - -0.138 (repair's own figure)
     - not timed
     - 
   * - result, extracted
     - 295 (21 added, 140 resized, 134 moved)
     - -0.146 (TNS -0.625)
     - +0.042
     - 0 violations, 767 s

The flow's ten worst endpoints at 7.143 ns on the result start at
``sel_wr_data[29]`` (-0.146 ns, from ``u_sel_tbl.g_bank[2].read_q[8]``), then
``sel_wr_data[31]`` (-0.112 ns), the clock gate of
``u_qm.g_line[0].u_answer_fifo`` entry 4 (-0.079 ns) and
``u_qm.wr_spare_valid`` (-0.070 ns). These are the flow's figures, which read
the base 0.157 ns worse than sign-off.

Sign-off
--------

.. image:: images/eco-round1-routed.png
   :alt: Routed 140 MHz revision after round 1, twelfth try (commit 4dcd6a7)

``make eco-finish`` wrote the revision's final database, netlist, parasitics
and GDS from the round's result, and ``make eco-signoff`` ran ``signoff run
signoff/ptm_eco.toml --record`` on them. The first such run failed only its
power and IR checks, because the workload ran ``clk`` at the design's 7.407
ns::

    FAIL  power        3 of 4 items passed, 549 s
            fail period/clk: the workload test=workload runs clk at 7.408 ns, and the mode func signs it off at 7.143 ns; pass the bench that period in power.workload

The bench reads the first ``+period_ns`` it is given, so the revision's
configuration now passes ``+period_ns=7.143`` ahead of the one that sign-off
appends (``signoff/ptm_eco_power.toml``, commit 354180b). The run was stopped
and run again at that commit::

    PASS  equiv        6 of 6 items passed, 205 s
    PASS  electrical   19 of 19 items passed, 220 s
    PASS  slack        39 of 39 items passed, 227 s
    PASS  frozen       8 of 8 items passed, 452 s
    PASS  power        4 of 4 items passed, 785 s
    PASS  ir           2 of 2 items passed, 1189 s
    PASS  lvs          12 of 12 items passed, 1265 s
    PASS  drc          3 of 3 items passed, 1336 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS ptm-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``ptm-eco``)
     - Value
   * - ``period_ns`` (clk in func)
     - 7.143
   * - setup, slow / typical / fast (func)
     - +0.040 / +1.392 / +1.953 ns
   * - setup, slow (shift)
     - +1.825 ns
   * - hold, slow / typical / fast
     - +0.184 / +0.130 / +0.066 ns
   * - ``eco_changes``
     - 295 (21 added, 0 removed, 140 resized, 134 moved), cap 1,500
   * - DRC, LVS, antenna
     - 0 markers, matched, 0 nets
   * - power, static IR drop
     - 75.2 mW (clock 32.0 mW), 2.88 mV (0.240%)
   * - mean clock arrival, slow / typical / fast
     - 2.275 / 1.469 / 1.008 ns

The release run at the same commit (``signoff run signoff/ptm_eco.toml
--release``) passed as well::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ptm-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Its report notes that the kit's extra rules were not run, since the release
has over 10,000 cells.

The project's own checks on the revision (``make eco-signoff-checks``) all
passed: the targets check (9 endpoints of the flow's timing miss 7.143 ns
against the cap of 1,500), the netlist bench on the ECO netlist (transmit and
receive 6,000 cycles per 1,000, line 0 5,332, line 1 5,380, bulk switch 1,554
cycles), the scan shift through all 8 chains, the four-state reset
simulation, and the hand-off views (15 files in ``build/ptm-eco/handoff``).

What is learned
---------------

The routing of an ECO round fails where a net that crosses a crowded region
must be routed again, not where the repair changed a cell. The incremental
global router takes the wires off nets whose cells only moved and moved back,
and its guides ignore the other nets' stored wires, so such a net is given a
path through the most crowded tracks and the detailed router ends it over a
macro's supply pins. Keeping those wires (a copy put back on every unchanged
net) and leaving the neighbours of long nets in place made the first route
clean in 681 s, against 2,023 s and 5 shorts before. The fresh global route
with the macros blocked is still in the round for nets that the router
leaves, but it did not clear the two cases it was tried on, and in the
twelfth try it was not needed.

Holding the neighbours on long nets cost setup: 40 resizes were given back
because legalizing had no room for them. The first route read -0.999 ns
where the eighth try read -0.179 ns. That path (to ``u_sched0.summary[40]``)
was not read, and the 4 resized cells that legalizing left 10 to 49 um from
where repair sized them are the likely cause. The repair on the extracted
route recovered it.

Not run or not checked
----------------------

The revision was signed off in the ninth run's clone, where ``make`` had
built the base's stages and the round; ``make signoff`` from a clean checkout
has not yet been run through both revisions at this commit, and sign-off's
lock check reads N/A outside the project's own checkout. The paths of the
first route's -0.999 ns were not read. Whether the base's route took the
eighth try's two nets round the bank stack or across it was not read. The
trial of the neighbours' rip-up was stopped at its fifth iteration, and the
trial with Metal4 blocked for the detailed router at its eleventh.
