# PTM timing ECO on the routed database
source flow/setup.tcl
open_stage_corners $build_dir/10_route_detail.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_model

# Keep the weakest buffers out. New nets get no parasitics in this session (EST-0027), so repair
# sizes their drivers as if they had no wire, and the first ECO's sg13g2_buf_1 fanout buffers
# drove up to 0.45 pF once routed.
set_dont_use [concat $repair_dont_use $buffer_dont_use]

set block [ord::get_db_block]

# Time on extracted parasitics, as the final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_corner_spefs $build_dir/11_eco_before
foreach corner {slow fast} { read_spef -corner $corner $build_dir/11_eco_before_$corner.spef }
set before [list [corner_slack slow max] [corner_slack slow min] [corner_slack fast min]]
puts [format "eco: before, setup slow %.3f, hold slow %.3f, hold fast %.3f" {*}$before]

# Stop when the routed block already meets timing and the electrical limits, since every repair
# costs a full detailed route and brings antenna misses back. The violations are counted from the
# report, because sta::max_fanout_violation_count stopped this stage with signal 11.
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all -line {\(VIOLATED\)} [utl::redirectStringEnd]]
puts "eco: before, $electrical slew, load and fanout violations"
if {[tcl::mathfunc::min {*}$before] >= 0.0 && $electrical == 0} {
    set handle [open $reports_dir/11_eco_summary.txt w]
    puts $handle [format "before setup_slow %.3f hold_slow %.3f hold_fast %.3f" {*}$before]
    puts $handle "electrical_violations 0"
    puts $handle "touched_cells 0"
    close $handle
    puts "eco: nothing to repair"
    write_db $build_dir/11_eco.odb
    exit
}

# Note each cell's master and place, to find what the repair touched
set state [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew and load, setup, then hold
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 85 -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization 85

# Lock the cells that repair left alone, so that legalizing moves only new and resized ones
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name]} continue
    if {[dict get $state $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Take the wires off every net of a new, resized or moved cell, so that the router connects them again
set touched_cells 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state $name] && [dict get $state $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr touched_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched_nets [$net getName] $net
    }
}
puts "eco: $touched_cells cells added, resized or moved, [dict size $touched_nets] nets touched"
global_connect
global_route -end_incremental

# Take the wires off every signal net and route them all again along their guides. The first run
# of this stage removed only the touched nets' wires, and the router then stopped with DRT-1010
# (non-orthogonal wire) on 85 untouched nets whose stored wires join off-grid SRAM pins and ports:
# the router can't read back the wires it wrote there. A later trial that also took the wires off
# every net at an SRAM pin or a port (4,514 nets) left 1.28 million violations after the router's
# first pass, against 56,000 when every net is routed again.
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unwired }
}
puts "eco: wires taken off $unwired nets"

# No antenna repair here. A round after the detailed route did not converge (the router's tail
# stayed at 73, 68 and 67 violations, 17 minutes an iteration, stopped after 80 minutes), and a
# repair on the global routes put in 671 diodes and then stopped with GRT-0232 (congestion too
# high). The diodes of the detailed-route stage stay.

# Route the changes, then fill and connect supplies
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports_dir/11_eco_drc.rpt -verbose 1
set violations 0
if {[file exists $reports_dir/11_eco_drc.rpt]} {
    set handle [open $reports_dir/11_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
# Report the nets still over the antenna ratio
set antenna_nets [check_antennas -report_file $reports_dir/11_eco_antennas.txt]

set handle [open $reports_dir/11_eco_summary.txt w]
puts $handle [format "before setup_slow %.3f hold_slow %.3f hold_fast %.3f" {*}$before]
puts $handle "electrical_violations $electrical"
puts $handle "touched_cells $touched_cells"
puts $handle "touched_nets [dict size $touched_nets]"
puts $handle "rerouted_nets $unwired"
puts $handle "router_violations $violations"
puts $handle "antenna_nets $antenna_nets"
close $handle
puts "eco: [string trim [exec cat $reports_dir/11_eco_summary.txt]]"
write_db $build_dir/11_eco.odb
