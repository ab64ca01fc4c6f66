# PTM timing ECO, round 1
source flow/setup.tcl
source flow/diodes.tcl
source flow/diodes_eco.tcl

# Round inputs
foreach name {ECO_IN ECO_OUT ECO_BUDGET} {
    if {![info exists ::env($name)]} { error "round1: $name is not set" }
}
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set eco_budget $::env(ECO_BUDGET)
if {![string is integer -strict $eco_budget]} { error "round1: ECO_BUDGET is '$eco_budget', not a count" }
set round [file rootname $eco_out]
set base_cells [file dirname $eco_out]/base_cells.txt
if {[info exists ::env(ECO_BASE_CELLS)]} { set base_cells $::env(ECO_BASE_CELLS) }
set eco_period 7.143
set run_start [clock seconds]
puts "round1: $eco_in to $eco_out at clk $eco_period ns, budget $eco_budget changes"

# Open the previous database at 140 MHz
open_stage_corners $eco_in
set ::CLK_PERIOD $eco_period
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_model
set_dont_use [concat $repair_dont_use $buffer_dont_use]

set block [ord::get_db_block]

# Cells by name with master and place. Fill is left out, as sign-off leaves it out of its counts.
proc cell_state {} {
    global filler_cells
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $filler_cells} continue
        dict set state [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Count the cells added, removed, resized and moved from one state to another
proc count_changes {before after} {
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    dict for {name now} $after {
        if {![dict exists $before $name]} {
            dict incr counts added
            continue
        }
        set was [dict get $before $name]
        if {[lindex $was 0] ne [lindex $now 0]} { dict incr counts resized }
        if {[lrange $was 1 end] ne [lrange $now 1 end]} { dict incr counts moved }
    }
    dict for {name was} $before {
        if {![dict exists $after $name]} { dict incr counts removed }
    }
    return $counts
}
proc change_total {counts} { tcl::mathop::+ {*}[dict values $counts] }

# Record the base cells
# This round starts from the frozen base, so its input is written out as the base that every later
# round counts its running total against. A resized cell that also moved counts twice, as it does
# in the sign-off goal.
set input_state [cell_state]
set base_state $input_state
set handle [open $base_cells w]
dict for {name entry} $input_state { puts $handle [list $name {*}$entry] }
close $handle
puts "round1: [dict size $base_state] base cells written to $base_cells"

# Find the clock network
# Walk from each clock's source port through every cell that passes the clock on. Registers and
# macros end the walk, and clock gates are followed from CLK to GCLK.
proc clock_network {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set nets [dict create]
    set front {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend front [$port getNet] }
        }
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential] && ![string match sg13g2_*gcp_* [$master getName]]} continue
                set outputs {}
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
                }
                if {![llength $outputs]} continue
                dict set cells [$inst getName] $inst
                lappend next {*}$outputs
            }
        }
        set front $next
    }
    list [dict values $cells] [dict values $nets]
}

# Note what no round may change: macro places, the clock network's cells, port shapes and grid shapes
proc fixed_state {} {
    set block [ord::get_db_block]
    set state [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set state macro/[$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }
    }
    foreach inst [lindex [clock_network] 0] {
        dict set state clock/[$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach port [$block getBTerms] {
        set shapes {}
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] { lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        }
        dict set state port/[$port getName] $shapes
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        set shapes 0
        foreach wire [$net getSWires] { incr shapes [llength [$wire getWires]] }
        dict set state grid/[$net getName] $shapes
    }
    return $state
}
set fixed_before [fixed_state]

# Note each signal net's pins
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set pins_before [net_pins]

# Extract parasitics and time the input
proc corner_tns {corner min_max} {
    expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max] * 1e9}
}
proc timing_figures {} {
    dict create setup_wns_slow [corner_slack slow max] setup_tns_slow [corner_tns slow max] \
        hold_slow [corner_slack slow min] hold_fast [corner_slack fast min]
}
proc electrical_violations {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    regexp -all -line {\(VIOLATED\)} [utl::redirectStringEnd]
}
# Extraction runs in a session of its own, as in the flow's closing ECO: extracting in this session
# reorders the stored wires, and the router could then no longer read them back (DRT-0206).
proc extract_in_own_session {odb spef log} {
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -exit flow/extract.tcl >& $log
}
extract_in_own_session $eco_in ${round}_before ${round}_extract_before.log
foreach corner {slow fast} { read_spef -corner $corner ${round}_before_$corner.spef }
set before [timing_figures]
set electrical_before [electrical_violations]
puts [format "round1: before, setup %.3f ns (TNS %.3f) at slow, hold %.3f slow, %.3f fast, %d electrical violations" \
    {*}[dict values $before] $electrical_before]

# Start the summary
set summary [dict create round 1 period_ns $eco_period input $eco_in budget $eco_budget]
dict for {key value} $before { dict set summary ${key}_before [format %.3f $value] }
dict set summary electrical_violations_before $electrical_before
proc write_summary {} {
    global summary round run_start
    dict set summary run_seconds [expr {[clock seconds] - $run_start}]
    set handle [open ${round}_summary.txt w]
    dict for {key value} $summary { puts $handle "$key $value" }
    close $handle
    puts "round1: [string trim [exec cat ${round}_summary.txt]]"
}

# Stop at once when the input already meets 140 MHz and every electrical limit
if {[tcl::mathfunc::min {*}[dict values $before]] >= 0.0 && $electrical_before == 0} {
    dict set summary changes 0
    dict set summary total_changes [change_total [count_changes $base_state $input_state]]
    dict set summary nets_rerouted 0
    write_summary
    puts "round1: nothing to repair"
    write_db $eco_out
    exit
}

# Hold the clock network
# Clock buffers, clock gates and clock nets are set dont_touch for the repairs, so that nothing on
# the tree is resized, moved or buffered. The marks come off again before the routing steps.
lassign [clock_network] clock_cells clock_nets
foreach inst $clock_cells { $inst setDoNotTouch 1 }
foreach net $clock_nets { $net setDoNotTouch 1 }
puts "round1: [llength $clock_cells] clock cells and [llength $clock_nets] clock nets held"

# Open the incremental router on a fresh global route
# The stored guides predate the diodes that the base's antenna repair added, so the whole block is
# routed globally first, with the flow's layer adjustments, and the incremental router starts
# from that.
remove_fillers
foreach {layer adjustment} {Metal2 0.15 Metal3 0.15 Metal4 0.0 Metal5 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental

# Keep a copy of every net's wires while the cells change
# The incremental router takes the wires off every net on a cell that repair or legalizing touched,
# also when the cell ends where it began. Trial resizes that repair undoes and the legalizing
# passes that put cells back do that to nets of unchanged cells. On the frozen base this rerouted
# a tie net and a buffer net of about 340 um each across the top of service bank 1, whose shorts
# with the bank's supply pins the router never cleared. Each net's wires are copied to a wire of
# no net here, and once the incremental route is closed every net whose pins and cells are as they
# were gets its wires back from the copy. The copies stay attached to no net, so repair and the
# incremental router still see the stored wires, as they did before (detaching the wires instead
# made the router close with GRT-0232).
proc copy_wires {} {
    set block [ord::get_db_block]
    set copies [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set copy [odb::dbWire_create $block]
        $copy append $wire
        dict set copies [$net getName] $copy
    }
    return $copies
}
proc restore_wires {copies changed} {
    set block [ord::get_db_block]
    set skip [dict create]
    foreach net $changed { dict set skip [$net getName] 1 }
    set restored 0
    dict for {name copy} $copies {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $skip $name] && [$net getWire] eq "NULL"} {
            set wire [odb::dbWire_create $net]
            $wire append $copy
            incr restored
        }
        odb::dbWire_destroy $copy
    }
    return $restored
}
set wire_copies [copy_wires]
puts "round1: wires of [dict size $wire_copies] nets copied"

# Repair hold within what is left of the budget
proc repair_hold_in_budget {} {
    global eco_budget base_state hold_cells hold_margin
    set spent [change_total [count_changes $base_state [cell_state]]]
    set room [expr {$eco_budget - $spent}]
    if {$room <= 0} { error "round1: $spent changes against the base before hold repair, budget $eco_budget" }
    set percent [expr {100.0 * $room / [llength [[ord::get_db_block] getInsts]]}]
    puts [format "round1: %d changes so far, hold buffers held to %d (%.3f%% of the cells)" $spent $room $percent]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -max_utilization 85 -max_buffer_percent $percent
    set_dont_use $hold_cells
}

# Upsize the drivers of SRAM inputs near their slew limit
# repair_design leaves these alone on extracted wires: on the frozen base it found the protection
# bank 3 address pin A_ADDR[7] at 0.606 ns behind an sg13g2_nand2_1 (the kit's SRAM inputs allow
# 0.5952 ns at the slow corner) and changed nothing. Each such driver steps up one drive strength
# at a time, three steps at most, until the pin reads under 0.53 ns, about 90% of the limit.
set macro_input_slew_max 0.53
proc next_drive {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> family drive]} { return "" }
    foreach size {2 4 8 16} {
        if {$size <= $drive} continue
        set bigger [[ord::get_db] findMaster ${family}_$size]
        if {$bigger ne "NULL"} { return $bigger }
    }
    return ""
}
proc upsize_macro_input_drivers {} {
    global macro_input_slew_max
    set upsized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            for {set step 0} {$step < 3 && [get_property $pin slew_max] > $macro_input_slew_max} {incr step} {
                set driver ""
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                if {$driver eq "" || [$driver isDoNotTouch]} break
                set bigger [next_drive [[$driver getMaster] getName]]
                if {$bigger eq ""} break
                puts [format "round1: %s at %.3f ns, %s %s to %s" [get_full_name $pin] [get_property $pin slew_max] \
                    [$driver getName] [[$driver getMaster] getName] [$bigger getName]]
                $driver swapMaster $bigger
                incr upsized
            }
        }
    }
    return $upsized
}

# Repair slew and load, setup at 140 MHz, hold, then slew, load and hold again behind the hold cells.
# Setup is repaired by resizing only. Buffering on the frozen base's global routes stopped the
# round (RSZ-0074, a route that reaches 1 of 5 pins of net _07547_), and in trials on the eighth
# run's database the setup repair resized 110 cells and buffered none.
# repair_design builds its trees from the incremental router's routes. After the hold cells it
# stopped the round on the frozen base (RSZ-0074, a route to 1 of 3 pins of net _23814_, a local
# net of four pins within 11 um), also with the router closed and opened again first. Such a stop
# ends that call only: it is reported and counted, and what the call left is found again by the
# repair on the extracted route.
proc refresh_routes {} {
    global_route -end_incremental
    global_route -start_incremental
}
set repair_design_stops 0
proc repair_slew_and_load {} {
    global slew_margin cap_margin repair_design_stops
    if {[catch {repair_design -slew_margin $slew_margin -cap_margin $cap_margin} message]} {
        if {![string match *RSZ-0074* $message]} { error $message }
        incr repair_design_stops
        puts "round1: repair_design stopped on a global route ($message)"
    }
}
proc repair_all {} {
    global slew_margin cap_margin eco_setup_margin
    refresh_routes
    repair_slew_and_load
    upsize_macro_input_drivers
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 85 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
    repair_hold_in_budget
    refresh_routes
    repair_slew_and_load
    repair_hold_in_budget
}

# Lock the cells that repair left alone, except those in the same row and within 10 um of a new or
# resized cell, so that legalizing can make room beside it. A neighbour that moves counts as a
# change, so the window is kept to one row.
proc changed_here {inst} {
    upvar #0 input_state input_state
    set name [$inst getName]
    expr {![dict exists $input_state $name] || [dict get $input_state $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}
}
# A row neighbour stays where it is when one of its nets spans more than 150 um. Moving it takes
# the wires off that whole net, and on the frozen base the one net that the router could not route
# again was such a case: net47598, about 400 um across, whose diode was moved aside for a resized
# cell and whose new route ran into the supply pins at the top of service bank 1.
set neighbour_net_span_max 150.0
proc longest_net_um {inst} {
    set longest 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            lassign [[$other getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                set box [$pin getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set longest [expr {max($longest, $span)}]
    }
    expr {$longest / 1000.0}
}
proc legalize_in_rows {} {
    global filler_cells neighbour_net_span_max
    set block [ord::get_db_block]
    set bin 20000
    set changed_bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $filler_cells || ![changed_here $inst]} continue
        lassign [$inst getLocation] x y
        dict lappend changed_bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
    }
    set locked {}
    set freed 0
    set held_long 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [changed_here $inst]} continue
        lassign [$inst getLocation] x y
        set near 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]"
                if {![dict exists $changed_bins $key]} continue
                foreach point [dict get $changed_bins $key] {
                    if {abs([lindex $point 0] - $x) <= 10000 && [lindex $point 1] == $y} { set near 1; break }
                }
                if {$near} break
            }
            if {$near} break
        }
        if {$near && [longest_net_um $inst] <= $neighbour_net_span_max} { incr freed; continue }
        if {$near} { incr held_long }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "round1: [llength $locked] cells locked, $freed row neighbours of changed cells free to move, $held_long held for a net over $neighbour_net_span_max um"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Repair and legalize until no resized cell moves far. A resized cell that legalizing takes more
# than 10 um from where repair sized it sits in a full row, and its paths then read worse than
# before: in trials on the eighth run's database, one pass moved a resized cell 135.7 um. Such a
# cell gets its old size back and is left alone, every cell goes back to where repair put it, and
# repair runs again to find another fix.
proc placed_locations {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set places [$inst getName] [$inst getLocation] }
    return $places
}
set reverted {}
set diodes_added 0
for {set pass 1} {$pass <= 3} {incr pass} {
    repair_all
    # Diodes for any SRAM pin or SRAM-driven gate that repair left without one, after moving
    # those that repair left guarding nothing. The clock nets are let go meanwhile, since an SRAM's
    # clock input and its diode are on one.
    foreach net $clock_nets { $net setDoNotTouch 0 }
    rehome_macro_diodes [macro_diode_targets]
    incr diodes_added [guard_macro_pins]
    foreach net $clock_nets { $net setDoNotTouch 1 }
    set repaired [placed_locations]
    legalize_in_rows
    set far {}
    set farthest 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $input_state $name] || [lindex [dict get $input_state $name] 0] eq [[$inst getMaster] getName]} continue
        lassign [dict get $repaired $name] x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > 10.0} { lappend far $inst }
    }
    puts [format "round1: pass %d, resized cells moved at most %.1f um by legalizing, %d over 10 um" $pass $farthest [llength $far]]
    if {![llength $far] || $pass == 3} break
    dict for {name location} $repaired {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setLocation {*}$location }
    }
    foreach inst $far {
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $input_state [$inst getName]] 0]]
        $inst setDoNotTouch 1
        lappend reverted $inst
    }
}
foreach inst $reverted { $inst setDoNotTouch 0 }
dict set summary legalize_passes $pass
dict set summary resizes_reverted [llength $reverted]
dict set summary resized_moved_max_um [format %.1f $farthest]

# Release the clock network
foreach inst $clock_cells { $inst setDoNotTouch 0 }
foreach net $clock_nets { $net setDoNotTouch 0 }

# Count the changes before any routing
proc check_budget {label} {
    global input_state base_state eco_budget summary
    set state [cell_state]
    set round_counts [count_changes $input_state $state]
    set total [change_total [count_changes $base_state $state]]
    puts [format "round1: %s, %d added, %d removed, %d resized, %d moved, %d against the base" $label {*}[dict values $round_counts] $total]
    if {$total > $eco_budget} {
        dict set summary changes [change_total $round_counts]
        dict set summary total_changes $total
        write_summary
        error "round1: $total changes against the base, budget $eco_budget"
    }
}
check_budget placed

# Find the nets whose pins changed or moved
proc changed_nets {pins_then state_then} {
    set block [ord::get_db_block]
    set touched [dict create]
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_then $name] || [dict get $pins_then $name] ne $pins} {
            dict set touched $name [$block findNet $name]
        }
    }
    dict for {name now} [cell_state] {
        if {[dict exists $state_then $name] && [dict get $state_then $name] eq $now} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    dict values $touched
}
set touched [changed_nets $pins_before $input_state]

# Take the wires off those nets
proc strip_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr count
    }
    return $count
}
# Nets whose wires are already gone are routed all the same, so each changed net counts as rerouted
set nets_rerouted [llength $touched]
puts "round1: wires taken off [strip_wires $touched] of $nets_rerouted changed nets"

# Close the incremental route and give every unchanged net that lost its wires the copy
global_connect
global_route -end_incremental
puts "round1: wires put back on [restore_wires $wire_copies $touched] unchanged nets"

# Fill the rows ahead of the router
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route the changed nets
# The router reads every other net's wires back as they are, also those that end in an explicit
# extension at SRAM pins and ports, now that extraction runs in a session of its own (a trial on the
# frozen base with 29 nets unrouted passed the first iteration without DRT-1010). Where it can't
# (DRT-1010 on a non-orthogonal wire, DRT-1231 on a pin left without an access point), those nets
# lose their wires too and the route starts again. The router stops after 16 iterations: on the frozen base it reached 2
# Metal5 shorts with VDD by its 32nd and spent another 40 minutes on them. The signal nets of what
# it leaves lose their wires and are routed once more.
set route_iterations 16
proc violation_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    if {![file exists $report]} { return {} }
    set handle [open $report]
    foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $handle]] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    close $handle
    dict values $nets
}
# Give nets fresh global routes that keep off the macros
# The incremental global router sees the stored wires of the other nets as no demand at all, and it
# runs the guides of a changed net through the gcells along a macro's edge, which are almost all
# macro. There the detailed router has only the gaps between the macro's Metal4 supply pins and the
# Metal5 straps, and on the frozen base it left shorts on them above service bank 1 that further
# iterations did not clear. For the nets that the router leaves with violations, Metal4 and Metal5
# are blocked over every macro, out to the gcells that it touches, while the global router routes
# them again, and the blockages come off before the detailed route.
proc reroute_globally {nets} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    global_route -start_incremental
    set blockages {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {([$box xMin] / $step_x) * $step_x}]
        set y0 [expr {([$box yMin] / $step_y) * $step_y}]
        set x1 [expr {(([$box xMax] + $step_x - 1) / $step_x) * $step_x}]
        set y1 [expr {(([$box yMax] + $step_y - 1) / $step_y) * $step_y}]
        foreach layer {Metal4 Metal5} {
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
        }
    }
    foreach net $nets {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} continue
        $iterm disconnect
        $iterm connect $net
    }
    set failed [catch {global_route -end_incremental} message]
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    if {$failed} { puts "round1: global route of [llength $nets] nets around the macros stopped ($message), old guides kept" }
    return [expr {!$failed}]
}

proc route_changes {label} {
    global round nets_rerouted route_iterations
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set start [clock seconds]
        file delete ${round}_drc.rpt
        set failed [catch {tee -variable text [list detailed_route -output_drc ${round}_drc.rpt \
            -droute_end_iter $route_iterations -verbose 1]} message]
        puts "round1: $label route, attempt $attempt, [expr {[clock seconds] - $start}] s"
        if {!$failed} {
            set left [violation_nets ${round}_drc.rpt]
            if {![llength $left] || $attempt == 4} return
            incr nets_rerouted [strip_wires $left]
            set names {}
            foreach net $left { lappend names [$net getName] }
            puts "round1: router left violations on [llength $left] signal nets, their wires taken off: [lrange $names 0 19]"
            if {[reroute_globally $left]} { puts "round1: [llength $left] nets routed globally around the macros" }
            continue
        }
        set nets [dict create]
        foreach {line name} [regexp -all -inline -line {non-orthogonal wire .* on net (\S+)$} $text] {
            set net [$block findNet $name]
            if {$net ne "NULL"} { dict set nets $name $net }
        }
        foreach {line inst_name pin_name} [regexp -all -inline -line {No access point for (\S+)/([^/\s]+) \(} $text] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
        if {![dict size $nets]} { error "round1: detailed route stopped: $message" }
        incr nets_rerouted [strip_wires [dict values $nets]]
        puts "round1: router stopped ($message), wires taken off [dict size $nets] more nets"
    }
    error "round1: detailed route still stopping after 4 attempts"
}
set route_start [clock seconds]
route_changes changes

# Time the route on extracted wires and repair what the estimates missed
# The round's new nets are timed without wires until they are routed, as in the flow's closing ECO,
# whose eighth run left hold and SRAM input slew misses behind its hold cells that only the
# extracted route showed. Setup, hold and the electrical limits are repaired once more here, within
# the budget, and the changed nets routed again. Setup is repaired by resizing only, so that the
# extracted wires of every other net still hold: on the frozen base the first route read setup
# 0.107 ns worse than the placed estimate.
write_db ${round}_routed.odb
extract_in_own_session ${round}_routed.odb ${round}_routed ${round}_extract_routed.log
foreach corner {slow fast} { read_spef -corner $corner ${round}_routed_$corner.spef }
set routed [timing_figures]
set electrical_routed [electrical_violations]
puts [format "round1: routed, setup %.3f ns (TNS %.3f) at slow, hold %.3f slow, %.3f fast, %d electrical violations" \
    {*}[dict values $routed] $electrical_routed]
dict for {key value} $routed { dict set summary ${key}_routed [format %.3f $value] }
dict set summary electrical_violations_routed $electrical_routed
dict set summary routed_repair_nets 0
if {[tcl::mathfunc::min {*}[dict values $routed]] < 0.0 || $electrical_routed > 0} {
    set routed_state [cell_state]
    set routed_pins [net_pins]
    foreach inst $clock_cells { $inst setDoNotTouch 1 }
    foreach net $clock_nets { $net setDoNotTouch 1 }
    remove_fillers
    global_route -start_incremental
    set wire_copies [copy_wires]
    repair_slew_and_load
    upsize_macro_input_drivers
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 85 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
    repair_hold_in_budget
    foreach inst $clock_cells { $inst setDoNotTouch 0 }
    foreach net $clock_nets { $net setDoNotTouch 0 }
    rehome_macro_diodes [macro_diode_targets]
    incr diodes_added [guard_macro_pins]
    legalize_in_rows
    check_budget "routed repair"
    set repaired [changed_nets $routed_pins $routed_state]
    set repaired_nets [llength $repaired]
    incr nets_rerouted $repaired_nets
    dict set summary routed_repair_nets $repaired_nets
    puts "round1: routed repair, wires taken off [strip_wires $repaired] of $repaired_nets changed nets"
    global_connect
    global_route -end_incremental
    puts "round1: routed repair, wires put back on [restore_wires $wire_copies $repaired] unchanged nets"
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    route_changes repairs
}

# Repair antennas on the new wires
# Each pass takes the fill out, adds diodes, fills and routes again. Rerouted long nets can break
# the ratio once more, so up to three passes are made.
set antenna_before [check_antennas -report_file ${round}_antennas_before.txt]
set antenna_nets $antenna_before
puts "round1: $antenna_before nets over the antenna ratio after the route"
for {set pass 1} {$pass <= 3 && $antenna_nets > 0} {incr pass} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    route_changes "antenna $pass"
    set antenna_nets [check_antennas]
    puts "round1: $antenna_nets nets over the antenna ratio after pass $pass"
}
set antenna_nets [check_antennas -report_file ${round}_antennas.txt]
set route_seconds [expr {[clock seconds] - $route_start}]

# Count what the router left
set router_violations 0
if {[file exists ${round}_drc.rpt]} {
    set handle [open ${round}_drc.rpt]
    set router_violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

# Time the result on fresh parasitics
# The database is written first and extracted in a session of its own, so that what is timed is
# what was written
write_db $eco_out
extract_in_own_session $eco_out ${round}_after ${round}_extract_after.log
foreach corner {slow fast} { read_spef -corner $corner ${round}_after_$corner.spef }
set after [timing_figures]
set electrical_after [electrical_violations]

# Count the changes again, diodes included
set final_state [cell_state]
set round_counts [count_changes $input_state $final_state]
set total [change_total [count_changes $base_state $final_state]]

# Check that macros, clock network, ports and grid are as they were
set fixed_after [fixed_state]
set broken {}
foreach key [lsort -unique [concat [dict keys $fixed_before] [dict keys $fixed_after]]] {
    if {![dict exists $fixed_before $key] || ![dict exists $fixed_after $key] ||
        [dict get $fixed_before $key] ne [dict get $fixed_after $key]} { lappend broken $key }
}

# Write the summary
dict for {key value} $after { dict set summary ${key}_after [format %.3f $value] }
dict set summary electrical_violations_after $electrical_after
dict for {key value} $round_counts { dict set summary cells_$key $value }
dict set summary changes [change_total $round_counts]
dict set summary total_changes $total
dict set summary nets_rerouted $nets_rerouted
dict set summary router_violations $router_violations
dict set summary antenna_nets_before_repair $antenna_before
dict set summary antenna_nets $antenna_nets
lassign [macro_diode_misses] diode_targets diode_misses diode_farthest
dict set summary macro_diodes_added $diodes_added
dict set summary macro_diode_targets $diode_targets
dict set summary macro_diode_misses $diode_misses
dict set summary macro_diode_farthest_um [format %.1f $diode_farthest]
dict set summary fixed_changes [llength $broken]
dict set summary repair_design_stops $repair_design_stops
dict set summary route_seconds $route_seconds
write_summary

# Refuse a result over the budget or with a frozen part changed
if {[llength $broken] || $total > $eco_budget} {
    file delete $eco_out
    if {[llength $broken]} { error "round1: frozen parts changed: [lrange $broken 0 19]" }
    error "round1: $total changes against the base, budget $eco_budget"
}
