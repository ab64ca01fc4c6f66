First clock tree and global route
==================================

The stages after detailed placement were run for the first time: scan
stitching, clock tree with hold repair, global routing with antenna repair,
and the start of detailed routing. The netlist came from RTL older than
commit dbb5cf1 (its init registers were still merged, see below); the runs
were made from the flow scripts by hand, 4 threads, with the results under a
scratch build folder.
No routed database, GDS or sign-off run came out of it.

Global routing
--------------

With 60 um between macros, global routing did not converge. The overflow
sat at x 1,800 to 2,000 um and y 600 to 1,000 um, at the west end of the
queue banks below the 98 ``lnk_rd`` pins at the inner corner, and spilled
over the macros into the notch.

.. list-table::
   :header-rows: 1

   * - Gaps between macros
     - Layer adjustment (Metal2, 3, 4, 5)
     - Overflow
   * - 60 um
     - 0.3 on all, 50 iterations (46 minutes)
     - 12,103
   * - 60 um
     - 0.3, 0.3, 0.0, 0.1
     - 2,063
   * - 60 um
     - 0.65, 0.5, 0.15, 0.15
     - stopped after about an hour
   * - 100 um
     - 0.3, 0.3, 0.0, 0.1
     - 0 after 15 iterations

North-south routes pass the SRAMs only on Metal2 and Metal4, so Metal4
keeps its whole capacity, and the channels beside the queue banks were
widened to 100 um. Both settings are in the flow from commit cd7b2e3. Congestion before the change, from the router::

    Metal2   586808   299592   51.05%    1 /  7 / 4360
    Metal3   673992   434211   64.42%   16 /  1 / 5433
    Metal4   586533   105706   18.02%    2 / 10 / 1703
    Total   2482310  1007603   40.59%   25 / 21 / 12103

Antenna repair after global routing reached zero violations in four
iterations, with 4,612 diodes.

Clock tree and hold
-------------------

Registers on ``clk`` arrive at 3.88 ns on average, between 3.4 and 4.3 ns.
The SRAM clock pins are taken off ``clk`` before the tree is built and hung
on an earlier tap, so the 16 macros are clocked 0.46 to 0.63 ns ahead of
their registers, against the plan's 0.5 ns. Hold repair added 3,331
``sg13g2_dlygate4sd3_1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at 7.407 / 7.143 (ns)
     - Hold, slow / fast (ns)
   * - after the clock tree
     - -0.859 / -0.978
     - +0.108 / +0.045
   * - after global route, placement parasitics
     - -0.870 / -0.989
     - 
   * - after global route, global-route parasitics
     - -2.277 / not run
     - +0.026 / -0.142

The -2.277 ns path starts at the protection table's init register, which
synthesis had merged across the four table controllers into one flip-flop
whose net spans the die; the RTL keeps one per controller from commit
dbb5cf1 on. The other setup misses after the
tree are the ``line*_tx_ready`` inputs into the answer FIFO logic (-0.86 ns),
the register block's counters (-0.40 ns), and the queue table's read select
into a write-data clock gate (-0.52 ns). There is no timing repair after
global route yet.

Detailed routing
----------------

Started on the 100 um floorplan after global routing with no overflow. Its
first pass reported 19,828 violations at 80%, which is usual for that pass;
it was not judged before this record.

Open
----

- Timing repair after global route (setup, then hold at both corners), with
  incremental global routing.
- The ``line*_tx_ready`` inputs reach logic before a register; the interface
  asks for a register at the pin.
- A routed database, extraction, the final views and the whole sign-off run.
