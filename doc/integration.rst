PTM integration notes
=====================

The PTM is one flat hard block, ``ptm``, in IHP SG13G2. Its outline is an L,
the bounding box without its north-east quarter. That quarter, the notch, is
left for the packet buffer. You place the block with the notch around the packet
buffer, feed its supplies from TopMetal2 straps of your own across it, and
time it with the views and constraints listed at the end. What is seen at
its ports is given in the PTM interface document.

The figures below are those of release 1.0 (commit c9f91fd, the tenth run).
The current RTL changes the logic behind the same ports (see the
specification's changes after the freeze) and was signed off in the
thirteenth run (commit 4f6449b), whose GDS breaks the kit's antenna rule on
three SRAM address nets once the SRAMs' own wiring is counted. Later commits
add antenna diodes at the SRAM edges; their layout is not yet signed off
(fourteenth run). Its views are built by ``make signoff`` in
``build/ptm/handoff`` and ``build/ptm-eco/handoff``, and its sign-off
figures are in the README's targets table. The figures in this document
were not measured again on it.

Outline
-------

The outline is fixed since RTL freeze. The notch is exactly
the north-east quarter, the core is set in by 10.08 um on the east and west
sides and 11.34 um on the north and south sides, and the block's origin is
the south-west corner of the bounding box.

.. list-table::
   :header-rows: 1

   * - Item
     - Size or position (um)
   * - bounding box (W x H)
     - 3,136.32 x 1,852.20
   * - notch
     - 1,568.16 x 926.10, inner corner at (1,568.16, 926.10)
   * - west arm
     - x = 0 to 1,568.16, full height
   * - south arm
     - y = 0 to 926.10, full width

The notch holds no rows or cells of the block, and routing blockages cover
it on Metal1 to TopMetal1, so you can use the whole notch. The block has
nothing on TopMetal2.

Signal pins
-----------

Pins are 0.2 x 1.0 um, on Metal2 on the horizontal edges and on Metal3 on the
vertical ones. Each group is spread evenly over a stretch of its edge, given
as a fraction of that edge's length. The south and west edges count from the
south-west corner, and the notch edges count from the inner corner outwards.
No pin lies on the outer north or east edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
     - Position (um)
   * - ``line0_rx_*``, ``line1_rx_*``
     - south
     - 0.04 to 0.40
     - x = 125 to 1,255
   * - ``scan_*``, ``test_mode``
     - south
     - 0.42 to 0.47
     - x = 1,317 to 1,474
   * - ``clk``, ``rst_n``
     - south
     - 0.498 to 0.502
     - x = 1,562 to 1,574
   * - ``fault_*``
     - south
     - 0.52 to 0.55
     - x = 1,631 to 1,725
   * - ``line0_tx_*``, ``line1_tx_*``
     - south
     - 0.58 to 0.96
     - x = 1,819 to 3,011
   * - ``cli_rx_*``
     - west
     - 0.04 to 0.38
     - y = 74 to 704
   * - ``mgmt_clk``, ``mgmt_rst_n``, ``csr_*``
     - west
     - 0.40 to 0.58
     - y = 741 to 1,074
   * - ``cli_tx_*``
     - west
     - 0.60 to 0.96
     - y = 1,111 to 1,778
   * - ``lnk_wr_*``
     - notch west (x = 1,568.16)
     - 0.013 to 0.31
     - y = 938 to 1,213
   * - ``lnk_rd_*``
     - notch south (y = 926.10)
     - 0.008 to 0.19
     - x = 1,581 to 1,866

The link ports face the packet buffer across the notch edges near the inner
corner. Exact pin positions are in the block's LEF abstract.

Clocks and resets
-----------------

``clk`` and ``rst_n`` enter in the middle of the south edge, close to the
centroid of the L, and the block builds its own clock tree from the ``clk``
pin. ``mgmt_clk`` and ``mgmt_rst_n`` enter on the west edge with the
register port. Deliver each clock to its pin and balance your tree against
the insertion delay that the timing views give: the mean clock arrival at
the registers is 2.28 ns at the slow corner, 1.47 ns at typical and 1.01 ns
at fast (ninth run's sign-off, stage inputs of commit bae6a5d, the frozen base). Each port's share of the
period counts from that mean arrival, so your launching and capturing
registers must be timed against it, not against the clock pin. The SRAMs inside are clocked 0.16 to
0.59 ns ahead of their registers, each bank by its own slack, and nine
internal registers of the scheduler, the selector and the protection queue
are clocked 0.25 to 0.51 ns late to borrow time from the paths that they
launch. The views already contain both, and no port register is among them.

Both resets are active low. You can assert them asynchronously, since each
is released through a reset synchronizer inside its domain. ``test_mode``
makes those synchronizers pass the reset pin straight through, so hold it
low in functional operation. ``fault_sf`` and ``fault_sd`` are synchronized
inside and need no timing from you.

The packet buffer's link state must be reset whenever ``rst_n`` is asserted,
because a reset of the core clears every queue that the buffer links. Drive
the buffer's link logic from ``rst_n`` or from a reset that is asserted at
least whenever ``rst_n`` is. While ``rst_n`` is low the block's link outputs
are not valid and ``lnk_rd_ready`` is low. After release the block runs a
256-cycle init sweep, during which it takes and discards any answer on
``lnk_rd``. The buffer must answer every release within 32 cycles (see PTM
interface, Reset and init, and the rules for the packet buffer).

Supply pins
-----------

The block's grid has Metal1 rails, Metal4 and Metal5 straps, and vertical
TopMetal1 straps, which are its supply pins. The nets are ``VDD`` and
``VSS``. The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to them
inside the block.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Width (um)
     - Pitch (um)
     - First centre, x (um)
     - Straps
   * - ``VSS``
     - TopMetal1
     - 4.0
     - 75.6
     - 30.08
     - 41
   * - ``VDD``
     - TopMetal1
     - 4.0
     - 75.6
     - 67.88
     - 41

The first centre is the core edge plus 20 um for ``VSS``, and half a pitch
more for ``VDD``, so the nets alternate every 37.8 um. Straps in the west arm
run from y = 11.12 to 1,841.08 um, and straps in the south arm from
y = 11.12 to 924.46 um. The Metal5 straps below run east-west at the same
pitch, ``VSS`` centred at y = 31.34 um and ``VDD`` at 69.14 um.

TopMetal2 straps
----------------

TopMetal2 is yours. You must provide east-west straps across the block as
follows, and put a TopVia2 array at every crossing of a TopMetal2 strap with
a TopMetal1 strap of the same net. Those crossings are the block's only feed
points, and sign-off analyses the block's drop with exactly those points
held at the supply.

.. list-table::
   :header-rows: 1

   * - Net
     - Direction
     - Width (um)
     - Pitch (um)
     - First centre, y (um)
     - Lines across the west arm
     - Lines across the south arm
   * - ``VSS``
     - east-west
     - 20
     - 151.2
     - 31.34
     - 12
     - 6
   * - ``VDD``
     - east-west
     - 20
     - 151.2
     - 69.14
     - 12
     - 6

This gives 366 feed points on ``VDD`` and 372 on ``VSS``. A crossing
counts only where the whole 20 um width lies on the TopMetal1 strap. The
overlap of 4 x 20 um takes two rows of ten TopVia2 cuts. Each TopMetal2
strap lies over every second Metal5 strap of its net, so outside the SRAMs
its via array sits on the block's TopVia1 array and the current goes
straight down.

The plan was sized as follows.

- Current. Before any measurement, about 55,000 logic cells and 16 SRAMs
  at 135 MHz were estimated at 60 to 120 mW, which is 50 to 100 mA on each
  rail at 1.2 V. The third sign-off, on the fourth run's database before
  its ECO (its run record, commit 028273d), measured 69.7 mW on the bench's
  workload at the typical corner, the sixth run's sign-off (stage inputs
  of commit 7186b90, no ECO) 68.5 mW, the seventh run's sign-off (stage
  inputs of commit 3719fbc, after the flow's ECO) 72.8 mW, the eighth
  run's (stage inputs of commit 6f66ae2) 72.9 mW, and the ninth run's on the
  frozen base (stage inputs of commit bae6a5d) 72.9 mW, 31.0 mW of it in the
  clock tree. The 140 MHz revision's sign-off (round 1, commit 354180b)
  measured 75.2 mW with the workload at 7.143 ns, 32.0 mW of it in the clock
  tree. The second sign-off (commit 529e65b) measured 66.3 mW: clock
  26.9 mW, SRAMs 11.1 mW, leakage 0.03 mW. Glitch power is not in these
  figures, since the activity comes from a simulation without cell delays. The plan is sized for 200 mA, twice the
  higher figure. A vectorless estimate on an early routed database, which
  counts every gated clock as running, gives 196 to 235 mW at the typical
  corner, still within that current.
- Drop in the block. The limit is 3% per rail, 36 mV at 1.2 V. At 200 mA a
  TopMetal1 strap (5.25 mOhm per um) carries on average 3.6 uA per um of its
  length. Between two feed points 151.2 um apart its own drop is below
  0.1 mV, and at six times that pitch it would still be about 2 mV. Almost
  all of the block's drop is therefore in the rails and via stacks below
  TopMetal1, and it hardly depends on the TopMetal2 pitch. The same estimate
  at 235 mW, with these feed points, gives a worst static drop of 4.4 mV on
  ``VDD`` and 4.0 mV on ``VSS``. The third sign-off, before the ECO,
  with the workload's activity and these feed points, measured 2.32 mV
  (0.193%) on ``VDD`` and 2.37 mV (0.197%) on ``VSS`` (the second, 2.46 mV
  and 2.38 mV; the first, with 366 feed points on ``VDD`` and 372 on
  ``VSS``, 2.92 mV and 2.44 mV). The base's latest sign-off (ninth run)
  measured a worst drop of 2.78 mV (0.232%), and the 140 MHz revision's
  2.88 mV (0.240%).
- Drop in your straps. At 200 mA each TopMetal2 strap over the south arm
  collects about 22 mA. Fed from both the west and the east edge of the
  block, it drops about 6 mV to the middle of the arm (14.5 mOhm per square,
  3,136 um long, 20 um wide). Fed from one end only, it drops four times as
  much. Halving the pitch or doubling the width halves the drop.
- Rules. Two 20 um straps every 151.2 um cover 26% of TopMetal2, above its
  25% minimum density, and 20 um is below the 30 um width at which the PDK
  requires slits. 22 mA on 20 um is 1.1 mA per um, against a limit of 16.
  An average crossing carries about 0.5 mA.

If your grid cannot use these positions, the plan can move. The feed points
that sign-off uses are generated from it (``make power-sources``), so they
must be regenerated before the block is signed off again.

Drop budget
-----------

The block's 3% per rail is its own. It is measured from the feed points to
every cell and SRAM supply pin, with the feed points held at the supply.
Your drop to the feed points comes on top of it. The block is timed at the
slow corner at 1.08 V, 120 mV below the nominal 1.2 V, and may itself take
36 mV on ``VDD`` and 36 mV on ``VSS``. You must therefore hold ``VDD`` minus
``VSS`` at every feed point at 1.152 V or more, static, at the block's full
current. That 48 mV covers your supply's tolerance, the package, your grid
and your TopMetal2 straps across the block.

Timing views and constraints
----------------------------

``make views`` builds the hand-off set of the 135 MHz revision from its final
database into ``build/ptm/handoff/``, and ``make eco-views`` builds the set of
the 140 MHz revision into ``build/ptm-eco/handoff/``. Each set lists its files
with their checksums in ``SHA256SUMS``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - LEF abstract
     - ``ptm.lef``
     - outline, pins, obstructions up to TopMetal1, ``VDD`` and ``VSS`` pins
       on TopMetal1
   * - Liberty
     - ``ptm_slow_1p08V_125C.lib``, ``ptm_typ_1p20V_25C.lib``,
       ``ptm_fast_1p32V_m40C.lib``
     - one timing model for each corner, each written in a session with that
       corner alone, from the ``func`` constraints without their driving cell
   * - netlist
     - ``ptm.v``
     - the routed block without fill cells, for flat timing
   * - SPEF
     - ``ptm.spef`` (typical), ``ptm_slow.spef``, ``ptm_fast.spef``
     - the routed block's parasitics at each corner
   * - GDS
     - ``ptm.gds``
     - the block for the chip's DRC and LVS
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode, ``func.sdc`` with the revision's ``clk``
       period set on its second line
   * - ECO scripts
     - ``eco/`` (140 MHz set only)
     - the rounds that take the frozen base to 140 MHz, their make rules and
       their description

The ``func`` mode runs ``clk`` at 7.407 ns (135 MHz, 7.143 ns after the
timing ECO) and ``mgmt_clk`` at 28.571 ns, asynchronous to each other. The
``shift`` mode runs both at 40 ns with ``test_mode`` high, and ``scan_en``
high while shifting and low for the capture edge. ``func`` holds ``scan_en``
and ``test_mode`` low.
Each synchronous port leaves you a share of its clock's period, counted from
the mean clock arrival at the block's registers. Minimum delays are 0 on
inputs and outputs, so your side must meet hold against that same arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share of the period outside the block
   * - ``cli_*``
     - ``clk``
     - 45%
   * - ``line0_*``, ``line1_*``
     - ``clk``
     - 55%
   * - ``lnk_*``
     - ``clk``
     - 35%
   * - ``csr_*``
     - ``mgmt_clk``
     - 50%
   * - ``scan_en``
     - ``clk``
     - held low in ``func``, 16 ns in ``shift``
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 20% in ``func``, 16 ns in ``shift``
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``mgmt_clk``
     - 20% in ``func``, 16 ns in ``shift``

The constraints assume that every input is driven as by ``sg13g2_buf_4`` and
that every output sees 20 fF, with 0.2 ns of setup and 0.05 ns of hold
uncertainty and 5% derates. Drive the inputs at least that strongly and load
the outputs no more. ``rst_n``, ``mgmt_rst_n``, ``fault_*`` and
``test_mode`` carry no budget.

The 140 MHz revision
--------------------

The 140 MHz revision is the frozen base with a timing ECO on its routed
database. Outline, pins, logic, SRAM places, power grid and clock tree are the
base's, so everything above holds for it too, except that ``clk`` runs at
7.143 ns and each port's share is taken of that period. The ECO may resize,
buffer and move at most 1,500 instances in all of its rounds together, and
each round is timed on extracted wires, routed again where it changed nets,
proved equivalent to the frozen RTL and signed off with ``signoff/ptm_eco.toml``
(see ``eco/README.rst``).

.. list-table::
   :header-rows: 1

   * - Round
     - Changes against the base
     - Setup at the slow corner, 7.143 ns
     - Hold at the fast corner
     - State
   * - start (frozen base)
     - 0
     - -0.401 ns, TNS -4.738 ns, 41 endpoints (flow, extracted)
     - +0.024 ns (flow)
     - ninth run
   * - 1
     - 295 (21 added, 140 resized, 134 moved)
     - -0.146 ns, TNS -0.625 ns, 9 endpoints (flow, extracted)
     - +0.042 ns (flow)
     - routed with no violation, 567 nets rerouted, 1,909 s (run record of
       round 1, commit 4dcd6a7); the same result in 2,226 s in the tenth
       run's ``make signoff`` (commit c9f91fd)

The mean clock arrival and the port budgets are those of the base's tree.
The figures in this table are the flow's, which read the base 0.157 ns worse
than sign-off. Sign-off's own figures for the revision are in the README.

Known weaknesses
----------------

Both revisions share the same logic and carry the same weaknesses.

- The selector's age stamp can alias. A service that was silent for a
  multiple of eight ``AGE_TICK`` periods can lose frames for up to two ticks
  when it resumes, because the 3-bit age count wraps and idle entries are not
  refreshed (see PTM interface, Receive).
- The transmit rate falls below one descriptor every six cycles when a line
  port has a backlog and all its load falls on the services of one bank:
  6,385 to 6,402 cycles per 1,000 descriptors with eight 1+1 services of one
  bank at one eighth each (see PTM interface, Transmit). Spread the services
  that carry most of the load over the four banks (service number modulo 4).
- After a 1:1 group returns to working before its old working queue has
  drained, new descriptors for that queue are dropped as full until the
  frames queued before the switch have been freed (see PTM interface,
  Binding).
