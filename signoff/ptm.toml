# PTM sign-off configuration, 135 MHz base revision

include = ["signoff/ptm.limits.toml", "signoff/ptm_power.toml", "signoff/ptm_common.toml"]
name = "ptm-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/ptm/synth.v"
odb = "build/ptm/final.odb"
gds = "build/ptm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
