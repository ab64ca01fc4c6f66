Eleventh run: the mended RTL through one make signoff
======================================================

The eleventh run is one ``make signoff`` at 12 threads in a fresh clone of
commit c0ab4d0 with an empty build folder. It is the first layout of the RTL
that mends six defects found by directed simulation (queue tables by line
port with a path bit and a stale mark, the G.8031 hold-off, the tick timer's
compare and the register crossing across a reset of either side; see the
specification's changes after the freeze). ``make signoff`` now runs the
base's sign-off and checks beside the 140 MHz branch once the base is built.

.. image:: images/eleventh-routed.png
   :alt: The base after the closing ECO, eleventh run

The base does not meet 135 MHz. The flow's closing ECO ended with three
setup misses of up to -1.313 ns at the slow corner, all into one queue bank's
data inputs, behind three wires that no repair in that stage could see.

From synthesis to the closing ECO
---------------------------------

The netlist has 51,688 cells at synthesis (sign-off's count) against 56,484 before, since the
working-port vector (768 flip-flops and its lookup) and the bitmap-update
merge queues are gone. Each clock-domain scan chain holds 2,063 or 2,064
flip-flops. Timing after each stage, in the flow's own reports at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - 7.407 ns
     - 7.143 ns
   * - global placement
     - -1.122 ns
     - -1.386 ns
   * - detailed placement
     - -1.161 ns
     - -1.425 ns
   * - clock tree
     - -0.048 ns
     - -0.312 ns
   * - global route (0 overflow)
     - 0.000 ns
     - -0.073 ns
   * - closing ECO, extracted (hold -0.039 slow, -0.074 fast)
     - -1.313 ns
     - -1.577 ns

After placement the worst paths started at ``u_qm.core_ready_q``, a single
flip-flop that gates the queue manager's outputs, with no buffer tree yet.
After the clock tree stage's repair the worst slack was -0.048 ns (its paths
were not read).

The closing ECO read the routed block at -1.535 ns before its repair, with
ten endpoints failing, and at -1.310 ns after its first pass. On that pass's
extracted route the three worst paths ran through the same kind of net::

    _57591_/Y (sg13g2_nor3_2)  load 0.326 pF  slew 3.156 ns  delay 2.352 ns
    wire43050/X (sg13g2_buf_4) into u_queue1_tbl.g_bank[1] A_DIN[41]
    slack -1.310 (VIOLATED)

Three ``sg13g2_nor3_2``, the kit's largest NOR3, each drove about 0.33 pF of
wire to a buffer in front of bank 1 of the queue table of line port 1, with
3.03 to 3.20 ns of slew against the 2.51 ns limit. These are the write data
of the queue entry's depth field. The stage's ``repair_design`` sees no wire
in that session (``EST-0027``, no estimated parasitics), so it listed the
slews and changed nothing. Without those three nets the block meets
7.407 ns with +0.04 ns to spare on the extracted route.

Fix that followed: the closing ECO now puts an ``sg13g2_buf_8`` at the
output of each driver that ``report_check_types`` lists over its slew limit,
before ``repair_design``, in both of its passes (commit ff28cfc). Tried on
this run's ``11_eco_routed.odb`` with its extracted parasitics, it found and
buffered exactly these three nets. It has not yet run through a whole flow.

Sign-off of the base
--------------------

Sign-off ran 4 checks at a time beside the 140 MHz round::

    FAIL  slack        38 of 39 items passed, 614 s
        fail setup/func/slow_1p08V_125C: -1.1958 ns (at least 0),
        u_queue1_tbl.g_command[0].u_command_fifo.pop$_DFF_PN0_/Q to
        u_queue1_tbl.g_bank[1].u_sram.g_w48.u_macro/A_DIN[41];
        3 of 31152 endpoints miss, by 3.247 ns in all
    OPEN  electrical   17 of 19 items passed, 553 s
        fail slew/func/slow_1p08V_125C: 6 pins over; worst wire43059/A
        3.214 ns (at most 2.507), _57068_/Y 3.199 ns (at most 2.507)
    FAIL  clocks       14 of 16 items passed, 1152 s
        fail slew/func/typ_1p20V_25C: 208.3 ps (at most 150),
        u_qm.u_enq_fifo.g_entry[0].entry_q[53]$_DFF_P_/CLK; 4 of 14580 pins over
    SIGNOFF FAIL ptm-base (not signed off): 25 passed; failed: slack,
    clocks; open: electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

The electrical class read OPEN only because the pending list still held the
tenth run's row for that class, whose text no longer describes the miss.
Every other class passed: hold (+0.200 / +0.079 / +0.017 ns at slow,
typical and fast), shift setup (+1.814 ns), antenna, DRC (0 markers), LVS,
equivalence, the RTL comparison, crossings, the bench on the RTL and on both
netlists, coverage (99.67% of lines, 98.73% of branches), mutants (26 of 30,
17 of 20 in control), IR drop (3.14 mV, 0.262%) and power (71.8 mW, clock
31.1 mW). The clock slew miss sits on one gated branch of the enqueue FIFO,
whose leaf buffer the flow reads at a fanout of 10 against 8; the closing
ECO's clock step added 62 buffers elsewhere and left it. It is not yet
diagnosed further.

The project's checks all passed, and each bad case failed as it must:
targets (72.22% over the L, 54.16% over the core's box), feed points,
scan shift through the 8 chains, the four-state reset simulation and the 11
hand-off views.

The 140 MHz revision
--------------------

Round 1 started from a copy of the base's final database at 7.143 ns::

    round1: before, setup -1.577 ns (TNS -6.321) at slow, hold -0.039 slow, -0.074 fast, 7 electrical violations
    round1: routed, setup -1.444 ns (TNS -4.007) at slow, hold 0.123 slow, 0.039 fast, 4 electrical violations
    round1: routed repair, 160 added, 0 removed, 64 resized, 159 moved, 383 against the base

Its ``repair_design`` stopped on the incremental router six times
(``RSZ-0074``) and never reached the three nets, and the clock network is
frozen in a round, so the revision carries the base's misses::

    SIGNOFF FAIL ptm-eco (not signed off): 26 passed; failed: slack, clocks,
    electrical; not applicable: lock, rebuilt, levels, faults, record

Setup at 7.143 ns is -1.451 ns on the same 3 endpoints (+1.435 typical,
+1.972 fast); hold is +0.206 / +0.127 / +0.063 ns; ``eco_changes`` is 383
against the cap of 1,500. The frozen-base comparison, antenna, DRC, LVS,
equivalence, IR drop (3.25 mV) and power (74.2 mW at 7.143 ns) passed.

``make eco-signoff-checks`` then passed every project check on the ECO
revision, the netlist bench on ``build/ptm-eco/final.v`` among them::

    PASS eco_endpoints (3 endpoints miss 7.143 ns at the slow corner, worst -1.567 ns, cap 1500)
    PASS tx_cycles_per_1000 6000 (at most 6000)
    PASS rx_cycles_per_1000 6000 (at most 6000)
    PASS line0_tx_cycles_per_1000 5355 (at most 6000)
    PASS line1_tx_cycles_per_1000 5382 (at most 6000)
    PASS switch_cycles 1552 (at most 2048)
    scan_shift: 8 passed, 0 failed
    xprop: 2 passed, 0 failed
    views: 15 files in build/ptm-eco/handoff, sums in SHA256SUMS

Both revisions' misses now stand in ``signoff/pending`` with this run's
figures. A check of the pending list against this run's build
(``signoff run --only slack,clocks,electrical``, both configurations) read
all three classes OPEN::

    SIGNOFF PARTIAL ptm-base (not signed off): 0 passed; open: slack, clocks, electrical
    SIGNOFF PARTIAL ptm-eco (not signed off): 0 passed; open: slack, clocks, electrical

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 74
   * - floorplan, scan, grid
     - 4, 2, 4
   * - global placement
     - 292
   * - detailed placement
     - 100
   * - scan stitch
     - 7
   * - clock tree
     - 958
   * - global route
     - 616
   * - detailed route
     - 3,852
   * - closing ECO at 7.407 ns
     - 2,796
   * - finish, GDS
     - 134, 15
   * - base sign-off (4 checks at a time) and checks, beside the round
     - 2,949 and about 900
   * - 140 MHz round 1, ECO finish and GDS
     - 2,151, about 200
   * - ECO sign-off
     - 1,954
   * - ``make signoff`` in all
     - 14,064 (3 h 54 min), the base's GDS after about 9,100; ended with
       status 2 (both sign-off runs failed)


Not run or not checked
----------------------

The closing ECO's new buffering step ran only on this run's routed
database, not through a whole flow, so the base and the ECO revision of the
mended RTL are not signed off. The clock slew miss is not diagnosed beyond
the leaf buffer's fanout. No ``--release`` run was made. The kit's extra
DRC rules were not run (over 10,000 cells), and density was not checked. The
lock compare reads not applicable in a clone outside the project's checkout,
where CI compares it.
