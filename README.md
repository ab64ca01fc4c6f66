# Mljet-PTM

The protection-switching traffic manager (PTM) of a carrier-Ethernet
aggregation chip: 1+1 and 1:1 linear protection (ITU-T G.8031) for up to
1,024 services between eight GbE clients and two protected line ports. It is
built in IHP SG13G2 as one flat block with 16 SRAM macros on an L-shaped
outline around the packet buffer, for a 135 MHz core clock in the base
revision and 140 MHz after a timing ECO.

![Base after the closing ECO, thirteenth run (commit 4f6449b)](runs/images/thirteenth-routed.png)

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

Both revisions of the mended RTL are signed off from one `make signoff` at
commit 4f6449b, the thirteenth run (`runs/2026-12-26-thirteenth-run.rst`).
Its stages up to detailed routing are those of the eleventh run at commit
c0ab4d0, whose inputs are the same (stages rerun by content).

- The base reads SIGNOFF PASS at 135 MHz: setup +0.081 ns at the slow
  corner, hold +0.187 / +0.127 / +0.063 ns at slow, typical and fast, clock
  slew 120.3 ps against 150 ps, no slew, load or fanout miss, DRC, LVS,
  antenna, equivalence and the bench on both netlists clean.
- The 140 MHz revision reads SIGNOFF PASS: round 1 made 350 changes on a
  copy of that base (cap 1,500), setup +0.177 ns at 7.143 ns at the slow
  corner, hold +0.194 / +0.127 / +0.063 ns, and the frozen-base comparison
  found no change to ports, logic, clock tree, pins or outline.

The eleventh run's misses (three long NOR3 wires into one queue bank and
clock pins over the slew limit) are mended in the closing ECO (commits
ff28cfc, 5ea6ac4 and 0b3e665): it buffers drivers over their slew limit on
extracted wires, repairs clock pins from 0.15 ns at the slow corner, and
repairs hold, slew, load, antennas and clock slew again on the extracted
route, twice at most.

## Releases

Release 1.1 is commit 4f6449b, the mended RTL in both revisions, signed off
in the thirteenth run. After that run's `make signoff`, `signoff run
signoff/ptm_eco.toml --release` on the same build gave SIGNOFF PASS with release true
(1,722 s at 8 checks at a time).
That `make signoff` ran in a clean clone of 4f6449b, but its build folder
was a copy of the eleventh run's, so the stages up to detailed routing
(synthesis to `10_route_detail.odb`) were reused by content rather than run
again. Their inputs are the same at c0ab4d0 and 4f6449b, and the synthesis
stamp in the copy was rewritten to its new form (see the run record). A
`make signoff` of 4f6449b from an empty build folder has not been run.
Later commits change documents only. Round 1 of release 1.0 runs unchanged
on the new base, so no ECO script was set aside.

Release 1.0 is commit c9f91fd for the 140 MHz revision, signed off in the
tenth run (`runs/2026-12-25-tenth-run.rst`) from an empty build folder. It
carries the six RTL defects listed above, which release 1.1 mends. Its ECO
scripts and netlist are those of commit c9f91fd, where `make signoff`
rebuilds them.

## Targets and results

Sign-off figures come from the thirteenth run's `make signoff` at commit
4f6449b (base: `ptm-base`, ECO: `ptm-eco`), on the mended RTL, unless a row
names another run. Bench figures come from the RTL bench of the current
commit. The tenth run's figures for release 1.0 stand in its run record.

| target | specification | measured | state |
|---|---|---|---|
| core clock, base | 135 MHz (7.407 ns) at the slow corner with OCV | sign-off: setup +0.081 ns in func at the slow corner, +1.486 typ, +2.062 fast | met |
| core clock, ECO | 140 MHz (7.143 ns) | sign-off: setup +0.177 ns in func at the slow corner after round 1 (+1.439 typ, +1.974 fast) | met |
| hold | 50 ps uncertainty, slow and fast | base sign-off: +0.187 ns slow, +0.127 typ, +0.063 fast in both modes; ECO +0.194 slow, +0.127 typ, +0.063 fast | met |
| shift mode | scan timing | base sign-off: setup +1.789 ns; hold as above | met |
| client transmit throughput | 6,000 cycles per 1,000 | 6,000 (bench run workload, load spread over the banks) | met (bench) |
| client transmit throughput, backlog with all load in one bank | 6,000 cycles per 1,000 | 6,400 / 6,399 on line 0 / line 1 (bench run one_bank); 6,385 to 6,402 over 55 sets of eight services | missed (listed, `signoff/pending` row throughput_one_bank) |
| receive throughput | 6,000 cycles per 1,000 | 6,000 | met (bench) |
| line 0 / line 1 transmit | 6,000 cycles per 1,000 | 5,350 / 5,376 | met (bench) |
| line drain, queues of one descriptor | 3,500 cycles per 1,000 (interface) | 3,000 / 3,000 | met (bench run drain) |
| line drain, queues of 20 descriptors | none (interface gives the figures) | 3,000 at answers within 13 cycles, 5,240 at 32, 4,756 spread over 1 to 32 (bench run drain) | recorded |
| bulk switch | 2,048 cycles | 1,554 | met (bench) |
| transmit to link-write latency | 9 cycles | 9 | met (bench) |
| cells | about 31,000; ceiling 62,000 | 51,688 at synthesis (`NUM_SERVICES` = 768) | under the ceiling, above the estimate |
| utilization | 53% over the L at the floorplan | after routing 72.26% over the L and 54.19% over the core's box (project's target check, base) | recorded |
| outline | fixed at RTL freeze | 3,136.32 x 1,852.20 um, notch 1,568.16 x 926.10 um | frozen at 2ce4885 |
| coverage | 90% of lines and branches | 99.67% / 98.73% (base sign-off) | met |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 (base sign-off; the survivors and why no test catches them in `runs/2026-12-26-mutant-survivors.rst`) | met |
| bench run time | 40 s for all runs | 38.8 s in the base sign-off, beside the 140 MHz round | met, with little room |
| global routing | no overflow | 0 | met |
| detailed routing | no violations | 0 (router); sign-off DRC 0 markers, both revisions | met |
| antenna | kit rules | 0 nets over the ratio, both revisions | met |
| slew, load, fanout | Liberty limits | no pin over; worst slew 0.537 ns against 0.595 at an SRAM address pin (base) | met |
| clocks | skew and slew limits | clock slew 120.3 ps typical (limit 150); port skew 0.373 ns func (limit 0.5), 0.765 ns shift (limit 1.2); mean arrival 2.288 ns slow, 1.483 typ, 1.023 fast (base) | met |
| RTL against netlist | register by register | every register matched (both revisions) | met |
| LVS | clean | matched (both revisions) | met |
| static IR drop | 3% per rail | base 0.257% (3.09 mV, VDD); ECO 0.267% (3.20 mV, VDD) | met |
| power | workload | base 71.9 mW (clock 31.1 mW); ECO 74.2 mW at 7.143 ns (clock 32.2 mW) | recorded |
| ECO | at most 1,500 instances | 350 in round 1 (132 added, 70 resized, 148 moved), sign-off's `eco_changes`; the base's own closing ECO at 7.407 ns, not counted, touched 738 cells, then 420 on the extracted route in two more passes, in 3,395 s | within the cap |

Known weaknesses: the selector's age stamp can alias after a silence of a
multiple of eight ticks (see the specification's model findings), the
transmit rate with a backlog and all load in one bank misses the
requirement (row above), and after a 1:1 group returns to working before its
old queue has drained, new descriptors for that queue are dropped as full
until the out-of-date frames are freed (PTM interface, Binding).

The project's strict antenna check of the GDS was removed (seventh run). It ran an edited
copy of the kit's antenna deck with a rule that the kit does not have (a diode
never excuses a net), so it was a home-made copy of a sign-off check, and its
premise did not hold: the kit's SRAM LEFs give `ANTENNAGATEAREA` and
`ANTENNAMAXAREACAR` on their pins, so the router's antenna check and repair
and sign-off's antenna check see the gates behind them. For the same reason
global routing no longer puts a diode at every SRAM pin.

The design is one flat level, so there is no flat-timing script across a
hierarchy.

## Using the repository

The test command, which CI runs on every landing, is

    make -j2 ci

It runs `signoff run signoff/ptm.toml --only lock,design,bench,coverage,mutants`, the
flow through placement (failing on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and the floorplan check, each
check also on a bad input that it must reject, and the netlist bench's bad
inputs.

| command | what it does |
|---|---|
| `make synth` ... `make place` | flow stages, each saving a checkpoint in `build/ptm/` |
| `make scan_stitch`, `make cts`, `make route_global`, `make route_detail`, `make eco`, `make route` | scan chains, clock tree, routing, the timing ECO and the final database, netlist, parasitics and GDS |
| `make signoff` | rebuilds the base to GDS, then runs two branches side by side, each logged in `build/signoff/logs/`: `signoff run` with `--record` on the base and the project's own checks (targets, feed points, scan shift and four-state reset simulations, hand-off views), each also on a bad input; and the 140 MHz round, its `signoff run` and checks |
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
