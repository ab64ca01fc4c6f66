# PTM global placement
source flow/setup.tcl
open_stage $build_dir/4_pdn.odb
read_constraints constraints/func.sdc

# Set the wire model and the congestion model the placer sees
set_wire_model
foreach layer [lrange $track_layers 1 end] { set_global_routing_layer_adjustment $layer $routing_adjustment }

# Buffer ports and give each tie load its own cell, ahead of placement so the placer spreads them
buffer_ports -buffer_cell sg13g2_buf_4
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Place, timing driven and routability aware
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Repair slew, capacitance and fanout
estimate_wires
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length

# Pull repair buffers out of the notch. Buffers on nets that run past the notch can land inside it,
# and the legalizer would have to carry them far, so move each to the nearer edge of the notch.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set pulled 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= $notch_x || $y <= $notch_y} continue
    if {$x - $notch_x < $y - $notch_y} {
        $inst setLocation [expr {$notch_x - [$box getDX]}] [$box yMin]
    } else {
        $inst setLocation [$box xMin] [expr {$notch_y - [$box getDY]}]
    }
    incr pulled
}
puts "place_global: $pulled cells pulled out of the notch"

global_connect
report_design_area
write_db $build_dir/5_place_global.odb
