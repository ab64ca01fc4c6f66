# Mljet-PTM

The protection-switching traffic manager (PTM) of a carrier-Ethernet
aggregation chip: 1+1 and 1:1 linear protection (ITU-T G.8031) for up to
1,024 services between eight GbE clients and two protected line ports. It is
built in IHP SG13G2 as one flat block with 16 SRAM macros on an L-shaped
outline around the packet buffer, for a 135 MHz core clock in the base
revision and 140 MHz after a timing ECO.

![Base after the closing ECO, fifteenth run (stage inputs of commit 2aa1017)](runs/images/fifteenth-routed.png)

## Status

The RTL changed after the tenth run. Six defects found by directed
simulation are mended: queued frames no longer strand or change line port
when a `PROV` changes a service's working port (the queue tables are now
indexed by line port), frames left in a 1:1 queue are freed even when the
path returns before they drain (a stale mark in each queue entry), the
hold-off follows G.8031 and keeps a counted fault when it is written, a
`TICK` written below the count no longer stretches a tick to 2^28 cycles,
and the register crossing holds its words through a reset of either side.
Each has a test in the bench that failed on the earlier RTL. The transmit
rate with a backlog and all load in one bank is listed as a miss (below and
in `signoff/pending`).

The layout carries antenna diodes at the SRAM edges (below). Its latest
run, the fifteenth (`runs/2026-12-27-fifteenth-run.rst`), is one `make
signoff` at the stage inputs of commit 2aa1017 (later commits change
comments and documents only): the stages up to detailed
routing were reused by content from the fourteenth run (their inputs are
unchanged since commit 0542748), and the closing ECO and everything after
it ran again. In the fourteenth run the base missed setup by 0.817 ns,
behind fanout buffers that the closing ECO's repair on the extracted route
had built from delay cells, timed without wire; the delay cells are now
kept for hold repair alone, and hold on the extracted route is repaired
with delay cells at the endpoints (`flow/hold_local.tcl`).

- The base reads SIGNOFF PASS at 135 MHz (29 checks): setup +0.169 ns at
  the slow corner, hold +0.237 / +0.135 / +0.048 ns, no slew, load or
  fanout miss, clock slew 133.1 ps, DRC, LVS, equivalence, the bench on
  both netlists, coverage and mutants pass; IR drop 0.252%, power 72.0 mW.
- The project's antenna check of the base's GDS fails on one register's
  clock input (2 gates): a ratio of 201.03 summed over Metal1 to Metal3
  against 200, on a clock leaf net of the queue manager, with no diode
  joined up to Metal3. Sign-off's antenna check and the router's pass it.
  It is listed in `signoff/pending` (antenna_gds_base); it is not mended.
- The 140 MHz revision on this base reads SIGNOFF FAIL (28 passed): setup -0.131 ns at 7.143 ns at the
  slow corner on 6 bit-mask pins of `u_queue1_tbl.g_bank[0]`, and 4 SRAM
  bit-mask pins over the slew limit (0.711 ns against 0.5952 at worst)
  behind a fanout buffer that round 1's repair added, timed without wire.
  Hold (+0.063 ns fast), DRC, LVS, the frozen-base comparison
  (`eco_changes` 314) and the rest pass; the project's antenna check of its
  GDS and its project checks did not end. Both misses are rows of
  `signoff/pending`.

The fourteenth run's 140 MHz revision read SIGNOFF PASS on the earlier
base (setup +0.052 ns at 7.143 ns, 376 changes), and the project's antenna
check passed on both of that run's GDS. The thirteenth run's layout
(release 1.1, below) read SIGNOFF PASS in both revisions, but a
measurement of its GDS with the SRAMs' own wiring and gates counted found
three SRAM address nets over the kit's antenna ratio, 241 to 264 against
200; the project's check did not run on that GDS.

## Releases

Release 1.1 is commit 4f6449b, the mended RTL in both revisions, signed off
in the thirteenth run. A measurement of its GDS with the SRAMs' wiring
counted found three SRAM address nets over the kit's antenna ratio (Status,
above), which that sign-off did not see; no later commit is a release. After that run's
`make signoff`, `signoff run signoff/ptm_eco.toml --release` on the same
build gave SIGNOFF PASS with release true (1,722 s at 8 checks at a time).
That `make signoff` ran in a clean clone of 4f6449b, but its build folder
was a copy of the eleventh run's, so the stages up to detailed routing
(synthesis to `10_route_detail.odb`) were reused by content rather than run
again. Their inputs are the same at c0ab4d0 and 4f6449b, and the synthesis
stamp in the copy was rewritten to its new form (see the run record). A
`make signoff` of 4f6449b from an empty build folder has not been run.
Later commits change the flow and the 140 MHz round (antenna diodes);
release 1.1's scripts are those of commit 4f6449b.

Release 1.0 is commit c9f91fd for the 140 MHz revision, signed off in the
tenth run (`runs/2026-12-25-tenth-run.rst`) from an empty build folder. It
carries the six RTL defects listed above, which release 1.1 mends. Its ECO
scripts and netlist are those of commit c9f91fd, where `make signoff`
rebuilds them.

## Targets and results

Sign-off figures come from the fifteenth run's `make signoff` at the stage
inputs of commit 2aa1017 (base: `ptm-base`; 140 MHz revision: `ptm-eco`), unless
a row names another run; the fourteenth run's 140 MHz revision, on the
earlier base (stage inputs of 90297a6 to 0542748), passed. The thirteenth
run's figures (release 1.1) stand in its run record. Bench figures come
from the RTL bench of the current commit. The tenth run's figures for
release 1.0 stand in its run record.

| target | specification | measured | state |
|---|---|---|---|
| core clock, base | 135 MHz (7.407 ns) at the slow corner with OCV | sign-off: setup +0.169 ns in func at the slow corner; +1.481 typ, +2.068 fast (fifteenth run) | met |
| core clock, ECO | 140 MHz (7.143 ns) | sign-off: setup -0.131 ns in func at the slow corner after round 1 on 6 of 31,152 endpoints, bit-mask pins of `u_queue1_tbl.g_bank[0]` (0.785 ns in all); +1.362 typ, +1.949 fast (fifteenth run). The fourteenth run's, on the earlier base: +0.052 | missed (listed, `signoff/pending`) |
| hold | 50 ps uncertainty, slow and fast | base sign-off: +0.237 ns slow, +0.135 typ, +0.048 fast in both modes (fifteenth run); ECO +0.237 slow, +0.135 typ, +0.063 fast (fifteenth run) | met |
| shift mode | scan timing | base sign-off: setup +1.763 ns; hold as above (fifteenth run) | met |
| client transmit throughput | 6,000 cycles per 1,000 | 6,000 (bench run workload, load spread over the banks) | met (bench) |
| client transmit throughput, backlog with all load in one bank | 6,000 cycles per 1,000 | 6,400 / 6,399 on line 0 / line 1 (bench run one_bank); 6,385 to 6,402 over 55 sets of eight services | missed (listed, `signoff/pending` row throughput_one_bank) |
| receive throughput | 6,000 cycles per 1,000 | 6,000 | met (bench) |
| line 0 / line 1 transmit | 6,000 cycles per 1,000 | 5,350 / 5,376 | met (bench) |
| line drain, queues of one descriptor | 3,500 cycles per 1,000 (interface) | 3,000 / 3,000 | met (bench run drain) |
| line drain, queues of 20 descriptors | none (interface gives the figures) | 3,000 at answers within 13 cycles, 5,240 at 32, 4,756 spread over 1 to 32 (bench run drain) | recorded |
| bulk switch | 2,048 cycles | 1,554 | met (bench) |
| transmit to link-write latency | 9 cycles | 9 | met (bench) |
| cells | about 31,000; ceiling 62,000 | 51,688 at synthesis (`NUM_SERVICES` = 768) | under the ceiling, above the estimate |
| utilization | 53% over the L at the floorplan | after routing 72.56% over the L and 54.42% over the core's box (project's target check, base) | recorded |
| outline | fixed at RTL freeze | 3,136.32 x 1,852.20 um, notch 1,568.16 x 926.10 um | frozen at 2ce4885 |
| coverage | 90% of lines and branches | 99.67% / 98.73% (base sign-off, fifteenth run) | met |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 (base sign-off, fifteenth run; the survivors and why no test catches them in `runs/2026-12-26-mutant-survivors.rst`) | met |
| bench run time | 40 s for all runs | 38.8 s in the thirteenth run's base sign-off, beside the 140 MHz round; not read in the fourteenth or fifteenth | met, with little room |
| global routing | no overflow | 0 | met |
| detailed routing | no violations | 0 (router, both revisions); sign-off DRC 0 markers, both revisions (fifteenth run) | met |
| antenna | kit rules | sign-off: 0 nets over the ratio, both revisions (fifteenth run); the project's check of the GDS with the SRAMs' wiring: base 2 gates of one register's clock input at 201.03 against 200 (Metal1 to Metal3 summed), ECO not ended (fifteenth run); both revisions no gate over in the fourteenth run | missed on the base (listed, `signoff/pending` row antenna_gds_base) |
| slew, load, fanout | Liberty limits | base: no pin over; worst slew 0.5687 ns against 0.5952 at an SRAM bit-mask pin. ECO: 4 SRAM bit-mask pins over at the slow corner, `u_svc_tbl.g_bank[3]` A_BM[31] at 0.711 ns against 0.5952, and 1 at the typical corner (fifteenth run) | base met; ECO missed (listed, `signoff/pending`) |
| clocks | skew and slew limits | clock slew 133.1 ps typical (limit 150); port skew 0.333 ns func (limit 0.5), 0.545 ns shift (limit 1.2) (base, fifteenth run) | met |
| RTL against netlist | register by register | every register matched (both revisions) | met |
| LVS | clean | matched (both revisions, fifteenth run) | met |
| static IR drop | 3% per rail | base 0.252% (3.02 mV); ECO 0.260% (3.13 mV) (fifteenth run) | met |
| power | workload | base 72.0 mW (clock 31.4 mW); ECO 74.3 mW at 7.143 ns (clock 32.4 mW) (fifteenth run) | recorded |
| ECO | at most 1,500 instances | 314 in round 1 of the fifteenth run, sign-off's `eco_changes` (the round's own count: 366, with 190 added, 19 removed, 61 resized, 96 moved); the base's own closing ECO at 7.407 ns, not counted, touched 1,421 cells, then 872 on the extracted route in two more passes, in 7,257 s (fifteenth run) | within the cap |

Known weaknesses: the selector's age stamp can alias after a silence of a
multiple of eight ticks (see the specification's model findings), the
transmit rate with a backlog and all load in one bank misses the
requirement (row above), and after a 1:1 group returns to working before its
old queue has drained, new descriptors for that queue are dropped as full
until the out-of-date frames are freed (PTM interface, Binding).

Antennas at the SRAM edges: the router's `check_antennas` and sign-off's
antenna check read each SRAM pin through the SRAM's abstract, the gate area
and a figure for the SRAM's own wire, not the metal and gates inside the
SRAM, and they read an SRAM output as a driver joined on every layer. In the
GDS the SRAM's own wire adds up to 70 to the ratio of 200, and an output's
diffusion joins a net only through the SRAM's wiring. So the flow puts an
`sg13g2_antennanp` in front of every SRAM input (fixed before global
placement, from the third row past the halo) and beside every gate that an
SRAM output drives (in global routing), the closing ECO and the 140 MHz
round add one wherever a repair leaves such a pin or gate without, and move
or remove diodes that repair leaves guarding nothing (`flow/diodes.tcl`,
`flow/diodes_eco.tcl`). The project's antenna check of the GDS
(`make check-antenna`, `scripts/check_antenna.sh`) runs a run-time copy of
the kit's antenna deck in which a driver's or diode's diffusion protects a
gate only from the metal layer that joins it, and fails on any gate over a
cumulative rule; it stands in for sign-off here, and `signoff/pending` lists
the gap as a `tool:` row (antenna_sram_wiring). Its bad case, one SRAM with
a 250 um wire on an address pin, runs in CI.

The design is one flat level, so there is no flat-timing script across a
hierarchy.

## Using the repository

The test command, which CI runs on every landing, is

    make -j2 ci

It runs `signoff run signoff/ptm.toml --only lock,design,bench,coverage,mutants`, the
flow through placement (failing on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and the floorplan check, each
check also on a bad input that it must reject, the netlist bench's bad
inputs and the antenna check's bad case.

| command | what it does |
|---|---|
| `make synth` ... `make place` | flow stages, each saving a checkpoint in `build/ptm/` |
| `make scan_stitch`, `make cts`, `make route_global`, `make route_detail`, `make eco`, `make route` | scan chains, clock tree, routing, the timing ECO and the final database, netlist, parasitics and GDS |
| `make signoff` | rebuilds the base to GDS, then runs three branches side by side, each logged in `build/signoff/logs/`: `signoff run` with `--record` on the base and the project's own checks (targets, feed points, scan shift and four-state reset simulations, hand-off views), each also on a bad input; the antenna check of the base's GDS and its bad case; and the 140 MHz round, its `signoff run` beside its antenna check, and its checks |
| `make check-antenna`, `make check-antenna-bad` | the antenna check of `build/ptm/final.gds` (or of the 140 MHz revision's with `FINAL_DIR=build/ptm-eco`), about 40 minutes at 2 threads beside a sign-off (fourteenth run), and of its bad case |
| `make eco-start` | times the final database at 7.143 ns and lists the misses by unit and the ten worst paths |
| `make eco-rounds`, `make eco-finish` | the 140 MHz revision: timing ECO rounds on a copy of the base's final database, then its final views in `build/ptm-eco/` (see `eco/README.rst`) |
| `make eco-signoff`, `make eco-signoff-checks` | `signoff run signoff/ptm_eco.toml --record` on the 140 MHz revision, then the project's checks and hand-off views on it |
| `make netlist-bench` | the testbench's sustained workload and bulk switch on a gate netlist (`NETLIST`, default `build/ptm/final.v`), held to the throughput and switch bounds |
| `make test` | lock, design, bench, coverage and mutant checks of the sign-off tool |
| `make early` | sign-off's constraint and tap checks on the placed database |
| `make check-floorplan` | the project's floorplan and scan target check |
| `make model` | the Murphi models (needs the Debian package rumur; not in CI) |

The installed `signoff` command is the project's sign-off tool and must be on
the path, with OpenROAD, Yosys, Verilator, Icarus Verilog (for `make signoff`) and KLayout. `PDK_ROOT` must point
at the IHP SG13G2 kit. Stages rerun when the content of their inputs changes. The flow runs at 12
threads (`FLOW_THREADS`), the count of every recorded run.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file; `ptm.sv` is the top |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the protocol and the pipelines |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks |
| `eco/` | the 140 MHz revision's ECO rounds and their make rules |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/cases/` | bad inputs that the project's checks must reject |
