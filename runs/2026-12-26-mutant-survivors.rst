Mutants: survivors of the eleventh run's draw
==============================================

The mutant check of the eleventh run's sign-off (RTL of commit c0ab4d0)
caught 26 of 30 mutants over all modules and 17 of 20 in control logic, so
both bars were met. Three of its seven survivors, the bridge frame-count
carry, the selector table's early write notice and the fault synchronizer's
second stage, are explained in Mutants: survivors and the tests added for
them, and were left alone. This record covers the other four.

Each of the four was applied by hand to a scratch copy of the RTL in the
build folder, with the assertions taken out as the draw takes them out, and
the bench was built against that copy. All twelve sign-off entries passed
under each of them, which matches the draw. Two new runs now catch two of
them, and the other two get no test, for the reasons in the table.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Test added, or why none
     - Result
   * - 28 (all modules): credit of bank 2 from the line port 0 queue table
       stuck at 1
     - The engine's credit count for that bank rises every cycle, so it
       sends the bank more commands than its two-entry FIFO holds, and the
       third overwrites the head. This shows only when a register read of
       that table meets a sweep that writes the same bank.
     - ``sweep_reads``: 1:1 services in the first 32 rows of bank 2 with a
       frame each held on line 0, a forced switch, and six ``TBL_CMD``
       reads of that table and bank while the sweep passes these rows
     - caught: ``BENCH FAIL no csr_ack for write of address 011 after 4000
       mgmt_clk cycles`` (the first read is lost)
   * - 100 (control): the register file's dropped flag inverted in its
       idle branch
     - The flag toggles every cycle while the core waits for the engine, so
       a ``PROV`` or ``TBL_CMD`` that finishes on the wrong cycle is carried
       out a second time before it is acknowledged. A second ``PROV``
       restarts the service's sequence again.
     - ``reprovision``: the same ``PROV`` written six times under a stream
       of the service's own descriptors, each stream restarting at 0
       exactly once
     - caught in the second trial: ``BENCH FAIL reprovision: one PROV write
       restarted the sequence of service 57 2 times``
   * - 96 (control): the service-table port's credit-full flag ignores
       banks 0 and 1
     - The sweep's end (``SWITCH_CYCLES``, ``IRQ_STATUS`` bit 2,
       ``GROUPn_STATE`` bit 7) no longer waits for a service-table command
       of those banks that is still out. Sweep reads are counted apart, and
       a provisioning write also goes to the other three tables, whose flags
       still hold the end back, so only a ``TBL_CMD`` read of the service
       table matters. With such reads back to back across the end of twelve
       sweeps, ``SWITCH_CYCLES`` read 2 to 8 cycles lower in nine of them
       (1,594 against 1,586 at most).
     - none: the interface counts ``SWITCH_CYCLES`` to the sweep's last
       table write, which a register read does not delay, and the cycle of
       that write is not seen at the ports. Both values lie in the window
       that the bench accepts. A tighter check would need the read's timing
       inside the block.
     - survives
   * - 107 (control): ``forward_result_q`` of the line port 0 pipeline never
       reset
     - Nothing. Its input is 0 while ``stage1_valid`` is low, which the
       reset clears at once, so the first ``clk`` edge after ``rst_n`` falls
       clears it too. Until that edge it feeds only the forwarding mux of
       stage 2, whose results reach the tables, the link messages and the
       bitmaps only under ``stage2_valid``, which the reset also clears and
       which stays low in the first cycle after the release.
     - none: no input sequence changes an output. The check's proof left it
       undecided within its time.
     - survives

What was run
------------

Each new run was checked on the real RTL and on the scratch copy with its
mutant, alone and joined after other runs (``table_reads``,
``counters+one_bank`` and ``provision+reprovision`` for ``sweep_reads``,
``latency+resync`` and ``provision`` for ``reprovision``), and failed under
its mutant in every place. Under mutant 100, with eight trials and the
failure check turned off, three or four of every eight ``PROV`` writes were
carried out twice. The ``SWITCH_CYCLES`` figures of mutant 96 come from a
run that was written for this measurement and not kept.

The sign-off check was then run on the committed bench:

.. code-block:: text

   signoff run signoff/ptm.toml --only lock,design,bench,coverage,mutants --out build/signoff/test -j 3

.. list-table::
   :header-rows: 1

   * - Check
     - Eleventh run's sign-off
     - This bench
   * - bench
     - 12 entries pass
     - 12 entries pass
   * - bench CPU, all runs
     - 34.5 s
     - 35.7 s
   * - coverage, lines and branches
     - 99.669 % and 98.726 %
     - 99.669 % and 98.726 %
   * - mutants over all modules (bar 26 of 30)
     - 26 caught
     - 27 caught
   * - mutants in control logic (bar 14 of 20)
     - 17 caught
     - 18 caught

The draw is the same 50 mutants as before. The survivors are now 4, 13 and
20 over all modules and 96 and 107 in control logic. The two new runs take
about 0.3 s of CPU each when run alone. The machine was shared with a layout
run, and bench-only runs the same morning took 31.8 s on the unchanged
bench and 36.4 s on the new one, so the CPU totals move by a few seconds
from run to run. ``lock`` was not
applicable, since there is no locked copy to compare with.

Not done: a draw with another seed, and a formal proof that mutant 107
changes no output. The argument in the table was checked by reading the
pipeline and its users in the queue manager.
