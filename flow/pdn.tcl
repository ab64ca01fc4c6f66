# PTM power grid
source flow/setup.tcl
open_stage $build_dir/3_scan.odb

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the TopMetal1 straps as the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_layer_max
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset 20.0
add_pdn_stripe -grid core_grid -layer $supply_layer_max -width $strap_tm1_width -pitch $strap_tm1_pitch -offset 20.0

# Drop the rails onto narrow Metal4 straps under the TopMetal1 ones. The kit's TopVia1 rule wants 0.1 um of
# Metal5 around the cut, which a stack on a 0.44 um rail can't give, so rails never reach TopMetal1 directly.
add_pdn_stripe -grid core_grid -layer Metal4 -width $strap_m4_width -pitch $strap_tm1_pitch \
    -offset [expr {20.0 + ($strap_tm1_width - $strap_m4_width) / 2}]
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid core_grid -layers [list Metal5 $supply_layer_max]

# Cross the SRAM supply pins on Metal4 with Metal5 straps, dense enough to reach both the periphery
# and the array pins of each macro
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $strap_m5_width -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $supply_layer_max]

pdngen

# Check both supplies
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $build_dir/4_pdn.odb
