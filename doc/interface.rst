PTM interface
=============

This document gives what is seen at the ports and registers of the
protection-switching traffic manager (PTM). You can verify the block from it
alone. Sizes are given for ``NUM_SERVICES`` services, numbered 0 to
``NUM_SERVICES - 1``.

Ports
-----

Every input is captured in a register or skid buffer at the pin, and every
output, ready included, comes straight from a register. All ports but the
register port and the fault inputs are timed against ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 135 MHz (140 MHz in the ECO revision)
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``mgmt_clk``
     - 1
     - in
     - 
     - register clock, 35 MHz, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - 1
     - in
     - async
     - register front-end reset, active low
   * - ``csr_req``, ``csr_write``
     - 1, 1
     - in
     - ``mgmt_clk``
     - register request and its direction (1 = write)
   * - ``csr_addr``
     - 12
     - in
     - ``mgmt_clk``
     - register word address
   * - ``csr_wdata``
     - 32
     - in
     - ``mgmt_clk``
     - write data
   * - ``csr_ack``
     - 1
     - out
     - ``mgmt_clk``
     - acknowledge
   * - ``csr_rdata``
     - 32
     - out
     - ``mgmt_clk``
     - read data, valid while ``csr_ack`` is high after a read
   * - ``csr_irq``
     - 1
     - out
     - ``mgmt_clk``
     - interrupt, active high, level
   * - ``cli_tx_valid``, ``cli_tx_ready``, ``cli_tx_desc``
     - 1, 1, 96
     - in
     - ``clk``
     - client transmit descriptors
   * - ``cli_rx_valid``, ``cli_rx_ready``, ``cli_rx_desc``
     - 1, 1, 96
     - out
     - ``clk``
     - client receive descriptors
   * - ``line0_tx_valid``, ``line0_tx_ready``, ``line0_tx_desc``
     - 1, 1, 96
     - out
     - ``clk``
     - line port 0 transmit descriptors (``line1_tx_*`` alike)
   * - ``line0_rx_valid``, ``line0_rx_ready``, ``line0_rx_desc``
     - 1, 1, 96
     - in
     - ``clk``
     - line port 0 receive descriptors (``line1_rx_*`` alike)
   * - ``fault_sf``, ``fault_sd``
     - 2, 2
     - in
     - async
     - signal fail and signal degrade of line ports 0 and 1, active high
   * - ``lnk_wr_valid``, ``lnk_wr_ready``, ``lnk_wr_data``
     - 1, 1, 96
     - out
     - ``clk``
     - link-write messages to the packet buffer
   * - ``lnk_rd_valid``, ``lnk_rd_ready``, ``lnk_rd_data``
     - 1, 1, 96
     - in
     - ``clk``
     - responses from the packet buffer
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - 
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - 
     - scan chains 0 to 7

Descriptor ports use valid and ready. A transfer takes place at a rising edge
of ``clk`` at which both are high. The block never makes ``valid`` depend on
``ready``, and once it raises ``valid`` it holds the descriptor until the
transfer. On its inputs the block accepts any behaviour of ``valid``.

Descriptors
-----------

One 96-bit format serves the four descriptor ports. Reserved bits are driven
0 and ignored on input. Reserved table bits read 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - ``cli_tx``
     - ``line*_tx``
     - ``line*_rx``
     - ``cli_rx``
   * - 15:0
     - handle of the frame in the packet buffer
     - used
     - yes
     - used
     - yes
   * - 25:16
     - service
     - used
     - yes
     - used
     - yes
   * - 41:26
     - sequence number
     - ignored
     - stamped
     - used
     - yes
   * - 42
     - path (0 working, 1 protection)
     - ignored
     - yes
     - ignored
     - path it arrived on
   * - 43
     - class (0 high, 1 low)
     - ignored
     - from service table
     - ignored
     - 0
   * - 57:44
     - frame length in bytes
     - used
     - yes
     - used
     - yes
   * - 73:58
     - tag, carried unchanged
     - used
     - yes
     - used
     - yes
   * - 95:74
     - reserved
     - ignored
     - 0
     - ignored
     - 0

On receive, the path of a descriptor is working when it arrives on the line
port that is the service's working port, and protection otherwise.

Link messages
-------------

The packet buffer keeps the frames and, for each handle and path, the link to
the next handle of that queue and the stored fields of the line descriptor.
The block sends three kinds of message on ``lnk_wr``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - append
     - release
     - free
   * - 95:94
     - operation
     - 0
     - 1
     - 2
   * - 93
     - discard
     - 0
     - binding is discard
     - 0
   * - 92:36
     - stored fields: tag 92:77, length 76:63, class 62, sequence 61:46,
       service 45:36
     - all
     - service only
     - service only
   * - 35
     - line port of the queue
     - yes
     - yes
     - yes (receive: port it arrived on)
   * - 34
     - copies minus one (0 = one copy, 1 = two)
     - yes
     - 0
     - yes
   * - 33
     - path (0 working, 1 protection)
     - yes
     - yes
     - yes
   * - 32
     - append: a previous tail exists; release: a next handle is wanted
     - yes
     - yes
     - 0
   * - 31:16
     - previous tail
     - if bit 32
     - 0
     - 0
   * - 15:0
     - handle
     - new handle
     - head handle
     - dropped handle

Fields that a message does not use are 0. The free of an unprovisioned
transmit descriptor has path 0 and one copy, and its port is the working port
stored in the service's entry (0 for a service never provisioned).

``lnk_rd`` carries the answer to each release, in the order of the releases:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:94
     - 1 (answer to a release)
   * - 93
     - discard, echoed from the release
   * - 92:36
     - stored fields of the released handle on that path
   * - 35
     - line port, echoed
   * - 34
     - copies, as stored by the append
   * - 33
     - path, echoed
   * - 32
     - next handle wanted, echoed
   * - 31:16
     - released handle, echoed
   * - 15:0
     - next handle of that queue (meaningful only when bit 32 is set)

Rules for the packet buffer:

- An append links the new handle after the previous tail on that path, or
  starts the queue when bit 32 is clear, and stores the fields for that handle
  and path.
- A release is answered on ``lnk_rd`` within 32 cycles of its transfer on
  ``lnk_wr`` (transfer to transfer, with ``lnk_rd_ready`` high). Answers keep
  the order of the releases.
- A handle is returned to the free pool only after ``copies`` retirements. A
  retirement is a free, or the transmission of a line descriptor that the
  block has sent on ``line0_tx`` or ``line1_tx``. A receive handle (from
  ``line*_rx``) counts one copy, retired by a free or by the client after
  ``cli_rx``.
- Every append and free carries ``copies``, so that a free that comes before
  the append of the other copy is counted rightly.
- The link state must be reset with ``rst_n``. An answer that arrives while
  the block is in its init sweep is taken and discarded.

The block sends every message of one handle and path in order. Appends have
priority on ``lnk_wr``, then frees from answers of discarded queues, then
releases, then other frees.

Transmit
--------

A descriptor taken on ``cli_tx`` looks up its service. An unprovisioned
service, or a service number of ``NUM_SERVICES`` or more, is dropped: the
handle is freed with one copy and ``TX_DROP_UNPROV`` counts it. A ``PROV``
of a service of ``NUM_SERVICES`` or more writes its entries, and its
descriptors are still dropped. Otherwise the
block stamps the service's next sequence number (starting at 0 after
provisioning and wrapping at 65,536) and enqueues the descriptor:

.. list-table::
   :header-rows: 1

   * - Mode
     - Bridged
     - Queues
     - Copies
   * - 1+1
     - any
     - working and protection
     - 2
   * - 1:1
     - 0
     - the queue of the active path
     - 1
   * - 1:1
     - 1
     - working and protection
     - 2

The block keeps one queue table for each line port, with a queue for every
service in each. A service's working queue is its queue on its working port,
and its protection queue is the one on the other line port. Each copy joins
the queue that its path and the service's working port give when the
descriptor is taken, and it leaves on that queue's line port, sent or freed,
whatever a later ``PROV`` writes. When a ``PROV`` changes a service's working
port, the frames already queued stay where they are and take the binding that
the write gives their queue in its new role (see Binding).

An enqueue into a queue that holds ``DEPTH_LIMIT`` descriptors is dropped: its
copy is freed, with the copies of the descriptor, and ``TX_DROP_FULL`` counts
it. A queue holds the frames of one path at a time, because the packet buffer
links them per handle and path, so an enqueue of the other path into a
non-empty queue is dropped in the same way. A full queue on one path never
holds back the other.

The block sends one descriptor per direction every six cycles, also during a
bulk switch, for load with no service above one eighth of a direction, with
one exception. The rate is not met when a line port has a backlog and its
load falls on the services of one bank (equal service numbers modulo 4).
Every release from a queue deeper than one descriptor needs a head write on
its answer, and the bank's slots then leave nothing to drain the backlog
while the load lasts. With eight 1+1 services of one bank at one eighth of
the rate each, both line outputs held for 720 cycles and answers at 32
cycles, each line port sends 6,385 to 6,402 cycles per 1,000 descriptors,
depending on the services, so the backlog does not shrink, and ``cli_tx`` is
not held back. Without the backlog the same load runs at 6,015, and spread
over four banks the backlog drains at 5,984. A single backlogged queue is
served about once per release round trip, because it is masked from the pick
while its release is out.

Each line port picks at most once every three cycles, twice its line rate.
When both line ports drain a backlog, each sends at that rate provided the
packet buffer answers within 13 cycles, with one descriptor in each queue or
with 20 (3,000 cycles per 1,000 descriptors). The bound for verification is
3,500 cycles per 1,000 descriptors on each port, half a cycle per descriptor
above the pick rate. With slower answers the 8 answer credits set the pace:
with 20 descriptors in each of 48 queues a port sends 5,240 cycles per 1,000
at 32 cycles, and 4,756 to 4,803 with answers spread over 1 to 32 cycles.

Uncontended, the first append of a descriptor is transferred on ``lnk_wr``
at most 9 cycles after the descriptor's transfer on ``cli_tx``, and the
second append one cycle later.

Each line port serves its queues by class, class 0 first, and round robin
among the services of a class. A dequeue releases the queue's head on
``lnk_wr``. When the answer arrives, the descriptor is sent on the line
port's transmit output, built from the answer's stored fields, its released
handle and its path. Each line port has its own answer FIFO, so a stalled
line port never holds back the other, and ``lnk_rd_ready`` does not depend
on either line port's ready.

Binding
~~~~~~~

Each queue's binding is send or discard. The sweep and provisioning set it
from the group's state:

.. list-table::
   :header-rows: 1

   * - Mode
     - Working queue
     - Protection queue
   * - 1+1
     - send
     - send
   * - 1:1, active path working
     - send
     - discard unless bridged
   * - 1:1, active path protection
     - discard unless bridged
     - send

A dequeue from a discard queue releases its head with the discard bit set,
and the answer is freed (with the copies of the append) instead of being
sent. ``DISCARDED`` counts these. So after a 1:1 switch, the frames left in
the old queue are drained as that line port allows and never sent out of
date.

Every write of a discard binding, by the sweep or by provisioning, also marks
the frames that are in the queue at that moment as stale. A stale frame is
released with the discard bit set even when the binding has returned to send
before it drains, for example when the group reverts at once after a clear.
The mark stays until the queue is empty, and until then an enqueue into the
queue is dropped as into a full queue and counted in ``TX_DROP_FULL``, so that
no new frame waits behind stale ones.

Receive
-------

The two line receive ports share the selector. For each service it holds the
active path, a sync bit, the expected sequence and the time of the last
accepted frame in coarse ticks (a 3-bit count of ``AGE_TICK`` periods). A
descriptor is handled as follows, where ``d = (seq - expected) mod 65536``:

.. list-table::
   :header-rows: 1

   * - Condition, first that holds
     - Outcome
   * - unprovisioned, or service of ``NUM_SERVICES`` or more
     - freed, ``RX_DROP_PATH``
   * - path not allowed (1:1 and not the active path)
     - freed, ``RX_DROP_PATH``, entry drop count
   * - sync bit clear
     - accepted, sync set
   * - ``d < 32768``
     - accepted
   * - ``65536 - d <= LATE_WINDOW`` and the last accepted frame is less than
       two ticks old
     - freed as duplicate or late, ``RX_DROP_LATE``, entry drop count
   * - otherwise
     - accepted as a restart of the far end

Both paths are allowed in 1+1, so the first copy of a frame to arrive is
delivered and the other is freed. An accepted descriptor sets the expected
sequence to ``seq + 1`` and the tick of last acceptance, and leaves on
``cli_rx`` with the path it arrived on. Each entry's drop count saturates at
255.

The age rule follows a far end that restarts from any sequence number: a far
end that restarts has been silent for longer than two ticks, so its first
frames are accepted even when they fall inside the late window. Three rules
keep the selector exact:

- Set ``AGE_TICK`` above the largest delay difference between the paths,
  time queued in the selector included. A second copy is then dropped for
  certain when it reaches the decision within ``AGE_TICK`` + 1 cycles of the
  first; between one and two ticks the outcome depends on the tick's phase.
- Set ``LATE_WINDOW`` to at least twice the frames that a service can send
  in one tick, so a late copy never falls beyond the window. With the reset
  values this holds for services up to 25,600 frames a second.
- The far end must stay silent for longer than the largest path delay before
  it restarts, or a copy sent before the restart can be delivered after it.

The 3-bit count wraps, so a service that was silent for a multiple of eight
ticks can lose frames for up to two ticks before it restarts. In 1+1 a frame
lost on the leading path, whose successor arrives first on that path, is
lost: the late copy on the other path is dropped. Merging is hitless for a
loss on the lagging path and for a path failure.

Protection groups
-----------------

Group 0 holds the services whose working port is line port 0, group 1 those
whose working port is line port 1. Each group runs the linear protection
state of ITU-T G.8031 (single-ended, no APS channel). Its local requests,
highest priority first:

.. list-table::
   :header-rows: 1

   * - Request
     - Source
     - Active path
   * - clear
     - ``GROUPn_CMD`` = 1, removes operator commands and wait-to-restore
     - then as below
   * - lockout of protection
     - ``GROUPn_CMD`` = 2
     - working
   * - signal fail on protection
     - ``fault_sf`` of the protection port
     - working
   * - forced switch
     - ``GROUPn_CMD`` = 3
     - protection
   * - signal fail on working
     - ``fault_sf`` of the working port, after hold-off
     - protection
   * - signal degrade
     - ``fault_sd`` on working (protection if both degrade: working), after
       hold-off
     - protection
   * - manual switch
     - ``GROUPn_CMD`` = 4
     - protection
   * - wait-to-restore
     - a working fault cleared while on protection, revertive mode
     - protection until it expires
   * - no request
     - 
     - working if revertive, else unchanged

The hold-off works as in G.8031. A new fault on the working port, or a
signal fail while only a degrade counts, starts the hold-off timer. The
timer runs its full time even if the fault drops meanwhile, and when it ends
the working fault in force at that moment counts, whichever it is. A fault
that counts stays counted while it lasts, also when the hold-off is written,
and a degrade left when a signal fail clears counts at once. With a hold-off
of 0 a working fault counts at once. Faults on the protection port count at
once. Signal degrade on the protection port alone is no request; it only
keeps the working path when both ports degrade. An operator command is taken
only when no request above it is in force, and a command that a higher
request pre-empts is dropped, as in G.8031. Wait-to-restore starts only when
a working fault clears while it holds the protection path, never under a
forced or manual switch. In revertive mode, wait-to-restore runs for ``WTR``
ticks after the working fault clears. A request above wait-to-restore stops
it, and it does not resume when that request goes. Timers count ticks of
``TICK`` + 1 cycles. A running timer uses the current ``TICK``, hold-off and
``WTR`` values, so a write takes effect on the tick in progress, and a
``TICK`` below the count of the tick in progress ends that tick at once. The
fault inputs pass through two-stage synchronizers.

When a group's active path changes, the engine sweeps the tables. It rewrites
the active path and bridged bit in the service and selector tables, and the
binding of both queues, of every provisioned service of the group. A sweep
visits rows in order, all four banks together. A second event during a sweep
restarts it at the current row, and it then runs one full lap from there. A
sweep ends at most 2,048 cycles after the fault edge at the pin, with a
hold-off of 0. ``SWITCH_CYCLES`` gives the cycles from the synchronized edge
to the last table write of the sweep's lap (row 255 of its last pass, whether
or not that row holds a service), plus the 3 cycles of the synchronizer and
input register, so it counts from the edge at the pin. It counts from the
event that started the sweep's last lap: the fault edge at the pin as above,
the arrival of a ``GROUPn_CMD`` write, or a wait-to-restore expiry. After a
sweep that a bridge-bit write started, its value is not defined. It
saturates at 65,535.

A write that changes a group's bridge bit sweeps the tables at once. That
sweep sets ``IRQ_STATUS`` bit 2 at its end, and neither bit 0 or 1 nor
``GROUPn_STATE`` bit 7.

Registers
---------

``csr_addr`` is a word address. Reads of unused addresses, of write-only
registers and of unused bits return 0, and writes to them are ignored. The
init sweep sets no ``IRQ_STATUS`` bit. Registers at 0x000 and 0x001 live in the ``mgmt_clk``
domain and answer at any time. All others are core registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5054_4D01
     - identification
   * - 0x001
     - ``STATUS``
     - RO
     - 
     - 0: core ready (out of reset and init ended); 1: ``csr_irq``
   * - 0x002
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0: group 0 switched; 1: group 1 switched; 2: sweep ended
   * - 0x003
     - ``IRQ_ENABLE``
     - RW
     - 0
     - enables of the ``IRQ_STATUS`` bits
   * - 0x004
     - ``DEPTH_LIMIT``
     - RW
     - 1,024
     - 11:0, queue depth limit (0 drops every enqueue)
   * - 0x005
     - ``LATE_WINDOW``
     - RW
     - 512
     - 15:0, late window in sequence numbers
   * - 0x006
     - ``TICK``
     - RW
     - 13,499,999
     - 27:0, cycles per timer tick, minus one (100 ms at 135 MHz)
   * - 0x007
     - ``AGE_TICK``
     - RW
     - 1,349,999
     - 27:0, cycles per selector age tick, minus one (10 ms)
   * - 0x008, 0x009
     - ``GROUP0_CFG``, ``GROUP1_CFG``
     - RW
     - 0x0005_0001
     - 0: revertive; 1: bridge 1:1 services while on protection; 15:8:
       hold-off in ticks; 31:16: wait-to-restore in ticks
   * - 0x00A, 0x00B
     - ``GROUP0_CMD``, ``GROUP1_CMD``
     - WO
     - 
     - 2:0: 1 clear, 2 lockout of protection, 3 forced switch, 4 manual
       switch; other values are ignored
   * - 0x00C, 0x00D
     - ``GROUP0_STATE``, ``GROUP1_STATE``
     - RO
     - 
     - 3:0 request in force (0 none, 1 wait-to-restore, 2 manual, 3 signal
       degrade, 4 signal fail on working, 5 forced, 6 signal fail on
       protection, 7 lockout); 4: active path; 5: hold-off running; 6:
       wait-to-restore running; 7: a sweep for a path change of this group
       is running; 8
       signal fail on working; 9 signal degrade on working; 10 signal fail on
       protection; 11 signal degrade on protection (synchronized inputs)
   * - 0x00E
     - ``SWITCH_CYCLES``
     - RO
     - 0
     - 15:0, length of the last sweep (see above)
   * - 0x010
     - ``TBL_ADDR``
     - RW
     - 0
     - 9:0 service; 17:16 table (0 service, 1 queue on line port 0, 2 queue
       on line port 1, 3 selector)
   * - 0x011
     - ``TBL_CMD``
     - WO
     - 
     - any write reads the entry at ``TBL_ADDR`` into ``TBL_DATA0`` and
       ``TBL_DATA1``; acknowledged once the data is there
   * - 0x012, 0x013
     - ``TBL_DATA0``, ``TBL_DATA1``
     - RO
     - 0
     - entry bits 31:0 and 63:32
   * - 0x014
     - ``PROV``
     - WO
     - 
     - provisions a service: 9:0 service; 16 valid; 17 mode (0 1:1, 1 1+1);
       18 working port; 19 class. Acknowledged once all tables are written.
   * - 0x020 to 0x028
     - counters
     - RO
     - 0
     - ``TX_ACCEPTED``, ``TX_DROP_UNPROV``, ``TX_DROP_FULL``,
       ``RX_ACCEPTED``, ``RX_DROP_LATE``, ``RX_DROP_PATH``, ``LINE0_TX``,
       ``LINE1_TX``, ``DISCARDED``: 32 bits each, wrapping.
       ``TX_ACCEPTED`` counts ``cli_tx`` descriptors of provisioned services,
       including those later dropped at a full queue; ``TX_DROP_FULL`` counts
       dropped copies

The register port is a four-phase handshake on ``mgmt_clk``. Raise
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable; the
block raises ``csr_ack``, with ``csr_rdata`` valid for a read; drop
``csr_req``; the block drops ``csr_ack``. The block holds what it sampled, so
``csr_write``, ``csr_addr`` and ``csr_wdata`` need to stay stable only
through the second rising edge of ``mgmt_clk`` at which ``csr_req`` is high,
counting only edges after the front end has left reset (two rising edges
after ``mgmt_rst_n`` is released), or simply until ``csr_ack`` rises. Start
the next request only after ``csr_ack`` is low. The core carries out a
register or table access only when it is out of reset and its init sweep has
ended, so no write is lost to the sweep. Reset and init below gives the
outcome of an access that a reset interrupts. ``csr_irq`` is high while any
enabled ``IRQ_STATUS`` bit is set.

Table entries, as ``TBL_DATA1:TBL_DATA0`` show them:

.. list-table::
   :header-rows: 1

   * - Table
     - Bits
   * - service
     - 0 valid; 1 mode; 2 working port; 3 active path (1 protection); 4
       bridged; 5 class; 21:6 next sequence; 31:22 reserved; 63:32 transmit
       frame count (stamped descriptors, wrapping, not cleared by
       provisioning)
   * - queue on line port 0 or 1
     - 15:0 head; 31:16 tail; 43:32 depth; 44 discard; 45 head pending; 46
       path of its frames (when depth is not 0); 47 stale
   * - selector
     - 0 valid; 1 mode; 2 working port; 3 active path; 4 sync; 20:5 expected
       sequence; 23:21 tick of last acceptance; 31:24 drop count

Provisioning writes valid, mode, working port and class, with the group's
active path, bridged and binding bits, into all four tables, clears the
selector's sync bit, expected sequence and drop count (the tick field keeps
its value), and sets the next sequence to 0. The
working binding goes to the service's queue on the working port that the
write names, and the protection binding to its queue on the other line port.
It does not touch a queue's head, tail, depth or path. Deprovisioning
(valid 0) stops new enqueues. Frames already queued drain on their line port,
sent or freed by the binding that the write gives their queue. Note that a
write of the service number alone names mode 1:1 and working port 0, so the
queued frames of a service on working port 1 are then freed unless group 0 is
on protection. Write the service's own mode and working port with valid 0 to
keep their binding.

Reset and init
--------------

``rst_n`` and ``mgmt_rst_n`` are asserted asynchronously and released through
a reset synchronizer in each domain. In test mode the synchronizers pass the
reset port straight through.

While ``rst_n`` is low every valid and ready output of a ``clk`` port is
low, ``lnk_rd_ready`` included. After ``rst_n`` is released, the engine
clears every table, all 16 banks in
parallel, in 256 cycles. Until then no descriptor port raises ready, apart
from ``lnk_rd_ready``, which takes and discards answers. Outside test mode the
descriptor ports raise ready at the 267th rising edge of ``clk`` after
``rst_n`` is released: two edges in the reset synchronizer, 256 for the
sweep, eight while the controllers settle and one in the port's register.
Configuration registers return to their reset values with ``rst_n``.

A reset of the core alone clears all queues, so the packet buffer's link
state must be reset with it. The register front end and the core meet in a
four-phase handshake that returns to idle on either side's reset, so a reset
in mid-access leaves the sides in step. Neither reset clears the request that
the front end holds or the read result that the core holds.

A core access that is pending when ``rst_n`` falls ends in one of two ways.

- If the core has carried it out and its acknowledge has reached the front
  end, ``csr_ack`` rises no later than the third rising edge of ``mgmt_clk``
  after ``rst_n`` falls. A read returns the value from before the reset. A
  write took effect before the reset, so the reset undoes it.
- Otherwise the core carries out the access once init has ended, a second
  time if it had already done so before the reset, and ``csr_ack`` rises
  after that. A read returns the value after init, and a write takes effect
  after init.

After that third edge ``csr_ack`` does not rise for a core access until init
has ended. To find out which of the two applied to a write, read the
register back after init.

A reset of the register front end alone leaves the core running with its
configuration. An access in flight when ``mgmt_rst_n`` falls is not
acknowledged. The core may or may not carry it out, but never carries out
anything other than the access as it was requested, so read the register back
to find out. The next request after ``mgmt_rst_n`` is released is served as
usual.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - enqueue and dequeue on one queue in nearby cycles
     - executed in order of their table reads with forwarding, as if one at a
       time; an enqueue after a depth-1 dequeue sees an empty queue and starts
       it anew
   * - a pick of a queue emptied or with a release in flight
     - ignored, the credit is returned
   * - a sweep write and traffic on one queue or entry
     - the order is free; a traffic operation whose table read comes before
       the sweep's write uses the old path or binding, and a frame that it
       queues is marked stale with the others; the write never changes head,
       tail, depth, sequence or counts
   * - register read of an entry during traffic
     - returns the entry as stored at some cycle during the access
   * - two line copies of one frame, at any skew
     - exactly one is delivered, the first to reach the selector's decision
   * - a provisioning write during a sweep
     - the engine holds it while the sweep has that row in flight, then
       writes the group's current path, so the service starts on the right
       path
   * - a second fault event during a sweep
     - the sweep restarts at its current row and runs one full lap from
       there
   * - register access during init
     - not acknowledged until the init sweep has ended
   * - reset of the core alone in mid-traffic
     - all descriptor ports drop ready within one cycle of ``rst_n`` going
       low; descriptors in flight are lost; the first access after init is
       served normally
   * - reset of the core alone during a register access
     - acknowledged with its earlier result by the third ``mgmt_clk`` edge
       after ``rst_n`` falls, or carried out again after init and
       acknowledged with that result
   * - reset of the register front end alone in mid-access
     - the core keeps running and forwarding traffic; the access is not
       acknowledged and is either dropped or carried out as written, and the
       next request after ``mgmt_rst_n`` is released is served
