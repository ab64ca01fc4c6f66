# Mljet-PTM

The protection-switching traffic manager (PTM) of a carrier-Ethernet
aggregation chip: 1+1 and 1:1 linear protection (ITU-T G.8031) for up to
1,024 services between eight GbE clients and two protected line ports. It is
built in IHP SG13G2 as one flat block with 16 SRAM macros on an L-shaped
outline around the packet buffer, for a 135 MHz core clock in the base
revision and 140 MHz after a timing ECO.

![Placed block](runs/images/placed.png)

## Status

FIGURES_TABLE

Not signed off. The design has reached detailed placement; clock tree,
routing, GDS and the whole sign-off run are open. Open items stand in
`signoff/pending` and `tb/pending`.

## Using the repository

The test command, which CI runs on every landing, is

    make -j2 ci

It runs `signoff run signoff/ptm.toml --only lock,design,bench,mutants`, the
flow through placement (failing on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and the floorplan check, each
check also on a bad input that it must reject.

| command | what it does |
|---|---|
| `make synth` ... `make place` | flow stages, each saving a checkpoint in `build/ptm/` |
| `make test` | lock, design, bench and mutant checks of the sign-off tool |
| `make early` | sign-off's constraint and tap checks on the placed database |
| `make check-floorplan` | the project's floorplan and scan target check |
| `make model` | the Murphi models (needs the Debian package rumur; not in CI) |

The installed `signoff` command is the project's sign-off tool and must be on
the path, with OpenROAD, Yosys, Verilator and KLayout. `PDK_ROOT` must point
at the IHP SG13G2 kit. Stages rerun when the content of their inputs changes.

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/cases/` | bad inputs that the project's checks must reject |
