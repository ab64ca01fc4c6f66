# PTM final targets check
source flow/setup.tcl
source flow/annotation.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/final_slow.spef"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
puts "check_final: $odb with $spef"

set failures 0
proc verdict {name problems {note ""}} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "FAIL $name: [llength $problems] problems"
        foreach problem [lrange $problems 0 19] { puts "    $problem" }
    } else {
        puts "PASS $name$note"
    }
}

foreach path [list $odb $spef $sdc] {
    if {![file exists $path]} { puts "FAIL inputs: $path is missing"; exit 1 }
}
open_stage $odb
set block [ord::get_db_block]

# Outline from the die, the north-east quarter is the notch
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc box_um {rect} { list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] }
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {min($ax2, $bx2) > max($ax1, $bx1) + 1e-6 && min($ay2, $by2) > max($ay1, $by1) + 1e-6}
}
proc covers {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    expr {$ox1 <= $ix1 + 1e-6 && $oy1 <= $iy1 + 1e-6 && $ox2 >= $ix2 - 1e-6 && $oy2 >= $iy2 - 1e-6}
}
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]
set notch_x [expr {$die_x2 / 2}]
set notch_y [expr {$die_y2 / 2}]
set notch [list $notch_x $notch_y $die_x2 $die_y2]

# Die at the origin, the stacks' height, and the notch closed to placement and to Metal1 to TopMetal1
set problems {}
if {abs($die_x1) > 1e-6 || abs($die_y1) > 1e-6} {
    lappend problems [format "die starts at (%.2f, %.2f), not at the origin" $die_x1 $die_y1]
}
if {$height < $min_height} {
    lappend problems [format "height %.2f um is below the %.0f um that the macro stacks need" $height $min_height]
}
set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $notch]} { set hard 1 }
}
if {!$hard} { lappend problems "no hard placement blockage covers the notch" }
set closed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers [box_um $box] $notch]} { lappend closed [[$box getTechLayer] getName] }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $closed} { lappend problems "no routing obstruction on $layer covers the notch" }
}
verdict outline $problems [format " (%.2f x %.2f um, notch %.2f x %.2f um from (%.2f, %.2f))" \
    $width $height [expr {$die_x2 - $notch_x}] [expr {$die_y2 - $notch_y}] $notch_x $notch_y]

# Nothing in the notch: instances, rows, pins, supply and signal wires
set problems {}
foreach inst [$block getInsts] {
    if {[overlap [box_um [$inst getBBox]] $notch]} { lappend problems "instance [$inst getName] in the notch" }
}
foreach row [$block getRows] {
    if {[overlap [box_um [$row getBBox]] $notch]} { lappend problems "row [$row getName] in the notch" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlap [box_um $box] $notch]} { lappend problems "pin [$bterm getName] in the notch" }
        }
    }
}
set supply_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr supply_shapes
            if {[overlap [box_um $box] $notch]} {
                lappend problems [format "%s has a supply shape in the notch, (%.2f, %.2f) to (%.2f, %.2f)" [$net getName] {*}[box_um $box]]
                break
            }
        }
    }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_shapes 0
set wired 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    $paths begin $wire
    set inside 0
    while {!$inside && [$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            incr signal_shapes
            set shape [$path_shape cget -shape]
            if {[overlap [box_um $shape] $notch]} {
                lappend problems [format "%s is routed through the notch, (%.2f, %.2f) to (%.2f, %.2f)" [$net getName] {*}[box_um $shape]]
                set inside 1
                break
            }
        }
    }
}
verdict notch $problems " ($supply_shapes supply shapes, $signal_shapes signal shapes on $wired nets)"

# Signal pins on their planned edges, none on the outer north or east edge
proc planned_edge {name} {
    global pin_plan
    foreach {patterns edge from to} $pin_plan {
        foreach pattern $patterns { if {[string match $pattern $name]} { return $edge } }
    }
    return ""
}
set slack 1.0
set problems {}
set edges [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set planned [planned_edge $name]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { lappend problems "$name has no pin"; continue }
    foreach bpin $bpins {
        lassign [box_um [$bpin getBBox]] x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        if {abs($y2 - $die_y2) < $slack} {
            set edge north
        } elseif {abs($x2 - $die_x2) < $slack} {
            set edge east
        } elseif {abs($y1 - $die_y1) < $slack} {
            set edge south
        } elseif {abs($x1 - $die_x1) < $slack} {
            set edge west
        } elseif {abs($x2 - $notch_x) < $slack && $y > $notch_y} {
            set edge notch_west
        } elseif {abs($y2 - $notch_y) < $slack && $x > $notch_x} {
            set edge notch_south
        } else {
            set edge inside
        }
        dict incr edges $edge
        if {$edge in {north east inside}} {
            lappend problems [format "%s at (%.2f, %.2f) is on the %s" $name $x $y \
                [expr {$edge eq "inside" ? "inside of the die" : "outer $edge edge"}]]
        } elseif {$edge ne $planned} {
            lappend problems [format "%s at (%.2f, %.2f) is on the %s edge, planned for %s" $name $x $y $edge \
                [expr {$planned eq "" ? "none" : $planned}]]
        }
    }
}
set counts {}
foreach edge {south west notch_west notch_south} {
    if {[dict exists $edges $edge]} { lappend counts "[dict get $edges $edge] $edge" }
}
verdict pins $problems " ([join $counts {, }])"

# Supply pins: the TopMetal1 straps, for the chip's TopMetal2 to land on
set problems {}
set straps {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { lappend problems "no $net pin"; continue }
    set count 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_layer_max} {
                lappend problems [format "%s has a pin shape on %s at (%.2f, %.2f)" $net $layer {*}[lrange [box_um $box] 0 1]]
            }
            incr count
        }
    }
    if {!$count} { lappend problems "$net has no pin shape" }
    lappend straps "$count $net"
}
verdict supply_pins $problems " ([join $straps {, }] on $supply_layer_max)"

# Macros: 16 banks in their quarters, R0 or MX
set quarters {
    RM_IHPSG13_1P_256x64_c2_bm_bist {north-west 4}
    RM_IHPSG13_1P_256x32_c2_bm_bist {south-west 4}
    RM_IHPSG13_1P_256x48_c2_bm_bist {south-east 8}
}
set problems {}
set found [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    dict incr found $master
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set quarter [expr {($y1 + $y2) / 2 > $notch_y ? "north" : "south"}]-[expr {($x1 + $x2) / 2 > $notch_x ? "east" : "west"}]
    if {![dict exists $quarters $master]} { lappend problems "[$inst getName] is an unplanned $master"; continue }
    lassign [dict get $quarters $master] planned
    if {$quarter ne $planned} { lappend problems "[$inst getName] ($master) is in the $quarter quarter, planned $planned" }
    if {[$inst getOrient] ni {R0 MX}} { lappend problems "[$inst getName] is [$inst getOrient], R0 or MX expected" }
}
set total 0
dict for {master plan} $quarters {
    set count [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$count != [lindex $plan 1]} { lappend problems "$count of $master, [lindex $plan 1] planned" }
}
dict for {master count} $found { incr total $count }
if {$total != 16} { lappend problems "$total macros, 16 planned" }
verdict macros $problems " ($total macros)"

# Area over the L and over the box. Both count every cell but fill (CORE SPACER) and taps, so
# clock buffers, hold delay cells, antenna diodes and the macros are in.
set cell_area 0.0
set macro_area 0.0
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    dict incr kinds $type
    if {$type in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set box_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set l_area [expr {$box_area - ($core_x2 - $notch_x) * ($core_y2 - $notch_y)}]
set used [expr {$cell_area + $macro_area}]
puts [format "FIGURE utilization_l_pct %.2f (cells and macros over the L's core, %.0f um2)" [expr {100 * $used / $l_area}] $l_area]
puts [format "FIGURE utilization_box_pct %.2f (the same over the core's bounding box, %.0f um2, as sign-off's utilisation_pct)" \
    [expr {100 * $used / $box_area}] $box_area]
puts [format "FIGURE cell_area_um2 %.0f, macro_area_um2 %.0f" $cell_area $macro_area]
set counts {}
dict for {type count} $kinds { lappend counts "$count [string tolower $type]" }
puts "FIGURE instances [join $counts {, }]"

# Endpoints that miss 7.143 ns, which the 140 MHz ECO must repair within its 1,500 instances
set eco_period 7.143
set eco_cap 1500
set problems {}
set note ""
read_spef $spef
set unannotated [unannotated_loaded_drivers]
set nets [llength [$block getNets]]
if {$unannotated eq ""} {
    lappend problems "no parasitic annotation report"
} elseif {$unannotated > 0.01 * $nets} {
    lappend problems "$unannotated drivers with loads have no parasitics in $spef, more than 1% of $nets nets"
} else {
    set ::CLK_PERIOD $eco_period
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    set failing [sta::endpoint_violation_count max]
    set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
    if {$failing > $eco_cap} {
        lappend problems [format "%d endpoints miss %.3f ns (worst %.3f ns), more than the ECO's %d instances" \
            $failing $eco_period $worst $eco_cap]
    }
    set note [format " (%d endpoints miss %.3f ns at the slow corner, worst %.3f ns, cap %d)" $failing $eco_period $worst $eco_cap]
}
verdict eco_endpoints $problems $note

if {$failures} {
    puts "check_final: $failures checks failed"
    exit 1
}
puts "check_final: all checks passed"
