Base revision: eighth run, the closing ECO reworked
===================================================

The eighth run from synthesis, on the RTL of 7186b90 and the stage inputs of
the seventh run, with a new closing ECO. ``make route_detail`` ran at 12
threads in a fresh clone of 1531f7a with an empty build folder, and make
built every stage. Every stage up to detailed routing gave the seventh run's
result again (same stamps, same reports, 0 router violations, 35 antenna nets
before the route's round and 1 after). The clone was then brought to each
ECO commit in turn (1a762dd, then 6f66ae2, which change only the ECO
stage's script) and ``make signoff`` went on from the ECO stage. The second
of those ECOs was stopped in its route (below). The sign-off of the result::

    SIGNOFF FAIL ptm-base (not signed off): 24 passed; failed: antenna, clocks;
    open: slack, electrical; not applicable: lock, frozen, rebuilt, levels,
    faults, record

Antenna and clocks failed only on their pending rows: both classes are now
met (0 antenna nets, clock slew 132.0 ps), and sign-off fails a pending row
under which nothing fails. The rows are removed in the commit of this
record, and ``signoff run --only antenna,clocks`` on the same build with
them removed passed both (commit 2fee8d1). What stays open is hold at one protection bank's inputs (-0.037 ns at
the fast corner, 4 endpoints) and two SRAM input slews. ``lock`` reads N/A in
a clone outside the project's folder; CI compares it. The netlist is not
frozen.

Why the seventh ECO made the scheduler worse
--------------------------------------------

The seventh run's record put the three ``u_sched0`` misses down to new
buffers sized on placement estimates. Comparing the databases before and
after its ECO shows another cause. Repair had fixed every setup miss in its
own session by resizing 35 cells (-0.310 to +0.102 ns with the 0.1 ns
margin). Legalizing then ran with every unchanged cell locked, and a resized
cell that found no free site beside it went to the nearest one, up to
170.8 um away::

    170.76 _46661_ sg13g2_a21oi_1 -> sg13g2_a21oi_2
     96.90 _70566_ sg13g2_nor4_1 -> sg13g2_nor4_2
     74.88 _75955_ sg13g2_nor4_1 -> sg13g2_nor4_2
     60.96 _46461_ sg13g2_a21oi_1 -> sg13g2_a21oi_2
     51.54 wire46799 sg13g2_buf_8 -> sg13g2_buf_16

The scheduler's pick and summary logic sits in full rows between an SRAM and
the core's top edge (around x 830 to 950 um, y 1,750 to 1,840 um), where
there are no free sites to grow into.

Three legalizing schemes were tried from the seventh run's routed database,
with the repair as it stood:

.. list-table::
   :header-rows: 1

   * - Cells free to move when legalizing
     - Farthest resized cell
     - Changed cells
     - Result
   * - new and resized cells only (seventh run)
     - 170.8 um
     - 467
     - sign-off -0.463 ns in ``u_sched0``
   * - also unchanged cells in the same row within 10 um
     - 61.0 um
     - 504
     - trial to legalizing only
   * - also unchanged cells within 15 um and two rows
     - 11.5 um
     - 1,271
     - unchanged cells pushed up to 113 um, one of them (``_46492_``) on a
       failing path; the route stalled at 904 violations after ten
       iterations (75 minutes) and was stopped
   * - also unchanged cells within 10 um and one row
     - 11.5 um
     - 1,002
     - trial to legalizing only

No window makes room where the rows are full. The scheduler's misses end at
registers whose own launch paths have room: ``pick_bits[11]`` misses by
0.310 ns and launches with 1.419 ns to spare, ``summary[9]`` by 0.308 and
1.495 ns, ``summary[53]`` by 0.295 and 2.467 ns, with hold into them 0.675 ns
or more at the slow corner. The ECO now delays the clock of such registers
before it repairs: every register that misses setup, is not a port register,
launches paths with at least 0.3 ns more than its miss plus 0.15 ns, and has
hold at the fast corner of at least 0.7 times that amount gets a chain of
``sg13g2_buf_4`` on its clock pin until its clock is late enough in the
session's timing. Repair then has nothing to resize in that logic. The
selector's decision register ``sel_wr_data[28]`` is among them, which keeps
its decision in one cycle and fixes its timing by the tree.

.. list-table::
   :header-rows: 1

   * - Clock net of the group
     - Registers
     - Needed
     - Delay (slow), buffers
   * - ``clknet_4_6__leaf_u_sched0.read_clk``
     - 1 (``pick_bits[11]``)
     - 0.460 ns
     - 0.508 ns, 4
   * - ``clknet_leaf_239_clk_regs``
     - 2 (``summary``)
     - 0.445 ns
     - 0.511 ns, 4
   * - ``clknet_4_4__leaf_u_sched0.read_clk``
     - 2 (``pick_bits``)
     - 0.307 ns
     - 0.383 ns, 3
   * - ``clknet_2_0__leaf_u_qm.u_protection.head_clk``
     - 1 (``pq_hw_service[2]``)
     - 0.202 ns
     - 0.257 ns, 2
   * - ``clknet_leaf_266_clk_regs``
     - 1 (``summary[0]``)
     - 0.200 ns
     - 0.252 ns, 2
   * - ``clknet_4_6__leaf_u_sel.s3_clk``
     - 1 (``sel_wr_data[28]``)
     - 0.164 ns
     - 0.254 ns, 2
   * - ``clknet_6_25__leaf_clk_regs``
     - 1 (``summary[37]``)
     - 0.162 ns
     - 0.287 ns, 2

``u_qm.wr_spare_valid`` and ``lnk_wr_valid`` were left to repair, since paths
from the ports reach them. Legalizing frees unchanged cells within 10 um and
one row of a changed cell. On this run no resized cell moved more than
9.1 um.

Clock slew
----------

Sign-off read 215.3 ps at the typical corner on 14 pins in the seventh run,
where the tree stage had held every clock net to 0.19 ns at the slow corner
on placement estimates. On the routed wires, 45 clock pins on 16 nets lay
over 0.17 ns at the slow corner: SRAM clock pins at the end of 700 to 900 um
taps and registers strung along a bank's pin edge, all on ``sg13g2_buf_16``
nets whose wire, not the driver, makes the slew (the driver's own output
was 0.10 to 0.17 ns). The typical corner reads about 0.8 times the slow one
there, so the ECO now repairs every clock pin over 0.17 ns at the slow corner
on the extracted wires: a driver under ``sg13g2_buf_16`` steps up, a clock
gate gets an ``sg13g2_buf_16`` beside it, and otherwise the pins over the
limit move to new ``sg13g2_buf_8`` at their centre, one for each group within
150 um. This run added 22 such buffers and upsized no driver.

The closing ECO
---------------

The stage read -0.310 ns of setup at the slow corner and -0.050 ns of hold at
the fast corner on its extracted input, with 9 slew, load and fanout misses
and 45 clock pins over 0.17 ns. In order, it added the 22 clock-slew
buffers, delayed the clock of 9 registers (21 buffers), then repaired slew
and load (5 resized, 6 buffers), setup with its 0.1 ns margin (16 resized,
10 pin swaps, -0.308 to +0.102 ns in its session) and hold (416 delay
cells).

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Seventh run
     - This run
   * - cells added, resized or moved
     - 467 (970 nets touched)
     - 991 (2,047 nets touched, 2,116 neighbours free to move)
   * - farthest move of a resized cell
     - 170.8 um
     - 9.1 um
   * - nets rerouted
     - 4,969 (543 touched, 4,426 with extended ends)
     - 5,964 (1,584 touched, 4,380 with extended ends, none after a stop)
   * - first route
     - 838 s, 0 violations
     - 1,251 s, 0 violations (11,911 in the first pass)
   * - antenna rounds
     - 1 (6 nets, 1 left)
     - 3 (9 nets, then 2, then 3, then 0), 1,208, 732 and 408 s
   * - whole stage
     - 1,713 s
     - 3,993 s

The antenna rounds took as long as the first route: each reruns the
router's first passes over the whole die. The stage with the wider window
(1a762dd) was stopped in its first route after 75 minutes at 904
violations, and its figures are not in the table.


Results
-------

.. list-table::
   :header-rows: 1

   * - Check (sign-off)
     - Seventh run (3719fbc)
     - This run (6f66ae2)
   * - setup, func, slow / typ / fast
     - -0.463 ns (3 endpoints, TNS -1.13) / +1.455 / +2.036 ns
     - +0.025 / +1.458 / +2.038 ns
   * - hold, func, slow / typ / fast
     - +0.174 / +0.117 / +0.060 ns
     - -0.028 / -0.028 / -0.037 ns (2, 3 and 4 endpoints)
   * - setup, shift, slow / typ / fast
     - +1.826 / +3.842 / +4.966 ns
     - +1.828 / +3.841 / +4.964 ns
   * - hold, shift, slow / typ / fast
     - +0.174 / +0.117 / +0.060 ns
     - -0.028 / -0.028 / -0.037 ns
   * - clock slew, typ
     - 215.3 ps on 14 pins
     - 132.0 ps, none over 150
   * - port skew, slow (func / shift)
     - met / 0.631 ns
     - 0.456 ns (limit 0.5) / 0.682 ns (limit 1.2)
   * - mean clock arrival, slow / typ / fast
     - 2.281 / 1.473 / 1.011 ns
     - 2.278 / 1.471 / 1.010 ns
   * - electrical, slow
     - 2 SRAM input slews, 1 register load
     - 2 SRAM input slews (0.690 and 0.604 ns against 0.595), no load miss
   * - antenna
     - 1 net (Metal2, 215.5)
     - 0 nets
   * - crossings
     - failed in ``shift``
     - met
   * - DRC, LVS
     - 0 markers, matched
     - 0 markers, matched
   * - static IR drop
     - 0.232% (2.78 mV)
     - 0.232% (2.78 mV)
   * - power, workload, typ
     - 72.8 mW (clock 30.8)
     - 72.9 mW (clock 31.0)
   * - endpoints missing 7.143 ns (cap 1,500)
     - 45, worst -0.832 ns, TNS -6.87 ns
     - 39, worst -0.396 ns, TNS -4.65 ns

The last setup path is the protection queue's ``forward_result_q`` into the
link-write port register ``lnk_wr_data[22]`` (+0.025 ns at sign-off, -0.132
ns in the flow's more pessimistic extraction). The hold misses all end at
protection bank 2 (``u_pq_tbl.g_bank[2]``), whose clock pin was among those
the ECO gave a slew buffer. The ECO repaired hold with that buffer's new net
timed without wire, and the routed clock arrives later::

    A_DIN[44]  from g_command[2] FIFO entry_q[92]   -0.037 ns (fast)
    clock at the bank 0.945 ns, at the launching register 0.897 ns (flow)

The two slew misses are on the same two banks' inputs, on nets that the ECO
rerouted and that its repair timed on their old wires. Both call for the
same step, a repair pass after the ECO's edits are routed and extracted.

At 7.143 ns (``make eco-start`` on this database, extracted, slow corner)
39 endpoints miss, worst -0.396 ns, TNS -4.649 ns:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ns)
     - TNS (ns)
   * - top (port and selector registers)
     - 10
     - -0.396
     - -1.554
   * - ``u_sched0``
     - 16
     - -0.213
     - -1.802
   * - ``u_qm``
     - 7
     - -0.254
     - -0.743
   * - ``u_bse``
     - 2
     - -0.134
     - -0.232
   * - ``u_sel_tbl``
     - 2
     - -0.115
     - -0.152
   * - ``u_pq_tbl``
     - 1
     - -0.142
     - -0.142
   * - ``u_sched1``
     - 1
     - -0.024
     - -0.024

The ten worst paths::

    -0.396 top      u_qm.u_protection.forward_result_q -> lnk_wr_data[22]
    -0.254 u_qm     u_qm.u_protection.forward_result_q -> u_qm.wr_spare[22]
    -0.249 u_qm     u_qm.u_protection.forward_result_q -> u_qm.wr_spare_valid
    -0.228 top      u_sel_tbl.g_bank[3].read_q[8] -> sel_wr_data[29]
    -0.213 u_sched0 u_sched0.update_valid -> u_sched0.summary[0]
    -0.195 top      u_sel_tbl.g_bank[3].read_q[8] -> sel_wr_data[31]
    -0.180 top      u_qm.u_protection.forward_result_q -> lnk_wr_valid
    -0.160 u_sched0 u_sched0.update_valid -> u_sched0.summary[6]
    -0.154 u_sched0 u_sched0.update_valid -> u_sched0.summary[37]
    -0.150 top      u_sel_tbl.g_bank[3].read_q[8] -> sel_wr_data[27]

This database is not frozen, since the base is not signed off.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seventh run (s)
     - This run (s)
   * - synthesis
     - 63
     - 59
   * - global placement, detailed placement
     - 331, 77
     - 286, 76
   * - clock tree
     - 593
     - 533
   * - global routing
     - 952
     - 752
   * - detailed routing
     - 3,247
     - 3,601
   * - ECO
     - 1,713
     - 3,993
   * - final stage, GDS
     - 111, 11
     - 107, 12

The runs shared the machine with trials, so these times vary by a tenth or
more without a change in the stage. The sign-off took about 20 minutes.

Not run or not checked
----------------------

- A ``make signoff`` with the pending rows of antenna and clocks removed;
  the classes' items passed in this run.
- A repair pass after the ECO's route, for the hold misses and the two
  slews; the netlist freeze and the 140 MHz rounds, which wait on it.
- ``eco/round1.tcl`` and the ECO revision's make targets have not run on a
  full database. Round 1 has the same trouble to expect as the closing
  ECO: upsizing where the rows are full (it may not delay a clock).
- Which of the clock-slew buffers delays bank 2's clock most was not
  measured on the routed database.
