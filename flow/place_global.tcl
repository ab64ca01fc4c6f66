# PTM global placement
source flow/setup.tcl
open_stage $build_dir/4_pdn.odb
read_constraints constraints/func.sdc

# Set the wire model and the congestion model the placer sees
set_wire_model
foreach layer [lrange $track_layers 1 end] { set_global_routing_layer_adjustment $layer $routing_adjustment }

set_dont_use [concat $repair_dont_use $buffer_dont_use]

# Buffer ports and give each tie load its own cell, ahead of placement so the placer spreads them
buffer_ports -buffer_cell sg13g2_buf_4
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Antenna diodes in front of the SRAMs' inputs (flow/diodes.tcl), fixed (FIRM) in the third row past the
# halo and beyond, so that the placer works round them. The first two rows stay free for the read
# registers below. The clock inputs get theirs after the tree, in global routing, since the tree
# builder would leave a diode on the clock's root net.
source flow/diodes.tcl
set pin_diodes [guard_macro_pins FIRM 2 pin {*CLK}]

# Place, timing driven and routability aware
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Put each SRAM read register in the rows beside its output pin. A read output may drive 64 fF,
# and the placer, pulled by the logic behind the registers, had left 69 of them at up to 93 fF.
# Even bits take the first row past the macro's halo, odd bits the second, so that the 16.8 um
# registers fit the 11.24 um pin pitch. Where gates sit between the pin and its register (the
# queue and selector tables zero the banks not read), they go in the same row, just ahead of the
# register. With the registers two rows further out, global routing left 1,983 overflow beside
# the east queue banks. Where timing-driven placement has buffered the path so that it no longer
# runs through single loads, only the pin's own load is placed. Repair then buffers the wires on
# from the registers.
proc single_load {net} {
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend loads [$load getInst] }
    }
    if {[llength $loads] != 1} { return NULL }
    return [lindex $loads 0]
}

proc read_path {cell} {
    set cells [list $cell]
    while {![regexp {^sg13g2_s?df} [[$cell getMaster] getName]]} {
        if {[llength $cells] >= 6} { return {} }
        set net NULL
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} { return {} }
        set cell [single_load $net]
        if {$cell eq "NULL"} { return {} }
        lappend cells $cell
    }
    return $cells
}

proc read_row_y {box pin_y row} {
    global halo_step row_step
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        return [expr {[$box yMin] - $halo_step - ($row + 1) * $row_step}]
    }
    return [expr {[$box yMax] + $halo_step + $row * $row_step}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_step [expr {round($row_height * $dbu)}]
set halo_step [expr {round($macro_halo * $dbu)}]
set pulled 0
set gated 0
set partial 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set first [single_load $net]
        if {$first eq "NULL"} {
            error "place_global: [$inst getName]/A_DOUT\[$bit\] does not drive exactly one cell"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set row [expr {$bit % 2}]
        set cells [read_path $first]

        # place the pin's own load alone when the path to the register branches
        if {$cells eq ""} {
            if {$partial < 3} { puts "place_global: [$inst getName]/A_DOUT\[$bit\] branches after [$first getName] ([[$first getMaster] getName])" }
            $first setLocation [expr {$pin_x - [[$first getMaster] getWidth] / 2}] [read_row_y $box $pin_y $row]
            incr partial
            continue
        }

        # place the gates and then the register in one line, centred on the pin
        set width 0
        foreach cell $cells { incr width [[$cell getMaster] getWidth] }
        set x [expr {$pin_x - $width / 2}]
        foreach cell $cells {
            $cell setLocation $x [read_row_y $box $pin_y $row]
            incr x [[$cell getMaster] getWidth]
        }
        if {[llength $cells] > 1} { incr gated }
        incr pulled
    }
}
puts "place_global: $pulled SRAM read registers placed at their pins, $gated behind gates; $partial pins with only their first load placed"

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
