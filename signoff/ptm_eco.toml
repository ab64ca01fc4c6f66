# PTM sign-off configuration, 140 MHz ECO

include = [
    "signoff/ptm_eco_clock.toml", "signoff/ptm_eco_power.toml", "signoff/ptm.limits.toml", "signoff/ptm_power.toml", "signoff/ptm_common.toml",
]
name = "ptm-eco"
design = "design.json"
patience = 4

# ECO layout on the frozen synthesis
[files]
synth = "build/ptm/synth.v"
odb = "build/ptm-eco/final.odb"
gds = "build/ptm-eco/final.gds"

# Core clock at 140 MHz
# signoff/ptm_eco_clock.toml, included first, binds clk at 7.143 ns in func; the SDC is run at the
# same period through CLK_PERIOD, and the period goal below fails the run if it is read at anything
# longer.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "7.143" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Frozen base revision
# The start is the base build's own final database, which make rebuilds from a clean checkout and
# the rounds copy before they begin. Macros and the power grid are not ECO'd. The macros keep their
# floorplan places, each round refuses a result in which one has moved, and a move would also count
# in cells_moved. No round touches a special wire, and TopMetal1 with its vias down to Metal5
# carries only the grid, so those two layers are compared whole. The grid's shapes on Metal1 to
# Metal5 share their layers with rerouted signal wires, so each round counts them instead.
[frozen]
start = "build/ptm/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "the 140 MHz revision may only resize, buffer and move cells of the routed base, whose logic, ports, pins, outline, macros, grid and clock tree ship unchanged"

# Clock period as signed off
[[goal]]
figure = "period_ns"
max = 7.143

# ECO change count, over every round
# A resized cell that legalization also moves counts twice here, so the sum is never below the
# number of instances touched.
[[goal]]
figure = "eco_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1500
