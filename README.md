# Mljet-PTM

The protection-switching traffic manager (PTM) of a carrier-Ethernet
aggregation chip: 1+1 and 1:1 linear protection (ITU-T G.8031) for up to
1,024 services between eight GbE clients and two protected line ports. It is
built in IHP SG13G2 as one flat block with 16 SRAM macros on an L-shaped
outline around the packet buffer, for a 135 MHz core clock in the base
revision and 140 MHz after a timing ECO.

![Routed block, ninth run after the flow's ECO (commit bae6a5d)](runs/images/ninth-routed.png)

## Status

Both revisions went through one `make signoff` from a clean checkout of
commit c9f91fd (the tenth run, `runs/2026-12-25-tenth-run.rst`), in which
make built every stage of the base, its sign-off and checks, then the
140 MHz round on a copy of the base's final database and its sign-off and
checks. No database was copied in by hand.

- The 140 MHz revision is signed off: SIGNOFF PASS for `ptm-eco`, setup
  +0.040 ns at the slow corner at 7.143 ns, hold +0.066 ns at the fast
  corner, 295 changed instances against the cap of 1,500. It is equivalent
  to the frozen RTL (sign-off's `equiv` and `rtl` checks), and the netlist
  bench on its netlist meets the throughput and bulk-switch figures.
- The base revision is not signed off. It reads SIGNOFF OPEN at 135 MHz,
  with the electrical class its only open class: one SRAM address input is
  0.010 ns over its slew limit (`signoff/pending`, third attempt). Setup
  (+0.021 ns), hold (+0.059 ns at the fast corner), clocks, antenna, DRC,
  LVS and IR drop pass, and every project check passed.

The tenth run rebuilt the ninth run's frozen base and the twelfth try of
round 1 exactly (same netlists and DEF files, same sign-off figures), so the
figures below hold for both runs; each row names the run it comes from.

The netlist is frozen at the stage inputs of bae6a5d (see the
specification's netlist freeze section). The RTL and the outline were frozen
at commit 2ce4885; three RTL changes have been made since, each with its
reason (commits ab34a6c, 37f500f and the queue write-back of ecf2a5c,
7fb5e0a and d3e6176). No RTL has changed since 7186b90.

The 140 MHz round starts from the frozen base's final database, which misses
7.143 ns on 41 endpoints (WNS -0.401 ns, TNS -4.738 ns in the flow's timing,
`make eco-start`). One round (`eco/round1.tcl`) resized 140 cells, added 21
and moved 134, rerouted only the changed nets with no router violation, and
took 2,226 s in the tenth run (`runs/2026-12-24-eco-round1.rst` has its
tries and causes).

## Release 1.0

Release 1.0 is commit c9f91fd for the 140 MHz revision. At that commit the
tenth run's `make signoff` from a clean checkout gave SIGNOFF PASS for
`ptm-eco`, and `signoff run signoff/ptm_eco.toml --release` on the same build
then gave SIGNOFF PASS for `ptm-eco` with release true (30 passed, its record
check comparing 23 figures with `runs/signoff.csv`; lock, rebuilt, levels and
faults not applicable, the lock because the run was made in a clone outside
the project's checkout, where CI compares it). The command notes that the
kit's extra rules are not run for a release over 10,000 cells. Later commits
change documents and run records only. An earlier `--release` run at 354180b,
in the ninth run's clone, gave the same verdict.

The base revision is not released. Its one miss is an SRAM input slew at the
slow corner, `u_pq_tbl.g_bank[3]` `A_ADDR[7]` at 0.6049 ns against 0.5952 ns,
made by a long wire behind an `sg13g2_nand2_1` that the closing ECO's repair
left alone (third attempt, `signoff/pending`). Its hand-off goes on from its
final database. The hand-off views of both revisions built in the tenth run
(`make views`, `make eco-views`).

## Targets and results

Sign-off figures come from the tenth run's `make signoff` at commit c9f91fd
(base: `ptm-base`, ECO: `ptm-eco`), bench figures from its RTL bench, unless a
row names another commit.

| target | specification | measured | state |
|---|---|---|---|
| core clock, base | 135 MHz (7.407 ns) at the slow corner with OCV | sign-off: setup +0.021 ns in func at the slow corner, +1.459 typ, +2.038 fast | met |
| core clock, ECO | 140 MHz (7.143 ns) | sign-off: setup +0.040 ns in func at the slow corner, +1.392 typ, +1.953 fast; hold +0.184 slow, +0.066 fast (tenth run, c9f91fd) | met |
| hold | 50 ps uncertainty, slow and fast | sign-off: +0.178 ns slow, +0.128 typ, +0.059 fast in both modes | met |
| shift mode | scan timing | sign-off: setup +1.823 ns; hold as above | met |
| client transmit throughput | 6,000 cycles per 1,000 | 6,000 | met (bench) |
| receive throughput | 6,000 cycles per 1,000 | 6,000 | met (bench) |
| line 0 / line 1 transmit | 6,000 cycles per 1,000 | 5,332 / 5,380 | met (bench) |
| line drain, both ports from one queue table | 3,500 cycles per 1,000 (interface) | 3,000 / 3,000 | met (bench run drain) |
| bulk switch | 2,048 cycles | 1,554 | met (bench) |
| transmit to link-write latency | 9 cycles | 9 | met (bench) |
| cells | about 31,000; ceiling 62,000 | 56,484 at synthesis (`NUM_SERVICES` = 768) | under the ceiling, above the estimate |
| utilization | 53% over the L at the floorplan | 53.18% over the L at the floorplan (CI check); after routing 75.21% over the L and 56.41% over the core's box (project's target check) | recorded |
| outline | fixed at RTL freeze | 3,136.32 x 1,852.20 um, notch 1,568.16 x 926.10 um | frozen at 2ce4885 |
| coverage | 90% of lines and branches | 99.46% / 98.10% (7186b90, RTL and bench of the merge) | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 (7186b90; the draw moved with the RTL) | met |
| global routing | no overflow | 0 | met |
| detailed routing | no violations | 0 (router); sign-off DRC 0 markers | met |
| antenna | kit rules | 0 nets over the ratio (the ECO's repair on the extracted route and one antenna round) | met |
| slew, load, fanout | Liberty limits | 1 SRAM input over its slew limit at the slow corner (`u_pq_tbl.g_bank[3]` `A_ADDR[7]` 0.6049 ns against 0.5952), no load or fanout miss, in the base; none in the ECO revision, whose round upsized that driver | open in the base |
| clocks | skew and slew limits | clock slew 131.4 ps at the typical corner (limit 150); port skew 0.457 ns at the slow corner in func (limit 0.5), 0.684 ns in shift (limit 1.2); mean arrival 2.278 ns slow, 1.471 typ, 1.010 fast | met |
| RTL against netlist | register by register | every register matched | met |
| LVS | clean | matched | met |
| static IR drop | 3% per rail | base 0.232% (2.78 mV); ECO 0.240% (2.88 mV) | met |
| power | workload | base 72.9 mW (clock 31.0 mW); ECO 75.2 mW at 7.143 ns (clock 32.0 mW) | recorded |
| ECO | at most 1,500 instances | 295 (21 added, 140 resized, 134 moved) in one round, sign-off's `eco_changes` (tenth run, c9f91fd); the base's own closing ECO at 7.407 ns, not counted, changed 991 cells and then 248 on the extracted route in 3,835 s | met |

The first route (commit 0e03e60) missed by 4.4 ns once extracted because every
estimate used the technology LEF's wire capacitance, half of what extraction
gives. Commit 8a680c0 corrects the estimate. Other known weaknesses: the
selector's age stamp can alias after a silence of a multiple of eight ticks
(see the specification's model findings), and when both line ports drain
queues deeper than one descriptor from one queue table, the head writes hold
each port to about its line rate, so the pick's headroom is gone there (see
the specification's scheduler section).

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
| `make signoff` | rebuilds to GDS, runs `signoff run` with `--record`, then the project's own checks (targets, feed points, scan shift and four-state reset simulations, hand-off views), each also on a bad input |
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
