# Antenna diodes after repair, for the stages that repair a placed or routed block (the closing
# ECO and the 140 MHz rounds), on top of flow/diodes.tcl

# Give each diode that no longer guards anything a pin or gate that lacks one, or take it out.
# Repair that buffers an SRAM input net or an SRAM output's load can leave the diode on the
# driver's side, where a diode far from every other pin of its net costs a long wire to nowhere.
# The nets whose pins change this way are kept in ::diode_touched_nets, for the stage to route
# them again.
set ::diode_touched_nets [dict create]
proc rehome_macro_diodes {targets} {
    global antenna_diode
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set bin [expr {50 * $dbu}]
    # Targets by net and by place
    set by_net [dict create]
    set by_bin [dict create]
    foreach target $targets {
        lassign $target net px py tx ty kind
        dict lappend by_net [$net getName] $target
        dict lappend by_bin "[expr {$px / $bin}] [expr {$py / $bin}]" $target
    }
    set moved 0
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $antenna_diode || ![string match macro_diode_* [$inst getName]]} continue
        set iterm [$inst findITerm A]
        set net [$iterm getNet]
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set guards 0
        if {$net ne "NULL" && [dict exists $by_net [$net getName]]} {
            foreach target [dict get $by_net [$net getName]] {
                lassign $target - px py - - kind
                if {(abs($px - $cx) + abs($py - $cy)) / double($dbu) <= [diode_reach $kind]} { set guards 1; break }
            }
        }
        if {$guards} continue
        # The nearest pin or gate within reach whose net has no diode within reach of it
        set best {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$cx / $bin + $dx}] [expr {$cy / $bin + $dy}]"
                if {![dict exists $by_bin $key]} continue
                foreach target [dict get $by_bin $key] {
                    lassign $target other px py - - kind
                    set distance [expr {(abs($px - $cx) + abs($py - $cy)) / double($dbu)}]
                    if {$distance > [diode_reach $kind]} continue
                    if {$best ne "" && $distance >= [lindex $best 1]} continue
                    set nearest [nearest_diode_um $other $px $py]
                    if {$nearest >= 0 && $nearest <= [diode_reach $kind]} continue
                    set best [list $other $distance]
                }
            }
        }
        if {$net ne "NULL"} { dict set ::diode_touched_nets [$net getName] $net }
        $iterm disconnect
        if {$best ne ""} {
            set other [lindex $best 0]
            $iterm connect $other
            dict set ::diode_touched_nets [$other getName] $other
            incr moved
        } else {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "diodes: $moved diodes left guarding nothing moved to a pin or gate without one, $removed taken out"
    list $moved $removed
}
