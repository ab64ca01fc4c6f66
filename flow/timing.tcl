# PTM placed timing report
source flow/setup.tcl
set stage $::env(STAGE)
set ::CLK_PERIOD $::env(CLK_PERIOD)
open_stage $build_dir/$stage.odb
read_constraints constraints/func.sdc
estimate_wires

set report $reports_dir/${stage}_timing_$::CLK_PERIOD.txt
puts "timing: $stage at clk $::CLK_PERIOD ns into $report"
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
