# PTM ECO revision: final database, DEF, netlist, parasitics and picture
# The same steps as the base flow's final stage, on the last round's database and into the ECO
# revision's build folder.
source flow/setup.tcl
foreach name {ECO_ODB ECO_BUILD} {
    if {![info exists ::env($name)]} { error "eco finish: $name is not set" }
}
set eco_build $::env(ECO_BUILD)
open_stage_corners $::env(ECO_ODB)
set ::CLK_PERIOD 7.143
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
check_antennas -report_file $eco_build/final_antennas.txt

# The netlist leaves out supplies and fill, as a synthesised one would
write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog -remove_cells $filler_cells $eco_build/final.v

# Extract and report timing at both corners at 7.143 ns
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_corner_spefs $eco_build/final
foreach corner {slow fast} { read_spef -corner $corner $eco_build/final_$corner.spef }
set report $eco_build/final_summary.txt
set handle [open $report w]
foreach corner {slow fast} {
    puts $handle "setup_slack_$corner [format %.3f [corner_slack $corner max]]"
    puts $handle "hold_slack_$corner [format %.3f [corner_slack $corner min]]"
}
set logic 0
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} { incr fill } else { incr logic }
}
puts $handle "cells $logic"
puts $handle "fill_cells $fill"
close $handle
puts "eco finish: [string trim [exec cat $report]]"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3 > $eco_build/final_timing_7.143.txt

gui::show "" 0
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $eco_build/final.png
