# PTM detailed placement
source flow/setup.tcl
open_stage $build_dir/5_place_global.odb
read_constraints constraints/func.sdc

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

estimate_wires
report_design_area
write_db $build_dir/6_place_detail.odb

# Save a picture of the placed block
gui::show "" 0
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports_dir/6_place_detail.png
puts "place_detail: picture in $reports_dir/6_place_detail.png"
