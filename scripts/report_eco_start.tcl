# PTM: the frozen base's final database timed at 7.143 ns, the 140 MHz ECO's starting point
# Extracted parasitics at the slow corner. Writes WNS, TNS, the failing endpoints against the ECO's
# 1,500-instance cap, the misses by unit (the first level of the hierarchy, "top" for the top's own
# registers) and the ten worst paths. A report, not a check: it fails only when it can't run.
source flow/setup.tcl
source flow/annotation.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/final_slow.spef"}]
foreach path [list $odb $spef] {
    if {![file exists $path]} { error "report_eco_start: $path is missing" }
}
open_stage $odb
read_spef $spef
set unannotated [unannotated_loaded_drivers]
if {$unannotated eq "" || $unannotated > 0.01 * [llength [[ord::get_db_block] getNets]]} {
    error "report_eco_start: parasitics of $spef do not cover the design ($unannotated drivers without)"
}
set ::CLK_PERIOD 7.143
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[^./]+)[./]} $name -> unit]} { return $unit }
    return top
}
set failing [sta::endpoint_violation_count max]
set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
puts [format "eco_start: %s with %s at clk %.3f ns, slow corner" $odb $spef $::CLK_PERIOD]
puts [format "FIGURE wns_ns %.3f" $worst]
puts [format "FIGURE tns_ns %.3f" $tns]
puts [format "FIGURE failing_endpoints %d (against the ECO's cap of 1500 instances)" $failing]

set units [dict create]
set rows {}
if {$failing > 0} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {$failing + 10}] -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$slack >= 0} continue
        set end [get_property $path_end endpoint]
        set start [get_property $path_end startpoint]
        set unit [unit_of $end]
        dict incr units $unit
        if {![dict exists $units $unit,worst]} { dict set units $unit,worst $slack; dict set units $unit,tns 0.0 }
        dict set units $unit,tns [expr {[dict get $units $unit,tns] + $slack}]
        lappend rows [list $slack $unit [get_full_name $start] [get_full_name $end]]
    }
}
puts "misses by unit (endpoints, worst ns, TNS ns):"
foreach unit [lsort [lsearch -all -inline -not [dict keys $units] *,*]] {
    puts [format "    %-12s %5d %8.3f %9.3f" $unit [dict get $units $unit] [dict get $units $unit,worst] [dict get $units $unit,tns]]
}
puts "ten worst paths (slack ns, unit, start, end):"
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    puts [format "    %8.3f %-10s %s -> %s" {*}$row]
}
