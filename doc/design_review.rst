PTM design review
=================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. The plan was then fixed. A second round on
the plan added five cases. Each row names the test or run that covers it;
bench runs are named by their ``+test=`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A queue holds only H1 and a dequeue releases it. Within the buffer's
       round trip an enqueue of H2 reads tail H1 and depth 1 and links after
       the released H1, so H2 is lost. A backlogged queue picked again six
       cycles later releases H1 twice.
     - serious
     - Dequeue settles at its own read; depth 1 writes the queue empty and
       clears its bit; deeper queues mark the head pending and are masked
       from the pick until the answer; round trip bounded at 32 cycles.
     - ``release_race``; queue-manager pipeline model
   * - 2
     - The second copy of a 1+1 frame reads the selector entry before the
       first copy's write-back and is accepted too, so the client gets a
       duplicate. The same gap exists for the engine's path writes.
     - serious
     - Forward from the decision and write-back registers and the read data,
       newest first, engine writes included; no read in a bank's write
       cycle.
     - ``copy_skew``; selector pipeline model
   * - 3
     - Init sets expected 0 while the far end is at 40,000; every frame counts
       as behind and is dropped until the far end wraps.
     - serious
     - Sync bit per entry, cleared by init and provisioning; a frame is late
       only within a window behind expected, and farther behind restarts the
       sequence.
     - ``resync``
   * - 4
     - With ``line0_tx_ready`` low, port 0's answers back up, ``lnk_rd_ready``
       falls and ``line1_tx`` stops, which defeats protection.
     - serious
     - An answer FIFO per line port and a pick only with a credit, so
       ``lnk_rd_ready`` never depends on a line port's ready.
     - ``line_stall``
   * - 5
     - One pick every six cycles is exactly the line rate, so each stale pick
       loses a slot for good; line transmit was not measured.
     - serious
     - Picks every three cycles, limited by credits; the emptying dequeue
       clears the bit; line transmit figures added.
     - ``workload`` (line figures across the switch)
   * - 6
     - A service provisioned in a group that is on protection keeps the init
       path, and a write between the sweep's read and write of its row gets
       the old path.
     - serious
     - Provisioning writes pass through the engine, which adds the group's
       current path and holds a write whose row is in the sweep's flight.
     - ``provision``
   * - 7
     - After a core reset alone, a register write to a table is acknowledged
       and then erased by the init sweep.
     - serious
     - ``csr_ack`` is held for core registers and tables until init has
       ended.
     - ``core_reset``
   * - 8
     - A core reset alone leaves the packet buffer's links and a pending
       answer out of step with the cleared queue tables.
     - serious
     - The buffer's link state is reset with ``rst_n`` (integration
       requirement); answers during init are taken and discarded.
     - ``core_reset``
   * - 9
     - A stalled line port wraps a 12-bit depth; dropped frames have no way
       back to the buffer and leak.
     - serious
     - Depth limit register with counted tail drop; a free on ``lnk_wr`` for
       every dropped frame; a full queue on one path never holds back the
       other.
     - ``line_stall``
   * - 10
     - Logic closed at 135 MHz misses 140 MHz, and the ECO may not change
       logic, tree or floorplan.
     - serious
     - RTL pipelined until placed timing is within about 5% of 7.143 ns; the
       routed base is timed at 7.143 ns and its failing endpoints counted
       against the 1,500-instance cap.
     - placement runs in the run records; routed run at 7.143 ns
   * - 11
     - SRAM input hold of 0.5 to 1.1 ns at the slow corner would need 2,000
       to 3,400 delay cells.
     - minor
     - Clock the macros about 0.5 ns early; count the delay cells that remain.
     - hold reports at both corners after the clock tree
   * - 12
     - Sign-off's ``utilisation_pct`` divides by the bounding box (about 40%)
       while the plan's 53% is over the L.
     - minor
     - Report both; the project's floorplan check holds the figure over the
       L.
     - floorplan check against sign-off's report
   * - 13
     - Two same-service descriptors released back to back after a ``cli_tx``
       stall read the same sequence number.
     - minor
     - The bridge forwards its write-back.
     - ``provision``
   * - 14
     - ``csr_irq`` came from the core domain with no synchronizer.
     - minor
     - Driven from a ``mgmt_clk`` register behind a synchronizer.
     - sign-off's crossings check
   * - 15
     - An 8-bit drop count wraps in about 91 us under 1+1.
     - minor
     - Saturating per-entry counts and 32-bit global counters.
     - ``counters``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 1+1 frame whose working queue is full is freed on that path and
       appended on the other, and a 1:1 drop sends the same free. The buffer
       cannot tell whether a second copy exists, so it either recycles a
       handle still linked or leaks every 1:1 drop.
     - serious
     - Every append and free carries the copy count, and the buffer recycles
       a handle after that many retirements.
     - ``line_stall`` (buffer model counts retirements per handle)
   * - 2
     - The plan did not say what binding selects, so the engine, the queue
       manager and the model could each read it differently, stranding a 1:1
       queue's frames at a switch or sending them late.
     - serious
     - Queues stay on their line port; binding is send or discard; the sweep
       sets discard on the 1:1 queue that traffic leaves and marks its frames
       stale, so they are freed even if the path returns first.
     - ``discard``, ``late_return``
   * - 3
     - A far end that restarts at 0 while expected is small (say 400, with a
       late window of 512) has all its frames dropped as late until it passes
       400.
     - serious
     - A 3-bit age stamp of the last accepted frame; a frame is late only if
       the last acceptance is under two age ticks old.
     - ``resync``
   * - 4
     - Six answer credits cover a 36-cycle loop, but the loop from pick to
       credit return is at least 40 cycles, so line transmit falls below the
       rate with a buffer that meets its 32-cycle bound.
     - serious
     - Eight entries per answer FIFO, from the whole loop (42 cycles); the
       throughput run uses the 32-cycle round trip.
     - ``workload``
   * - 5
     - A dequeue on a line port does not know which queue table holds the
       service's queue for that port, and reading both exceeds the bank
       slots.
     - serious
     - The queue tables are indexed by line port, so a dequeue of line port
       p reads table p alone.
     - ``workload``, ``discard``, ``move_port``; ``one_bank`` measures 1+1
       load on eight services of one bank with a backlog, whose rate is
       still missed (listed in the README)
