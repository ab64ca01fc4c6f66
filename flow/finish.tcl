# PTM final checks and views
source flow/setup.tcl
open_stage_corners $build_dir/11_eco.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Check antennas, which the router's repair should have left clean
check_antennas -report_file $reports_dir/final_antennas.txt

# Write the database, DEF and netlist. The netlist leaves out supplies and fill, as a synthesised one would.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# Extract and report timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_corner_spefs $build_dir/final
foreach corner {slow fast} { read_spef -corner $corner $build_dir/final_$corner.spef }
set report $reports_dir/final_summary.txt
set handle [open $report w]
foreach corner {slow fast} {
    puts $handle "setup_slack_$corner [format %.3f [corner_slack $corner max]]"
    puts $handle "hold_slack_$corner [format %.3f [corner_slack $corner min]]"
}
set counts [dict create]
foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getName] }
set logic 0
set fill 0
dict for {master count} $counts {
    if {$master in $filler_cells} { incr fill $count } else { incr logic $count }
}
puts $handle "cells $logic"
puts $handle "fill_cells $fill"
close $handle
puts "finish: [string trim [exec cat $report]]"

# Save a picture of the routed block
gui::show "" 0
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports_dir/final.png
puts "finish: picture in $reports_dir/final.png"
