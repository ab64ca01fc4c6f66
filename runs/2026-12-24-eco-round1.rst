140 MHz revision: round 1 on the frozen base
===========================================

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
