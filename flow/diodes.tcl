# Antenna diodes at the SRAMs' edges
#
# check_antennas reads an SRAM input as the gate area in the SRAM's abstract and adds none of the
# SRAM's own wire, which is up to 41% of the kit's ratio of 200 on its own, and it reads an SRAM
# output as a driver that joins the net on every layer, where in the GDS the output's diffusion
# joins only through the SRAM's wiring. The GDS can then break the kit's antenna rule on a net
# that check_antennas passes, and a new route puts the fault on other nets. So every SRAM input
# gets an sg13g2_antennanp in the first free sites in front of its pin, and every gate that an
# SRAM output drives gets one beside it. The stages call guard_macro_pins after each repair that
# can add or move cells and before legalizing, so that buffers added later are covered too.

# A diode on the net within this distance, centre to centre and Manhattan, guards the pin. The
# rows stop $macro_halo um short of an SRAM, and the first two rows past the halo hold the read
# registers (place_global), so an SRAM pin's diode stands about 20 um off. The SRAMs' abstracts
# put up to 70 of the ratio of 200 in their own wire, and 30 um of the thinnest Metal2 adds 30 on
# the smallest input gate (0.2 um2).
set diode_pin_reach 30.0
set diode_gate_reach 20.0
set ::macro_diode_serial 0

# The places that need a diode: {net px py tx ty kind pin inst side}, in database units, where
# px py is the pin or gate and tx ty the place to aim the diode at. Only the kinds named are
# listed, and SRAM pins whose names match a pattern in skip are left out.
proc macro_diode_targets {{kinds {pin gate}} {skip {}}} {
    global antenna_diode macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set offset [expr {round(($macro_halo + 2.0) * $dbu)}]
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set skipped 0
            foreach pattern $skip { if {[string match $pattern [[$iterm getMTerm] getName]]} { set skipped 1 } }
            if {$skipped} continue
            set io [[$iterm getMTerm] getIoType]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {$io eq "INPUT" && "pin" in $kinds} {
                set pin_box [$iterm getBBox]
                set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                # In front of the pin, outside the SRAM's edge that the pin lies on
                set edges [list [expr {$py - $yl}] s [expr {$yh - $py}] n [expr {$px - $xl}] w [expr {$xh - $px}] e]
                set side [lindex [lsort -real -stride 2 -index 0 $edges] 1]
                switch $side {
                    s { set ty [expr {$yl - $offset}]; set tx $px }
                    n { set ty [expr {$yh + $offset}]; set tx $px }
                    w { set tx [expr {$xl - $offset}]; set ty $py }
                    e { set tx [expr {$xh + $offset}]; set ty $py }
                }
                lappend targets [list $net $px $py $tx $ty pin $pin $inst $side]
            } elseif {$io eq "OUTPUT" && "gate" in $kinds} {
                foreach sink [$net getITerms] {
                    set sink_inst [$sink getInst]
                    set sink_master [$sink_inst getMaster]
                    if {[$sink_master isBlock] || [$sink_master getName] eq $antenna_diode} continue
                    if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
                    set sink_box [$sink_inst getBBox]
                    set cx [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}]
                    set cy [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}]
                    lappend targets [list $net $cx $cy $cx $cy gate [$sink_inst getName]/[[$sink getMTerm] getName] $sink_inst {}]
                }
            }
        }
    }
    return $targets
}

# The rows by their lower edge, as segments {x0 x1 orient}, and the sites that placed cells take,
# as a dict of "y site" keys. Rows share one site grid from the core's west edge.
proc diode_row_map {} {
    set block [ord::get_db_block]
    set ::diode_rows [dict create]
    set ::diode_site 0
    set ::diode_grid_x [[$block getCoreArea] xMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::diode_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        set ::diode_site [[$row getSite] getWidth]
    }
    set ::diode_taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set y [$box yMin]
        if {![dict exists $::diode_rows $y]} continue
        diode_take $y [$box xMin] [$box xMax]
    }
}
proc diode_take {y x0 x1} {
    set first [expr {($x0 - $::diode_grid_x) / $::diode_site}]
    set last [expr {($x1 - $::diode_grid_x + $::diode_site - 1) / $::diode_site}]
    for {set i $first} {$i < $last} {incr i} { dict set ::diode_taken "$y $i" 1 }
}
proc diode_free {y x width} {
    set fits 0
    foreach segment [dict get $::diode_rows $y] {
        lassign $segment x0 x1
        if {$x >= $x0 && $x + $width <= $x1} { set fits 1; break }
    }
    if {!$fits} { return 0 }
    set first [expr {($x - $::diode_grid_x) / $::diode_site}]
    set last [expr {$first + $width / $::diode_site}]
    for {set i $first} {$i < $last} {incr i} {
        if {[dict exists $::diode_taken "$y $i"]} { return 0 }
    }
    return 1
}
proc diode_row_orient {y x} {
    foreach segment [dict get $::diode_rows $y] {
        lassign $segment x0 x1 orient
        if {$x >= $x0 && $x < $x1} { return $orient }
    }
    return R0
}

# The free site nearest a pin in the rows in front of the SRAM's edge, from the row first_row
# past the halo outwards, or with no SRAM given, nearest a gate in any row, within reach:
# {x y orient distance}, distance in database units, or {} for none
proc diode_slot {px py inst side width height first_row reach_um} {
    set dbu [[ord::get_db_block] getDefUnits]
    set reach [expr {round($reach_um * $dbu)}]
    if {$inst ne ""} { set box [$inst getBBox] }
    set rows {}
    if {$inst eq ""} {
        # A gate's diode: every row within reach, nearest first
        set near {}
        dict for {y segments} $::diode_rows {
            set dy [expr {abs($y + $height / 2 - $py)}]
            if {$dy <= $reach} { lappend near [list $y $dy] }
        }
        set rows [lmap pair [lsort -integer -index 1 $near] { lindex $pair 0 }]
    } else {
        dict for {y segments} $::diode_rows {
            if {$side eq "s" && $y + $height <= [$box yMin]} { lappend rows $y }
            if {$side eq "n" && $y >= [$box yMax]} { lappend rows $y }
        }
        if {$side ni {s n}} { return {} }
        set rows [lsort -integer {*}[expr {$side eq "s" ? "-decreasing" : "-increasing"}] $rows]
    }
    set best {}
    set want [expr {$px - $width / 2}]
    set want [expr {$::diode_grid_x + (($want - $::diode_grid_x) / $::diode_site) * $::diode_site}]
    foreach y [lrange $rows $first_row end] {
        set dy [expr {abs($y + $height / 2 - $py)}]
        if {$dy > $reach} break
        if {$best ne "" && $dy >= [lindex $best 3]} break
        set lateral [expr {($reach - $dy) / $::diode_site}]
        for {set step 0} {$step <= $lateral} {incr step} {
            set found ""
            foreach x [list [expr {$want + $step * $::diode_site}] [expr {$want - $step * $::diode_site}]] {
                if {[diode_free $y $x $width]} { set found $x; break }
            }
            if {$found eq ""} continue
            set distance [expr {$dy + abs($found + $width / 2 - $px)}]
            if {$best eq "" || $distance < [lindex $best 3]} {
                set best [list $found $y [diode_row_orient $y $found] $distance]
            }
            break
        }
    }
    return $best
}

# Centres of the diodes on a net
proc net_diode_centres {net} {
    global antenna_diode
    set centres {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $antenna_diode} continue
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $centres
}

# Distance in um from a point to the nearest diode of a net, or -1 for none
proc nearest_diode_um {net x y} {
    set dbu [[ord::get_db_block] getDefUnits]
    set nearest -1
    foreach centre [net_diode_centres $net] {
        lassign $centre dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

proc diode_reach {kind} {
    global diode_pin_reach diode_gate_reach
    expr {$kind eq "pin" ? $diode_pin_reach : $diode_gate_reach}
}

# Add a diode wherever one is missing. An SRAM pin's diode takes the nearest free site in the
# rows in front of the pin, from the row first_row past the halo, a gate's the nearest free site
# around the gate, and either gets the status given. Where no site is free within reach, the
# diode goes at the target as PLACED, for the legalizer to move into free sites. Returns the
# number added.
proc guard_macro_pins {{status PLACED} {first_row 0} {kinds {pin gate}} {skip {}}} {
    global antenna_diode
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode]
    if {$master eq "NULL"} { error "diodes: no master $antenna_diode" }
    set width [$master getWidth]
    set height [$master getHeight]
    diode_row_map
    set added 0
    set slotted 0
    foreach target [macro_diode_targets $kinds $skip] {
        lassign $target net px py tx ty kind pin inst side
        set nearest [nearest_diode_um $net $px $py]
        if {$nearest >= 0 && $nearest <= [diode_reach $kind]} continue
        while {[$block findInst [set name macro_diode_$::macro_diode_serial]] ne "NULL"} { incr ::macro_diode_serial }
        set diode [odb::dbInst_create $block $master $name]
        set slot {}
        if {$kind eq "pin"} {
            set slot [diode_slot $px $py $inst $side $width $height $first_row [diode_reach pin]]
        } else {
            set slot [diode_slot $px $py "" "" $width $height 0 [diode_reach gate]]
        }
        if {$slot ne ""} {
            lassign $slot x y orient
            $diode setOrient $orient
            $diode setLocation $x $y
            $diode setPlacementStatus $status
            diode_take $y $x [expr {$x + $width}]
            incr slotted
        } else {
            $diode setLocation [expr {$tx - $width / 2}] [expr {$ty - $height / 2}]
            $diode setPlacementStatus PLACED
        }
        [$diode findITerm A] connect $net
        incr added
    }
    puts "diodes: $added added beside SRAM inputs and the gates that SRAM outputs drive, $slotted of them in free sites within reach"
    return $added
}

# After legalizing: the pins and gates with no diode within reach, and the farthest distance
proc macro_diode_misses {} {
    set misses {}
    set farthest 0.0
    set count 0
    foreach target [macro_diode_targets] {
        lassign $target net px py tx ty kind pin
        incr count
        set nearest [nearest_diode_um $net $px $py]
        if {$nearest < 0 || $nearest > [diode_reach $kind]} {
            lappend misses [format "%s %s" $pin [expr {$nearest < 0 ? "none" : [format %.1f $nearest]}]]
        }
        if {$nearest >= 0} { set farthest [expr {max($farthest, $nearest)}] }
    }
    puts [format "diodes: %d SRAM inputs and driven gates, %d without a diode within reach, farthest diode %.1f um" \
        $count [llength $misses] $farthest]
    foreach miss [lrange $misses 0 19] { puts "diodes: no diode within reach of $miss" }
    return [list $count [llength $misses] $farthest]
}
