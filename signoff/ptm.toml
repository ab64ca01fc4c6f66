# PTM sign-off configuration

include = "signoff/ptm.limits.toml"
name = "ptm-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/ptm/synth.v"
odb = "build/ptm/final.odb"
gds = "build/ptm/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
