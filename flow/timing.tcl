# PTM timing report
source flow/setup.tcl
set stage $::env(STAGE)
set ::CLK_PERIOD $::env(CLK_PERIOD)
open_stage $build_dir/$stage.odb

# Time the built tree with propagated clocks, and routed stages with their extracted parasitics
if {[info exists ::env(CLOCK_TREE)]} { set ::clock_tree_built 1 }
read_constraints constraints/func.sdc
if {[info exists ::env(CLOCK_TREE)]} { set_propagated_clock [all_clocks] }
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_wires
}

set report $reports_dir/${stage}_timing_$::CLK_PERIOD.txt
puts "timing: $stage at clk $::CLK_PERIOD ns into $report"
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
