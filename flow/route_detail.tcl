# PTM detailed routing
source flow/setup.tcl
open_stage $build_dir/9_route_global.odb

# Fill the rows first, plain fill only. Decap cells break the kit's Metal1 spacing, and fill placed
# ahead of the router stays clean.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
detailed_route -output_drc $reports_dir/10_route_detail_drc.rpt -verbose 1

# Count what the router left
set violations 0
if {[file exists $reports_dir/10_route_detail_drc.rpt]} {
    set handle [open $reports_dir/10_route_detail_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "route_detail: $violations violations left"
set handle [open $reports_dir/10_route_detail_summary.txt w]
puts $handle "router_violations $violations"
close $handle

write_db $build_dir/10_route_detail.odb
