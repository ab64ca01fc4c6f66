# PTM global routing
source flow/setup.tcl
source flow/diodes.tcl
open_stage_corners $build_dir/8_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_model
set_dont_use [concat $repair_dont_use $buffer_dont_use]

set block [ord::get_db_block]

# Set the congestion model, more headroom on the crowded lower layers. Metal4 keeps its whole
# capacity, because north-south routes pass the SRAMs on Metal2 and Metal4 alone.
foreach {layer adjustment} {Metal2 0.15 Metal3 0.15 Metal4 0.0 Metal5 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the result even when congested so that it can be judged
utl::redirectStringBegin
global_route -congestion_iterations 50 -congestion_report_file $reports_dir/9_route_global_congestion.rpt -allow_congestion -verbose
set routing_log [utl::redirectStringEnd]
puts $routing_log
set overflow -1
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/} $routing_log -> overflow
if {$overflow < 0} { error "route_global: no overflow total in the router's report" }

# Repair setup, then hold at both corners, on the routed estimate. Moved and new cells are
# legalized and their nets routed again incrementally.
estimate_parasitics -global_routing
set before_repair [list [corner_slack slow max] [corner_slack slow min] [corner_slack fast min]]
global_route -start_incremental

# No wire-length limit here: long nets were buffered at placement and after the tree, and with
# the limit the incremental router made repair run past 30 minutes before its first pass ended.
# Repair keeps the buffers it finds. On the third run's first start, a buffer removal under the
# incremental router stopped the stage at once with GRT-0228 (edge usage 65534, a count taken
# below zero).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80 -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization 80

# Repair slew and load once more. Hold repair puts delay cells ahead of the SRAM inputs, and the
# sixth run's sign-off read 8 SRAM inputs over their slew limit (up to 0.837 ns against 0.595) and
# 6 register outputs over 300 fF, all on long wires to the service banks.
set_dont_use $hold_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization 80

# Diodes at the SRAMs' pins and beside the gates that SRAMs drive, after the last repair that adds
# cells and before legalizing, so that the incremental router wires them in
set diodes_added [guard_macro_pins]
detailed_placement
check_placement -verbose
lassign [macro_diode_misses] diode_targets diode_misses diode_farthest
global_connect
file delete -force $reports_dir/9_route_global_congestion_repaired.rpt
global_route -end_incremental -congestion_report_file $reports_dir/9_route_global_congestion_repaired.rpt

# Repair antennas last, on the routes that timing repair left: the first full run repaired them
# before timing repair, and sign-off then read 142 nets over the ratio (Metal3 up to 331.8 against
# 200) on nets that repair had rebuffered. The margin of 30 allows for the detailed router's
# longer wires.
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports_dir/9_route_global_antennas.txt

# Count the congested edges that the incremental pass left. The router writes the report only
# when some remain.
set repaired_congestion 0
if {[file exists $reports_dir/9_route_global_congestion_repaired.rpt]} {
    set handle [open $reports_dir/9_route_global_congestion_repaired.rpt]
    set repaired_congestion [regexp -all -line {^violation type:} [read $handle]]
    close $handle
}
if {$repaired_congestion > 0 && $overflow == 0} { set overflow $repaired_congestion }

# Report timing on the routed estimate at both corners
estimate_parasitics -global_routing
set report $reports_dir/9_route_global_summary.txt
set handle [open $report w]
puts $handle "overflow $overflow"
puts $handle "congested_edges_after_repair $repaired_congestion"
puts $handle "macro_diodes_added $diodes_added"
puts $handle "macro_diode_targets $diode_targets"
puts $handle "macro_diode_misses $diode_misses"
puts $handle [format "macro_diode_farthest_um %.1f" $diode_farthest]
puts $handle [format "before_repair setup_slow %.3f hold_slow %.3f hold_fast %.3f" {*}$before_repair]
foreach corner {slow fast} {
    puts $handle "setup_slack_$corner [format %.3f [corner_slack $corner max]]"
    puts $handle "hold_slack_$corner [format %.3f [corner_slack $corner min]]"
}
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "route_global: [string trim [exec head -5 $report]]"

report_design_area
write_db $build_dir/9_route_global.odb
if {$overflow > 0} { error "route_global: $overflow overflow left, detailed routing would not converge" }
