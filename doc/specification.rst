PTM specification
=================

The protection-switching traffic manager (PTM) sits between the eight GbE
client MACs and the two protected line ports of the aggregation chip. Every
service has a working path on one line port and a protection path on the
other, and runs 1+1 or 1:1 linear protection. The block is built in IHP
SG13G2 on the chip's 64-bit packet clock, 135 MHz in the base revision and
140 MHz in the ECO revision. What is seen at its ports and registers is given
in the PTM interface document; this document gives the design that serves it.

The number of services is the parameter ``NUM_SERVICES`` (768 to 1,024). The
tables are always 1,024 entries deep. A descriptor refers to a frame that
already sits in the neighbouring packet buffer by its 16-bit handle. Queues
are linked lists whose links stay in the packet buffer; the block holds only
each queue's head, tail, depth, binding, path and stale mark.

The design is one flat level, ``ptm``. About 31,000 cells and 16 SRAMs place
and route in a few hours, so no partition is planned, and there is no
hierarchy to time flat.

Data flow
---------

Transmit. ``cli_tx`` enters the bridge, which reads the service table, stamps
the sequence number and path, writes the next sequence back, and hands one or
two enqueues to the queue manager, each naming the line port whose queue takes
the copy: the working port for the working copy, the other line port for the
protection copy. The queue manager updates that line port's queue table and
sends an append on ``lnk_wr``. Each line port's scheduler picks a non-empty
queue of its own table. The queue manager then releases the queue's head on
``lnk_wr``, takes the next handle and the stored descriptor from ``lnk_rd``,
and sends the descriptor on ``line0_tx`` or ``line1_tx``. Every frame that the
block drops is freed on ``lnk_wr``, so no handle leaks.

Receive. ``line0_rx`` and ``line1_rx`` enter the selector, which reads the
selector table, accepts a descriptor that is in order on an allowed path,
frees duplicates and late frames, writes the entry back, and sends accepted
descriptors on ``cli_rx``.

Control. The bulk switch engine takes ``fault_sf`` and ``fault_sd`` of each
line port and the operator commands from the registers, runs the request
priority, hold-off and wait-to-restore of ITU-T G.8031 for each protection
group, and sweeps every service through all tables when a group changes path.
The register port runs on ``mgmt_clk`` and reaches the core registers and the
tables through a handshake crossing. Provisioning writes pass through the
engine, which adds the group's current path, bridged and binding bits to the
same masked writes in all tables, and holds such a write while the sweep has
that row in flight. A service set up while its group is switched therefore
starts on the right path.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
     - Placed in
   * - transmit bridge
     - ``u_bridge``
     - input skid buffer, service lookup, sequence stamp, enqueue requests
     - west arm
   * - queue manager
     - ``u_qm``
     - enqueue and dequeue read-modify-write with forwarding, one pipeline
       per line port, answer FIFOs, ``lnk_wr``, ``lnk_rd``, line transmit
       outputs
     - south arm, east
   * - egress scheduler (two)
     - ``u_sched0``, ``u_sched1``
     - occupancy bitmaps, two classes, round-robin find-next, dequeue
       requests
     - corner, east half
   * - receive selector
     - ``u_sel``
     - line receive arbitration, one-cycle accept decision with forwarding,
       client receive output
     - corner, west half
   * - bulk switch engine
     - ``u_bse``
     - fault synchronizers, request priority, hold-off, wait-to-restore,
       service sweep, init, provisioning
     - corner
   * - register block
     - ``u_csr``
     - ``mgmt_clk`` front end, handshake crossing, core register file,
       counters, interrupt
     - west arm, south end
   * - table controllers
     - ``u_svc_tbl``, ``u_queue0_tbl``, ``u_queue1_tbl``, ``u_sel_tbl``
     - bank arbitration, SRAM wrappers, read registers
     - beside their macros

Memories
--------

All SRAMs are IHP single-port macros, each behind the wrapper ``ptm_sram``.
Bank is ``service[1:0]`` and row is ``service[9:2]``, so consecutive services
fall into different banks and a sweep runs all four banks in parallel.

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Count
     - Entry
   * - service
     - RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um)
     - 4
     - valid, mode, working port, active path, bridged, class, next sequence
       (16), transmit frame count (32)
   * - queue, line port 0
     - RM_IHPSG13_1P_256x48_c2_bm_bist (596.48 x 118.78 um)
     - 4
     - head (16), tail (16), depth (12), discard, head pending, path, stale
   * - queue, line port 1
     - same
     - 4
     - same
   * - selector
     - RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78 um)
     - 4
     - valid, mode, working port, active path, sync, expected sequence (16),
       tick of last acceptance (3), drop count (8)

The macros cover 1,137,475 um2. Every write uses the bit mask, so each client
writes only its own fields: the engine writes path, bridged and binding bits
and provisioning fields, the traffic units write sequence, pointers, depth,
a queue's path, stamps and counts. Only the stale mark has two writers. The
engine sets it with every discard binding, and the queue manager clears it
when it empties or starts a queue. ``A_DLY`` is tied high and the BIST inputs
are tied inactive.

The SRAM's clock-to-output at the slow corner is 5.15 to 5.40 ns. With 5%
derate and 0.2 ns uncertainty about 1.3 ns of the 7.407 ns cycle (1.1 ns at
7.143 ns) remain for the wire from the macro pin to the capturing flip-flop.
Each read port therefore feeds a register placed at the macro's pin edge,
with no logic in between. The placement stage puts each of these registers in
the first or second row beside its pin, because a read output may drive only
64 fF. Address, data and mask need at most 0.85 ns of
setup, so they come from a register through at most a small multiplexer.

Bank slots
~~~~~~~~~~

Each table controller counts a six-cycle slot frame. A traffic read of a bank
at cycle t reserves that bank's write at t+3, and no read is granted in a
cycle in which its bank is written. The engine and the registers share one maintenance
port per table, with a two-entry command FIFO per bank. While it has a command
waiting for a bank, traffic reads of that bank are refused at phase 0 and at
any phase whose write would land on phase 0 (phase 3 too for the service
table's sweep, which reads and writes). Uncontended traffic therefore never
waits, and the engine is served once per bank every six cycles.

.. list-table::
   :header-rows: 1

   * - Table
     - Traffic per six cycles at the sustained rate
     - Maintenance
   * - service
     - bridge read and write of one descriptor (2)
     - 2 (sweep read and write)
   * - queue, either line port
     - one enqueue (2) and one dequeue (2), one head write
     - 1 (masked write)
   * - selector
     - two descriptors, one from each line port (4)
     - 1 (masked write)

Peaks above the sustained rate are absorbed by the queues and the skid
buffers, with one exception. When all of a line port's load falls in one bank,
each release from a queue deeper than one descriptor needs a head write on its
answer, so the queue table's frame is full at the sustained rate and a backlog
in that bank does not shrink while the load lasts (PTM interface, Transmit,
gives the figure). Spread over the four banks, a backlog drains.

Pipelines
---------

Transmit, counted in clock edges from the one that accepts ``cli_tx``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - input skid buffer captures the descriptor
   * - 1
     - service bank samples the address
   * - 2
     - service read data captured beside the macro
   * - 3
     - bridge decision registered (mode, path, bridged, sequence)
   * - 4
     - sequence write-back; enqueue in the repeater register across the inner
       corner
   * - 5
     - queue manager input register
   * - 6
     - queue bank samples the address
   * - 7
     - queue read data captured beside the macro
   * - 8
     - tail, depth and forwarding resolved, append registered on ``lnk_wr``

The two queue tables have their own pipelines, and the two copies of a
descriptor always go to different line ports, so the second append of a
bridged descriptor follows at edge 9 and both copies meet the 9-cycle limit
without contention. No stage may be added on this path. The bridge forwards
its own sequence write-back to a following descriptor of the same service,
because a stall on ``cli_tx`` can release two of them back to back.

Dequeue settles at its own read, so the packet buffer's round trip never
leaves a queue entry stale. The queue manager writes depth minus one at once.
At depth 1 it writes the queue empty and clears the bitmap bit in the same
cycle, so an append that follows sees an empty queue. At depth 2 or more it
marks the head pending and clears the bit; the answer writes the next handle
by a masked write of head and pending alone, and sets the bit again. A queue
with a release in flight is therefore masked from its scheduler's pick until
the answer arrives. A dequeue that finds a queue empty or pending (a stale
pick) is ignored and returns its credit.

A queue holds one path at a time, because the packet buffer links per handle
and path. The append that starts a queue writes its path, an append of the
other path to a non-empty queue is dropped as full, and a release takes its
path from the entry. A release is discarded when the queue's binding is
discard or its stale mark is set, and an append to a non-empty queue with the
mark set is dropped as full.

The result of an op is written back one cycle after it is formed, from the
queue pipeline's write register (the bank samples the write at edge 9). The
depth compare therefore never reaches the mask inputs of the banks, whose
clock runs ahead of the registers'. An op read one or two cycles after another
op on the same queue takes head, tail, depth, pending, path and the stale mark
from the newer of that op's result and the write register. The engine writes
only at phase 0, so it can set a stale mark between an op's read and its write
at phase 1 or 2. The table controller then keeps the mark against that write,
and passes the mark of two cycles back to the pipeline, which adds it to an op
read just after the mark that forwards from an op read just before it. A head
write waits while its bank has a result being formed or a write pending,
because it would otherwise land between that op's read and its write and be
overwritten with the old head.
Each bank's read data register loads on every read of its table and holds zero
when another bank was read, so the table's read data is the OR of its four
banks' registers. The selector table does the same. Because of the OR, neither
table grants a traffic read in a cycle in which a maintenance read goes to any
bank.

Each line port has its own answer FIFO, and its scheduler picks only while it
holds a credit for a free entry. ``lnk_rd_ready`` therefore never depends on
either line port's ready, and a stalled working line cannot hold back the
protection line. The credit loop runs from the pick to the answer leaving the
FIFO:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - pick (three registered steps)
     - 3
   * - dequeue request to queue manager input register
     - 2
   * - queue bank read, data capture, ``lnk_wr`` register
     - 3
   * - packet buffer round trip, release to answer (bound)
     - 32
   * - answer input register, FIFO write, line output register (the input
       register loads at the answer's transfer edge)
     - 2
   * - total
     - 42

At one descriptor every six cycles a port needs 42 / 6 = 7 credits. Each FIFO
has 8 entries, which cover a 48-cycle loop, a margin of 6 cycles.

Receive: edge 0 input registers, 1 arbitration and selector bank address, 2
read data captured, 3 accept decision registered, 4 write-back and ``cli_rx``
output register. The decision compares the descriptor's sequence with the
expected one, checks the path against the active path and mode, and forms the
update in one cycle. The expected value comes from the newest of the decision
register, the write-back register and the read data that hold the same
service, so the second copy of a frame is recognized at any skew between the
two line ports. The engine's writes are forwarded the same way, from the
selector table controller's write notice.

Each bitmap is 32 words of 32 bits (at 1,024 services) with a 32-bit summary
of non-empty words. A pick takes three registered steps: round-robin
find-next over the summary from the pointer, word select, find-next within
the word. A port can pick every three cycles, twice its line rate, so a stale
pick costs only headroom. Each line port's queue table has a pipeline of its
own, which alone sends that port's scheduler its bitmap updates, so the head
writes after one port's answers never hold back the other port. Bitmap updates
are registered on arrival at the scheduler, and the scheduler clears a picked
bit itself one cycle after the pick; the dequeue's own update follows and
leaves the same value. Class 0 has strict priority over class 1, with
round robin within each class. The bitmaps hold 2 ports x 2 classes x
``NUM_SERVICES`` bits (4,096 flip-flops at 1,024) and dominate the cell count,
so ``NUM_SERVICES`` is the sizing parameter.

Bulk switch
-----------

The sweep is paced by the service table, one service per bank every six
cycles, so 256 rows take 1,536 cycles. For each row and bank the engine sends
a sweep command to the service table, which reads the entry and, if it is
valid, writes its active path and bridged bit from the state of the entry's
group. From the answer the engine writes the selector's active path and both
queues' binding, the working binding to the table of the entry's working port
and the protection binding to the other. The engine's command buses to the
far table controllers are registered at both ends.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - fault synchronizer and input register
     - 3
   * - group decision
     - 2
   * - 256 rows at six cycles
     - 1,536
   * - command buses, last answer and last masked writes
     - about 30
   * - total with zero hold-off
     - about 1,571

The bound is 2,048 cycles, a margin of about 470. A second event during a
sweep restarts it at the current row and runs one full lap from there, so a
sweep always ends 1,536 cycles after its last event.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.407 ns (135 MHz); 7.143 ns (140 MHz) after the ECO
     - everything but the register front end, all SRAMs
   * - ``mgmt_clk``
     - 28.571 ns (35 MHz), asynchronous to ``clk``
     - register front end

The core clock is the chip's 64-bit packet clock: 8 Gb/s is 125 MHz, plus 8%
bridge speedup in the base revision and 12% in the ECO revision. Modes are
``func`` and ``shift``. In ``func`` ``scan_en`` and ``test_mode`` are 0. In
``shift`` both clocks run at 40 ns (25 MHz), ``test_mode`` is 1, and
``scan_en`` is 1 while shifting and 0 for the capture edge.

``rst_n`` (core) and ``mgmt_rst_n`` (register front end) are active low,
asserted asynchronously and released through a reset synchronizer in each
domain. In test mode the synchronizers pass the reset port straight through.
``csr_irq`` is driven from a ``mgmt_clk`` register fed through a
synchronizer. The register crossing is a four-phase handshake that returns to
idle when either side is reset. Its request word and read word are registers
without reset, loaded only when a request is raised or the core carries out
an access, so a reset of one side never changes a word that the other side may
still capture.

Clock gates sit behind the wrapper ``ptm_clock_gate`` (sg13g2_slgcp_1, test
enable from ``scan_en``). Each bitmap word has its own gate (128 gates), as do
the descriptor pipeline stages (by valid) and the configuration registers.
Synchronizers (``ptm_sync``, two stages) serve the fault inputs, the register
handshake and the status that crosses to ``mgmt_clk``.

Full scan: every flip-flop is a scan flip-flop, in eight chains
(``scan_in[7:0]``, ``scan_out[7:0]``). Chains 0 to 6 hold the ``clk`` domain,
2,063 or 2,064 flip-flops each at 768 services, and chain 7 the ``mgmt_clk``
domain (137 flip-flops), so no chain crosses a clock. No chain ends on a synchronizer's first stage.

Timing budget
-------------

- Ports: an input with a 55% budget leaves 3.33 ns, minus 0.2 ns of
  uncertainty, inside the block (3.01 ns at 140 MHz), which serves only the
  wire from the pin to its register. Every input therefore goes into a
  register at the pin, and every output comes straight from one.
- The inner corner: the bridge to queue manager path is about 2 mm and has its
  own register stage (edge 4).
- The 140 MHz ECO freezes logic, floorplan, grid and clock tree, and may only
  resize, buffer or move 1,500 instances. RTL, floorplan, grid and tree are
  therefore designed for 7.143 ns from the start: the RTL is pipelined until
  placed timing at the slow corner, with scan, clock gates, OCV and
  uncertainty, is within about 5% of 7.143 ns. The routed base is also timed
  at 7.143 ns before netlist freeze, and its failing endpoints are counted
  against the cap.
- SRAM clocks: the macros are clocked about 0.5 ns ahead of their registers.
  The read path gains that margin, and the macros' input hold of 0.5 to
  1.1 ns at the slow corner is met with few delay cells.
- Wires: the slow corner is timed at maximum RC and the fast corner at
  minimum RC, with 12% more and 12% less wire capacitance than the kit's
  extraction rules give. The flow's wire estimates and extracted parasitics
  carry the same factors. At nominal capacitance the second routed block
  read 0.45 ns better than at the slow corner's, so repair had stopped short.
- Clock gates: a gate is clocked earlier than its registers by the depth of
  its own tree, so its enable must come from registers through little logic.
  The queue results, which arrive late from the tables' read data, therefore
  only qualify valid bits and never reach an enable. The clock tree stage
  moves each gate whose registers are more than 0.15 ns off the register mean
  to a tap that corrects it.
- Port registers: sign-off holds the registers on port paths to within
  0.5 ns of the mean arrival in ``func`` (3% of 40 ns, 1.2 ns, in
  ``shift``). ``scan_en`` is held at 0 in ``func``, since functional operation
  never asserts it, and its change between shift and capture is timed in
  ``shift``, where it reaches every flip-flop. The flow keeps it free in
  ``func`` so that the shift paths get hold repair. The clock tree stage moves
  each real port register (client, line, link, register, scan data, fault and
  reset ports) that lies more than 0.3 ns off the mean at the slow corner.
- SRAM leads: each bank starts at 0.5 ns. A bank whose input paths or read
  path have less than 0.3 ns of slack at the tree takes the lead that
  balances the two, between 0.2 and 0.9 ns.

Floorplan
---------

The die is the bounding box, W x H. Its north-east quarter (W/2 x H/2) is the
notch where the packet buffer sits. It has no rows, a hard placement blockage
and routing blockages on Metal1 to TopMetal1, so the block's layout is
L-shaped. No pin goes on the outer north or east edge.

.. list-table::
   :header-rows: 1

   * - Quarter
     - Macros
     - Logic
     - Pins
   * - north-west (west arm)
     - 4 service banks, two back-to-back pairs, x = 300 to 1,085 um
     - bridge, register block, service table controller
     - client transmit, register port (west)
   * - south-west (corner)
     - 4 selector banks, two back-to-back pairs side by side near the
       south-west corner
     - selector, both schedulers, bulk switch engine
     - client receive (west), line receive, faults, clock (south)
   * - south-east (south arm)
     - 8 queue banks, 4 rows of 2, rows paired back to back
     - queue manager, queue table controllers, line transmit outputs
     - line transmit (south), link read (notch south edge)

Link write leaves on the notch's west edge near the inner corner, link read on
its south edge. The macros' pins are all on their bottom edge (Metal2), so
each macro faces a logic band of at least 100 um: a pair is placed back to
back (MX above R0), 2.6 um apart, with bands above and below. The gap is
wider than the kit's 1.8 um NWell space, since abutted banks break the well
and metal spacing rules along their seam. The SRAMs block Metal1 to
Metal4, so north-south routing passes only beside them. The bottom 100 um of
the west arm and every vertical channel stay free of macros. Soft placement
blockages keep logic out of the 100 um channels between banks that stand
side by side (the queue bank columns and the selector pairs), because those
channels carry the only north-south routes past the banks. A further soft
blockage covers the band between the two east queue pairs, east of the
column channel, because the pins of two banks face that band and all their
wiring leaves it westward. Buffers and repair cells may still use them.

Every bank is placed so that a Metal3 track runs through the centre of each of
its pins, and its first pin is centred on a Metal2 track. The kit's pins stand
on no common pitch, so no origin puts all of them on Metal2 tracks (about 55%
are crossed by one at any offset). Every port is centred on a track of its
layer. The floorplan check holds both.

Area: macros 1.137 mm2 plus about 0.70 mm2 of standard cells at 53% give an L
of 3.47 mm2 and a bounding box of 4.62 mm2, about 2,800 x 1,650 um. The
outline was sized from synthesis in that proportion, with at least 1,550 um
of height for the macro stacks, and is fixed at RTL freeze (below).
Utilization is standard cells and macros over the L-shaped core, 53% at the
floorplan. The sign-off figure ``utilisation_pct`` divides by the bounding
box, notch included, and reads about 40% at the floorplan; both are
reported.

Power grid: Metal1 rails, Metal5 horizontal straps (also over the SRAMs, to
reach their Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins) and TopMetal1
vertical straps, which are the block's supply pins. TopMetal2 is the chip's.
Signals use Metal1 to Metal5. Static IR drop is at most 3% per rail (36 mV at
1.2 V), fed only where the chip's TopMetal2 straps cross the TopMetal1 straps.

Clock: ``clk`` enters on the south edge near x = W/2, close to the L's
centroid (5W/12, 5H/12).

RTL freeze
----------

The RTL is frozen with the values below. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit names it.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - ``NUM_SERVICES``
     - 768
   * - bounding box (W x H)
     - 3,136.32 x 1,852.20 um
   * - notch
     - 1,568.16 x 926.10 um, the north-east quarter, inner corner at
       (1,568.16, 926.10) um
   * - core
     - set in by 10.08 um east and west and 11.34 um north and south
   * - pin plan
     - the edges and stretches in the PTM integration notes, Signal pins

At the frozen outline the floorplan's utilization is 52.82% over the L and
39.61% over the bounding box (commit ab34a6c).

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ab34a6c
     - The schedulers register bits 30 to 0 of their word and start masks,
       and the table controllers register the row of a maintenance answer
       without the bank number.
     - The base sign-off's RTL comparison left 200 registers unmatched.
       Those bits were registers without a reset and with a constant input,
       which synthesis replaces by the constant.
   * - 37f500f
     - The clock gates of the link-write output and spare registers open on
       the registered claims, and those of the queue manager's message
       FIFO entries on an early load signal, a superset of the push. The
       link-write choice is a one-hot pick from the claims.
     - The second sign-off's setup miss (-1.235 ns) ran from the queue
       tables' read data through the depth compare into those enables,
       whose clock arrives ahead of the registers'.
   * - ecf2a5c
     - The queue tables write an op's result back a cycle later, from a
       write register, with forwarding from that register, and a head
       write also waits on a bank whose op is forming its result. Read data
       registers hold zero for banks not read, and the one-hot read select
       is gone.
     - The third sign-off's setup miss (-1.004 ns) ran from the queue
       tables' read select and read data through the depth compare into
       the bit masks of four banks, whose clock leads by 1.4 ns, and the
       read select fanned out through eight buffers.
   * - 7fb5e0a, d3e6176
     - The queue pipeline registers both forwarding sources and their
       matches and chooses in stage 2. The selector table's read data
       registers also hold zero for banks not read, and both tables refuse
       traffic reads in a cycle with a maintenance read on any bank, from a
       flag registered a cycle ahead.
     - The first placement of ecf2a5c read -1.72 ns: the new forwarding
       select came from the depth compare, and the selector's read-bank
       select reached 32 bits of four banks. The ORed read data would mix
       a maintenance read with a traffic read of another bank.
   * - 4fcb269
     - The queue tables are indexed by line port, each with its own
       pipeline, and each queue entry keeps the path of its frames and a
       stale mark. The working-port vector and the bitmap-update merge
       queues are gone.
     - The bench runs deprovision, move_port and late_return: a ``PROV``
       that changed a service's working port stranded its queued frames or
       moved them to the other line port, and frames left in a 1:1 queue
       were sent out of date when the path returned before they drained.
   * - 7537463
     - The protection group keeps the admitted working fault level. A new or
       more severe fault starts the hold-off, which runs to its end, and the
       fault in force then counts. The tick timer ends a tick on a count at
       or above ``TICK``.
     - The bench run g8031: a hold-off raised from 0 uncounted a counted
       fault, a fault that dropped briefly restarted the hold-off at every
       edge, and a ``TICK`` written below the count stretched the tick to
       2^28 cycles.
   * - 71e6e63
     - The crossing's request word and read word are registers without a
       reset, loaded only at the request and at the access.
     - The bench runs core_reset and mgmt_reset: a read acknowledged across
       a core reset returned the cleared 0, and a front-end reset cleared
       the word that the core was capturing.

Netlist freeze
--------------

The 140 MHz revision starts from the base's final database, which ``make``
rebuilds from the stage inputs of the commit at hand, and the ECO revision's
sign-off compares against it. A change to any of those inputs makes a new
base, and the ECO rounds run again from it.

Release 1.0 froze the base at the stage inputs of commit bae6a5d, the RTL of
7186b90 (PTM run records, ninth and tenth runs). The RTL has changed since
(see the changes after the freeze above), so that base no longer describes
the design. The base of the current RTL was frozen at the stage inputs of
commit 4f6449b, signed off in the thirteenth run together with the 140 MHz
revision built on it (PTM run records, twelfth and thirteenth runs). The
flow has changed since: it puts antenna diodes at the SRAM edges, since that
base's GDS breaks the kit's antenna rule on three SRAM address nets once the
SRAMs' own wiring is counted. The base that ``make`` now builds from the
current stage inputs is not yet signed off (PTM run records, fourteenth
run), so no base is frozen for the current flow.

Decisions
---------

These rules settle cases that the plan left open. Each has a bench test.

- Copy count. Every append and free carries the number of copies of the
  frame, and the packet buffer recycles a handle after that many
  retirements. A 1+1 frame whose working queue is full is freed with two
  copies on the working path and appended with two on the protection path,
  and a 1:1 drop is freed with one, so the buffer never has to know the mode.
- Binding. A queue always stays on its line port, and its binding is send or
  discard. At a 1:1 switch the sweep sets discard on the queue that traffic
  leaves, so its frames are freed as the line port drains them rather than
  sent late or stranded. The same write marks them stale, so they are freed
  even when the path returns before they have drained.
- Restart. A frame behind the expected sequence by no more than
  ``LATE_WINDOW`` is late only if the service accepted a frame within the last
  two age ticks. A far end that restarts at 0 is followed even when the
  expected value is small.
- Answer FIFOs have eight entries each, from the loop above.
- Queue tables by line port. Table p holds every service's queue on line port
  p, so a dequeue of line port p reads table p alone, and a queue stays on its
  line port whatever a later ``PROV`` writes to the service's working port. A
  table chosen by role would need the working port at every dequeue and would
  lose a queue's frames when that port changes.

Model findings
--------------

Three Murphi models check the protocol messages, the selector pipeline and
the queue manager pipeline (see the models' own description in ``model/``).
Each counterexample they found fixed a rule, which the RTL follows, and is
covered by a bench run or stated as a configuration rule in the interface
document.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Rule
     - Covered by
   * - stamp aliasing: a far end silent for eight ticks is dropped as late
     - the model clears sync once the stamp is two ticks old; the RTL does
       not refresh entries, so such a service loses frames for up to two
       ticks (stated in the interface document)
     - open: the refresh is not built
   * - restart with copies in flight
     - the far end stays silent longer than the largest path delay before it
       restarts
     - configuration rule
   * - path delay of two ticks
     - ``AGE_TICK`` above the largest path delay difference
     - configuration rule; ``resync``
   * - three frames per tick
     - ``LATE_WINDOW`` at least twice the frames per tick
     - configuration rule; ``resync``
   * - loss on the leading path
     - 1+1 is hitless for a loss on the lagging path only
     - stated in the interface document
   * - sync not forwarded
     - the whole entry is forwarded
     - ``copy_skew``
   * - no forwarding from write-back
     - forward from the write-back register
     - ``copy_skew``
   * - engine write lost
     - engine writes merge into the decision and decision registers
     - ``copy_skew`` (engine write at each offset)
   * - stale pick leaks a credit
     - an ignored dequeue returns its credit at once
     - ``workload`` (line figures), ``release_race``
   * - answer write not forwarded
     - answer head writes forward into ops in flight
     - ``release_race``
   * - no forwarding from the previous op
     - forward from the op one cycle ahead
     - ``release_race``, ``provision``
   * - no forwarding from the held result
     - forward from the write register as well as from the result
     - ``provision``, ``discard``, ``counters``
   * - answer written beside a result
     - a head write waits on a bank whose op is forming its result
     - ``workload``, ``release_race``, ``line_stall``
   * - head written after the last handle
     - an answer writes the head only if its release set pending
     - ``release_race``
