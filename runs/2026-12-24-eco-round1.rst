140 MHz revision: round 1 on the frozen base
============================================

Round 1 (``eco/round1.tcl``) ran on a copy of the frozen base's final
database, the ninth run's build (stage inputs of bae6a5d), with ``make
eco-signoff`` at 12 threads. Its seventh try, at commit f0b3cfb, was the
first to route. Its eighth, at commit 294a841, is the one recorded here.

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

What is learned
---------------

The setup repair by resizing gets the flow's figure to about -0.14 ns, and
the flow reads the base 0.157 ns worse than sign-off, so 140 MHz is within
reach of the cap (360 of 1,500). The routing is what fails. Every route of the
round leaves shorts where changed nets cross the service bank stack over the
macros' supply pins, and taking the wires off the nets of a violation and
routing them again never removed one. The next try should keep the base's
wires of every net that crosses a bank stack, by leaving its cells where
they are (no row neighbour of a changed cell moved when one of its nets
crosses a macro) or by taking nothing off such a net, and should give the
router's last violations to a fresh global route of those nets rather than
to the same guides.

Not run or not checked
----------------------

No eco-signoff, netlist bench, equivalence or hand-off views exist for the
140 MHz revision, since no round has finished. Whether the base's route took
the two failing nets round the bank stack or across it was not read, and the
guides that the incremental router gave them were not looked at. The trial of
the neighbours' rip-up was stopped at its fifth iteration.
