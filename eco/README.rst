PTM timing ECO
==============

The 140 MHz revision of the PTM is the frozen 135 MHz base with timing ECO
rounds applied to its routed database. A round may resize cells, add buffers
and move cells. Logic, ports, pins, outline, macros, power grid and clock tree
stay as they are in the base, and all rounds together may add, remove, resize
or move at most 1,500 instances. The revision is signed off with
``signoff/ptm_eco.toml``, which compares the result with the base database
and holds the change count to that cap.

You build the revision with ``make eco-finish`` and sign it off with
``make eco-signoff``. Both start from the base's final database, which make
builds first when it is missing or out of date.

Rounds
------

Each round is an OpenROAD script, ``eco/roundN.tcl``, that opens the database
of the round before it and writes a new one. It uses the flow's settings and
procedures from ``flow/setup.tcl``. ``round1.tcl`` does the following:

- reads ``constraints/func.sdc`` with clk at 7.143 ns and times its input on
  parasitics extracted with the kit's OpenRCX rules, as the final stage does.
  Extraction runs in an OpenROAD session of its own (``flow/extract.tcl``),
  because extracting in the round's session reorders the stored wires and the
  router then can't read them back.
- routes the whole block globally, with the flow's layer adjustments, and
  opens the incremental global router on that route. The base's stored guides
  predate the diodes of its antenna repair, and repair stopped on them.
- sets the clock network (clock buffers, clock gates and their nets)
  dont_touch, then repairs slew and load, setup at the slow corner by
  resizing only, and hold at both corners. The driver of an SRAM input whose
  slew reads over 0.53 ns (about 90% of the kit's 0.5952 ns) steps up in drive
  strength, since ``repair_design`` leaves such wire-made slews alone on
  extracted wires.
- legalizes with the untouched cells locked, except those in the same row
  within 10 um of a new or resized cell, so that a resized cell finds room
  beside its old place instead of far away. A neighbour that moves counts as a
  change. A neighbour with a net that spans more than 150 um stays locked,
  since moving it means routing that whole net again.
- puts an antenna diode beside any SRAM input or any gate driven by an SRAM
  that repair left without one within reach (``flow/diodes.tcl``), after each
  repair and before legalizing, so that a buffer added on such a net is
  covered as in the base
- gives a resized cell that legalizing still moved more than 10 um its old
  size back and leaves it alone, puts every cell back where repair left it,
  and repairs and legalizes again, up to three passes. Such a cell sits in a
  full row, and its paths read worse at the new place than before the resize.
- keeps a copy of every net's wires while the cells change, since the
  incremental global router takes the wires off every net on a cell that
  repair or legalizing touched, also when the cell ends where it began.
  Once the incremental route is closed, every net whose pins and cells are as
  they were and that lost its wires gets the copy back, and only the nets
  whose pins changed or moved are routed. The router stops after 16 iterations, and
  the signal nets of what it leaves lose their wires and are routed again, up
  to four tries, each after a fresh global route of those nets with Metal4
  and Metal5 blocked over the macros. Where the router can't read an old wire back (DRT-1010) or
  finds no access point (DRT-1231), those nets lose their wires too and the
  route starts again.
- writes the routed database, extracts it in a session of its own and times
  it. New nets are timed without wires until they are routed, so where the
  extracted route shows a setup, hold or electrical miss, setup is repaired
  by resizing, hold, slew and load once more, all within the budget, the
  cells legalized as above, and the changed nets routed again.
- repairs antennas in up to three passes, fills the rows and connects the
  supplies
- writes the database, then extracts it in a session of its own and times it

Hold buffers are limited to what is left of the budget. A round stops with an
error and writes no database when its changes, counted against the base,
exceed the budget, or when a macro, a clock network cell, a port shape or the
grid differs from its input. You then write the round again with less to
repair, for example with a lower ``-repair_tns``, rather than raise the
budget.

A later round starts as a copy of ``round1.tcl`` with its own repair settings.
Round 1 writes the list of base cells that every round counts against, so a
later round must read that list and never write it.

Running the rounds
------------------

You run the rounds with make, never by hand on ``build/ptm/final.odb``. The
base build's final database is the start that sign-off compares with, so it
must stay exactly as built. Make copies it to ``build/ptm-eco/round0.odb``,
notes its checksum, and runs each round on the output of the one before, with
these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``ECO_IN``
     - database of the previous round (``round0.odb`` for round 1)
   * - ``ECO_OUT``
     - database that the round writes, such as ``build/ptm-eco/round1.odb``
   * - ``ECO_BUDGET``
     - changes allowed over all rounds together, 1500
   * - ``ECO_BASE_CELLS``
     - list of base cells, ``build/ptm-eco/base_cells.txt``

Each round is stamped with a hash of its inputs' content, as the flow's stages
are, so a rebuilt base makes every round run again. ``make eco-finish`` writes
the revision's final database, DEF, netlist, SPEF at both corners and GDS
under ``build/ptm-eco`` (``eco/finish.tcl``). Before sign-off, make checks that
the base still has the checksum that the rounds started from.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-start``
     - times the frozen base at 7.143 ns and lists the misses by unit and the
       ten worst paths in ``build/ptm/reports/eco_start_7.143.txt``
   * - ``make eco-rounds``
     - runs every round
   * - ``make eco-finish``
     - writes the revision's final views
   * - ``make eco-signoff``
     - runs ``signoff/ptm_eco.toml`` on them, with ``--record``

A later round is added as ``eco/roundN.tcl``, a word in ``ECO_ROUNDS`` and one
line in ``eco/eco.mk`` that names the round before it.

What a round records
--------------------

Every file of a round is written beside its database and named after it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``roundN_summary.txt``
     - one figure a line, listed below
   * - ``roundN_before_slow.spef``, ``roundN_before_fast.spef``
     - parasitics of the input, as timed at the start
   * - ``roundN_after_slow.spef``, ``roundN_after_fast.spef``
     - parasitics of the result
   * - ``roundN_drc.rpt``
     - violations that the detailed router left
   * - ``roundN_antennas_before.txt``, ``roundN_antennas.txt``
     - nets over the antenna ratio before and after repair

The summary holds these figures. Slack is in ns at clk 7.143 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``setup_wns_slow_before``, ``setup_wns_slow_after``
     - worst setup slack at the slow corner
   * - ``setup_tns_slow_before``, ``setup_tns_slow_after``
     - total negative setup slack at the slow corner
   * - ``hold_slow_*``, ``hold_fast_*``
     - worst hold slack at the slow and the fast corner
   * - ``*_routed``, ``routed_repair_nets``
     - the same figures after the first route, and the nets routed again by
       the repair that follows it
   * - ``electrical_violations_*``
     - slew, load and fanout violations
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - changes of this round against its input
   * - ``changes``
     - the sum of those four
   * - ``total_changes``
     - the same sum against the base, which is held to ``budget``
   * - ``nets_rerouted``
     - changed nets routed again, with or without wires before, and nets
       routed again after the router left a violation on them
   * - ``legalize_passes``, ``resizes_reverted``
     - repair and legalizing passes made, and resizes given back because
       legalizing moved the cell more than 10 um
   * - ``resized_moved_max_um``
     - farthest that legalizing moved a resized cell in the last pass
   * - ``router_violations``, ``antenna_nets``
     - what the router and antenna repair left
   * - ``macro_diodes_added``, ``macro_diode_targets``, ``macro_diode_misses``, ``macro_diode_farthest_um``
     - diodes added beside SRAM inputs and SRAM-driven gates; the SRAM inputs
       and driven gates; those with no diode within reach (30 um of an SRAM
       pin, 20 um of a gate); the farthest nearest diode
   * - ``repair_design_stops``
     - ``repair_design`` calls ended by a global route that misses pins of
       its net (RSZ-0074); the repair on the extracted route finds what they
       left
   * - ``fixed_changes``
     - macros, clock cells, ports and supply nets that differ, which must be 0
   * - ``route_seconds``, ``run_seconds``
     - time spent routing and in the whole round

A resized cell that legalizing also moved counts once as resized and once as
moved, in the summary as in the sign-off goal, so the total never falls below
the number of instances touched.
