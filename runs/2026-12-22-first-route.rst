First route and first sign-off
==============================

The first run through every stage of the flow, from an empty build folder to
GDS, made with ``make route`` at 7 threads from commit 0e03e60 (the flow and
RTL of that commit; the sign-off configuration of commit 8a2d9d8), followed
by the sign-off command on the result. It routed clean but missed timing by
far once extracted, for a reason that is still open (see Timing). The machine was replaced while sign-off was still
running, so only the checks listed under Sign-off below were read and no
``runs/signoff.csv`` row was kept. The first complete sign-off is recorded
separately.

.. image:: images/routed.png

Global routing
--------------

The first attempt, at commit 018ab76, ended with 1,715 overflow after 36
minutes and 50 congestion iterations::

    Total          3027529       1014582           33.51%            16 /  7 / 1715

Most of it was vertical at the mouths of the 100 um channel between the two
queue bank columns, which the placer had filled with logic at 37 to 56%
density, and horizontal at the inner corner beside the link pins. Two
changes followed in commit 0e03e60. Soft blockages now keep logic out of the
channels between banks that stand side by side, and the router's layer
adjustments are 0.15 on Metal2 and Metal3 and 0 on Metal4 and Metal5. The
adjustments alone, tried on the same clock-tree database, gave no overflow
in 3 minutes 49 seconds; with both changes the run below routed without
overflow in 1 minute 56 seconds::

    Total          3447345        961264           27.88%             0 /  0 /  0

Repair after global routing (setup, then hold at both corners, then an
incremental route) took most of that stage's 59 minutes.

Detailed routing
----------------

Detailed routing took 105 minutes at 7 threads and converged in eleven
iterations, from 55,529 violations after the first to none. Most of the early
ones were shorts and spacing on Metal2, which carries 2.1 of the 7.1 m of
signal wire while Metal4 carries 0.6.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 9
     - 10
   * - Violations
     - 55,529
     - 20,140
     - 17,423
     - 709
     - 83
     - 64 to 5
     - 0

Timing
------

Timing held at every stage until extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup, slow, 7.407 ns
     - Hold, slow / fast
   * - clock tree, after repair
     - placement estimate
     - -0.118
     - +0.112 / +0.044
   * - global route, before repair
     - global-route estimate
     - -1.244
     - +0.009 / -0.090
   * - global route, after repair
     - global-route estimate
     - -0.033
     - +0.121 / +0.050
   * - final
     - extracted
     - -4.423 (TNS -3,707)
     - -0.136 / -0.148

At 7.143 ns the final WNS is -4.687 ns and TNS -4,495 ns. The worst paths run
from registers to SRAM enables (``A_MEN``) across a bank, through nets such
as ``pq_hw_service[0]``, whose 720 um of wire extracted to 0.230 pF on a
``sg13g2_sdfrbpq_1`` output (1.25 ns slew). Extraction of this database
averages 0.187 fF per um of wire (1,338 pF over 7.16 m, coupling included),
and sign-off reads 1,399 pins over the slew limit and 312 over the
capacitance limit at the slow corner.

The cause was found afterwards (base sign-off record, section Wire model):
the estimates used the LEF's 0.092 fF per um, and the reading below that
they used 0.78 was wrong. The rest of this paragraph is kept as it was
written. The cause is not settled. Commit 95e4ade scaled every layer's capacitance by
2.03 on the reading that the estimates used the technology LEF's 0.092 fF per
um. That reading was wrong. A later run of that commit placed at -34.8 ns,
and ``report_layer_rc`` showed 1.58 fF per um on Metal2, so the unscaled
model that this run used already gave 0.78 fF per um, four times the
extracted average. Commit 48c1ecb takes the scaling out. Still to be compared
on the next routed database are the estimated and extracted parasitics of
the worst nets, the resistance of wires and vias (the estimate uses
0.515 ohm per um on Metal2 to Metal5 and no via resistance), and the slews
that repair after global routing saw against those after extraction.

Hold repair added 2,807 delay cells after the tree and 674 hold buffers
after global routing. Hold misses after extraction (-0.148 ns fast) have the
same cause.

Antennas
--------

The router's antenna repair ran at global routing only. Sign-off finds 142
nets over the Metal3 ratio after detailed routing, up to 331.8 against 200,
most on the queue tables' read-select registers. Commit d9af58a moves the
repair after timing repair at global routing, with a ratio margin of 30, and
adds one round after detailed routing.

Sign-off
--------

These results were read from the sign-off command's progress before the
machine was replaced. Design, bench and coverage passed. Size, placement,
structure, grid, equivalence, crossings and parasitics met their limits and
failed only because ``signoff/pending`` still listed them. The misses read
were these.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 31 of 39 items met
   * - electrical
     - 1,399 pins over the slew limit and 312 over the capacitance limit at
       the slow corner, the worst a 637 fF load on a fanout buffer
   * - antenna
     - 142 nets over the ratio
   * - corners, macros
     - failed on one item each, not read

DRC, LVS, power, IR, gate-level simulation and the remaining checks had not
finished.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 122
   * - floorplan, scan, power grid
     - 17
   * - global placement
     - 343
   * - detailed placement
     - 79
   * - scan stitching
     - 8
   * - clock tree
     - 520
   * - global routing with repair
     - 3,535
   * - detailed routing
     - 6,291
   * - final views and extraction
     - 212
   * - GDS
     - 28

What was not checked
--------------------

No timing ECO was run on the routed database, since the misses are too large
for one. The strict antenna deck that the kit notes suggest for SRAM pins was
not run.
