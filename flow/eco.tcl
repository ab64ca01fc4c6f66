# PTM timing ECO on the routed database
source flow/setup.tcl
source flow/diodes.tcl
source flow/diodes_eco.tcl
source flow/hold_local.tcl
open_stage_corners $build_dir/10_route_detail.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_model

# Keep the weakest buffers out. New nets get no parasitics in this session (EST-0027), so repair
# sizes their drivers as if they had no wire, and the first ECO's sg13g2_buf_1 fanout buffers
# drove up to 0.45 pF once routed.
set_dont_use [concat $repair_dont_use $buffer_dont_use]

set block [ord::get_db_block]

# Clock-slew limit of this stage, on extracted wires. The tree stage repairs to 0.19 ns at the slow
# corner on estimated wires; the seventh run's routed tree then read up to 0.308 ns at the slow
# corner (0.247 ns typical, against 150 ps) on 14 pins: SRAM clock pins at the end of 700 to 900 um
# taps, and registers strung along a bank's pin edge. The typical corner reads about 0.8 times the
# slow one there, so 0.17 ns at the slow corner leaves some 15 ps at the typical one.
set eco_clock_slew_max 0.17

# The first pass repairs from a lower slew, since routing the changes again raises clock pins that
# it leaves alone (0.155 to 0.199 ns on one enqueue FIFO leaf in the twelfth run)
set eco_clock_slew_first 0.15

# A clock net's driver, and whether a load is a sink (a register or SRAM clock pin) rather than a
# cell of the tree
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc is_clock_net {net} {
    global clock_buffers clock_root_buffer
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    set driver [clock_driver $net]
    if {$driver eq ""} { return 0 }
    set master [[$driver getInst] getMaster]
    expr {[$master getName] in [concat $clock_buffers $clock_root_buffer] && [string match clk* [[$driver getInst] getName]]}
}
proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_*lgcp_* $master]}
}
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}
proc pin_slew {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
}

# Every clock net with a sink over the limit, with those sinks as {iterm x y}
proc clock_slew_misses {limit} {
    set misses [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set driver [clock_driver $net]
        if {$driver eq ""} continue
        if {![is_clock_net $net] && [[$driver getMTerm] getName] ne "GCLK"} continue
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || [is_tree_cell [$iterm getInst]]} continue
            if {[pin_slew $iterm] > $limit} { dict lappend misses $net [list $iterm {*}[pin_location $iterm]] }
        }
    }
    return $misses
}

# Split loads in halves across their longer side until each group spans at most the given length
proc split_span {loads span} {
    if {[llength $loads] < 2} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set depth [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $depth <= $span} { return [list $loads] }
    set axis [expr {$width >= $depth ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_span [lrange $sorted 0 [expr {$half - 1}]] $span] [split_span [lrange $sorted $half end] $span]
}

# Repair each clock net with a sink over the limit: a buffer under the largest size steps up one
# size; a clock gate gets the largest buffer beside it for all its loads; otherwise the net's sinks
# are split into groups within 150 um, and each group with a sink over the limit goes to a new
# buffer at its centre, so that the long wire ends at a buffer's input rather than at a clock pin.
# Each such buffer adds about 0.1 ns to its sinks' arrival, which the setup and hold repair that
# follow see. Buffer names count on across both passes of this stage.
set ::clock_slew_serial 0
proc repair_sink_slew {limit} {
    global clock_slew_sizes
    set block [ord::get_db_block]
    set upsized 0
    set buffered 0
    dict for {net over} [clock_slew_misses $limit] {
        set driver [clock_driver $net]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set index [lsearch $clock_slew_sizes $master]
        if {$index >= 0 && $index < [llength $clock_slew_sizes] - 1} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $clock_slew_sizes [expr {$index + 1}]]]
            incr upsized
            continue
        }
        if {[string match sg13g2_*lgcp_* $master]} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {$iterm ne $driver} { lappend loads [list $iterm {*}[pin_location $iterm]] }
            }
            set groups [list [list {*}[pin_location $driver] $loads]]
            set size [lindex $clock_slew_sizes end]
        } else {
            # Every sink of the net is grouped, and a group with a sink over the limit goes to the
            # buffer whole. In the eleventh run only the sinks over the limit moved, and two
            # registers 300 um from their leaf buffer, at 0.169 and 0.166 ns before the ECO, were
            # left on the long wire and read 0.254 ns once it was routed again.
            set sinks {}
            foreach iterm [$net getITerms] {
                if {$iterm ne $driver && ![is_tree_cell [$iterm getInst]]} { lappend sinks [list $iterm {*}[pin_location $iterm]] }
            }
            set over_terms [lmap load $over { lindex $load 0 }]
            set groups {}
            foreach group [split_span $sinks 150000] {
                set missed 0
                foreach load $group {
                    if {[lindex $load 0] in $over_terms} { set missed 1; break }
                }
                if {!$missed} continue
                set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
                set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
                lappend groups [list $x $y $group]
            }
            set size sg13g2_buf_8
        }
        foreach group $groups {
            lassign $group x y members
            set serial [incr ::clock_slew_serial]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] clkslew_eco_$serial]
            set branch [odb::dbNet_create $block clkslew_eco_net_$serial]
            $branch setSigType CLOCK
            foreach load $members { [lindex $load 0] disconnect; [lindex $load 0] connect $branch }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr buffered
        }
    }
    global_connect
    puts "eco: clock slew, $upsized clock drivers upsized, $buffered buffers added"
    list $upsized $buffered
}

# Time on extracted parasitics, as the final stage does. Extraction runs in a session of its own,
# because it reorders the stored wires, and the router could then read back neither those at
# extended route ends (DRT-1010) nor 16,987 others (DRT-0206, pins not visited, 1.48 million
# violations in the seventh run's first ECO).
set ::env(EXTRACT_ODB) $build_dir/10_route_detail.odb
set ::env(EXTRACT_SPEF) $build_dir/11_eco_before
exec openroad -no_init -exit flow/extract.tcl >& $build_dir/logs/11_eco_extract.log
foreach corner {slow fast} { read_spef -corner $corner $build_dir/11_eco_before_$corner.spef }
set before [list [corner_slack slow max] [corner_slack slow min] [corner_slack fast min]]
puts [format "eco: before, setup slow %.3f, hold slow %.3f, hold fast %.3f" {*}$before]

# Stop when the routed block already meets timing and the electrical limits, since every repair
# costs a full detailed route and brings antenna misses back. The violations are counted from the
# report, because sta::max_fanout_violation_count stopped this stage with signal 11.
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all -line {\(VIOLATED\)} [utl::redirectStringEnd]]
puts "eco: before, $electrical slew, load and fanout violations"
set clock_misses [clock_slew_misses $eco_clock_slew_max]
set clock_pins_over [tcl::mathop::+ 0 {*}[lmap {net over} $clock_misses { llength $over }]]
puts "eco: before, $clock_pins_over clock pins on [dict size $clock_misses] nets over $eco_clock_slew_max ns (slow)"
if {[tcl::mathfunc::min {*}$before] >= 0.0 && $electrical == 0 && $clock_pins_over == 0} {
    set handle [open $reports_dir/11_eco_summary.txt w]
    puts $handle [format "before setup_slow %.3f hold_slow %.3f hold_fast %.3f" {*}$before]
    puts $handle "electrical_violations 0"
    puts $handle "clock_pins_over 0"
    puts $handle "touched_cells 0"
    close $handle
    puts "eco: nothing to repair"
    write_db $build_dir/11_eco.odb
    exit
}

# Note each cell's master and place, to find what a repair touched
proc cell_state {} {
    global filler_cells
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $filler_cells} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}
proc changed_cell {state inst} {
    set name [$inst getName]
    expr {![dict exists $state $name] || [dict get $state $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}
}
set state [cell_state]

# Delay the clock of registers that miss setup where the paths that they launch, and hold into them,
# leave room. In the seventh run the scheduler's pick and summary registers missed by up to
# 0.31 ns at the end of logic packed into full rows along an SRAM, where upsizing in place pushed
# neighbours up to 113 um away; the paths that those registers launch had 1.07 ns or more to spare.
# Port registers keep their clock, for the port budgets. Each group of registers on one clock net
# gets a chain of buffers until its clock arrives late enough, timed in this session.
proc useful_skew {margin} {
    set block [ord::get_db_block]
    set groups [dict create]
    # A later search frees the path ends of an earlier one, so the misses are listed first
    set misses [lmap path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }]
    puts "eco: [llength $misses] endpoints miss setup before repair"
    foreach miss $misses {
        lassign $miss name slack
        if {![regexp {^(.*)/D$} $name -> inst_name]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
        set need [expr {$margin - $slack}]
        set data [get_pins $inst_name/D]
        set output [get_pins $inst_name/Q]
        if {[llength [find_timing_paths -path_delay max -from $output -to [all_outputs] -group_path_count 1]]} continue
        if {[llength [find_timing_paths -path_delay max -from [all_inputs] -to $data -group_path_count 1]]} continue
        set launch [find_timing_paths -path_delay max -from $output -group_path_count 1]
        if {![llength $launch] || [get_property [lindex $launch 0] slack] < $need + 0.3} continue
        set hold [find_timing_paths -path_delay min -to $data -scenes fast -group_path_count 1]
        if {[llength $hold] && [get_property [lindex $hold 0] slack] < 0.7 * $need} continue
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst_name $need]
    }
    set count 0
    set registers 0
    dict for {net_name members} $groups {
        set loads [lmap member $members { get_pins [lindex $member 0]/CLK }]
        set need [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
        set start [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
        set x 0
        set y 0
        foreach member $members {
            lassign [[[$block findInst [string map {[ \\[ ] \\]} [lindex $member 0]]] findITerm CLK] getAvgXY] found px py
            incr x $px
            incr y $py
        }
        set location [list [expr {$x / [llength $members] / 1000.0}] [expr {$y / [llength $members] / 1000.0}]]
        set net [get_nets $net_name]
        set first [[$block findInst [string map {[ \\[ ] \\]} [lindex $members 0 0]]] findITerm CLK]
        for {set stage 0} {$stage < 6} {incr stage} {
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -location $location \
                -buffer_name skew_${count}_$stage -net_name skew_net_${count}_$stage
            [$first getNet] setSigType CLOCK
            set net [get_nets -of_objects [lindex $loads 0]]
            set delay [expr {[tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]] - $start}]
            if {$delay >= $need} break
        }
        puts [format "eco: clock of %d registers on %s delayed %.3f ns (slow) by %d buffers, %.3f needed" \
            [llength $members] $net_name $delay [expr {$stage + 1}] $need]
        incr registers [llength $members]
        incr count
    }
    puts "eco: useful skew on $registers registers in $count groups"
    list $registers $count
}

# Buffer the drivers of nets over their slew limit on extracted wires
# repair_design sees no wire in this session (EST-0027), so it leaves a net whose slew the wire
# makes. In the eleventh run three sg13g2_nor3_2, the largest NOR3, each drove about 0.33 pF of wire
# to a buffer ahead of a queue bank's data input, at 3.2 ns against the 2.51 ns limit, and missed
# setup by 1.3 ns. A buffer at the driver's output now drives each such wire.
proc buffer_slow_drivers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set added 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name slew]} continue
        if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} continue
        lassign [$inst getLocation] x y
        puts "eco: $name drives [$net getName] at $slew ns, buffered"
        insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_slew_$added -net_name eco_slew_net_$added
        incr added
    }
    return $added
}

# Repair the clock pins' slew first, since it moves their arrivals. Then slew and load, setup,
# then hold, and slew and load again after the hold cells
remove_fillers
global_route -start_incremental
lassign [repair_sink_slew $eco_clock_slew_first] clock_upsized clock_buffers_added
lassign [useful_skew 0.15] skewed_registers skew_groups
set slow_drivers [buffer_slow_drivers]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 85 -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization 85
set_dont_use $hold_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization 85
# Delay cells are for hold repair alone: left free, the repair on the extracted route built fanout
# trees of sg13g2_dlygate4sd3_1 (47 in the fifteenth run's first pass), each timed without wire
set_dont_use $hold_cells

# Put each new delay cell among its loads. Hold repair puts a delay cell at the driver, and its new
# net has no parasitics in this session, so repair times the delay cell as if it drove no wire;
# left at the driver of a long net, it would drive that wire once routed. Among its loads the delay
# cell drives short wires and the driver the long one, as repair assumed. A chain of delay cells
# moves link by link, so the moves repeat until none is left.
proc hold_cells_to_loads {state} {
    global hold_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    for {set round 1} {$round <= 6} {incr round} {
    set moved_now 0
    foreach inst [$block getInsts] {
        if {[dict exists $state [$inst getName]]} continue
        set master [$inst getMaster]
        set is_hold 0
        foreach pattern $hold_cells { if {[string match $pattern [$master getName]]} { set is_hold 1 } }
        if {!$is_hold} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
                set box [$load getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} continue
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [$inst getLocation] x y
        if {abs($cx - $x) + abs($cy - $y) <= 50 * $dbu} continue
        $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        incr moved_now
    }
    incr moved $moved_now
    if {!$moved_now} break
    }
    puts "eco: $moved new delay cells moved among their loads"
    return $moved
}
set hold_cells_moved [hold_cells_to_loads $state]

# Diodes for any SRAM pin or SRAM-driven gate that repair left without one, after moving those
# that repair left guarding nothing
rehome_macro_diodes [macro_diode_targets]
set diodes_added [guard_macro_pins]

# Lock the cells that repair left alone, except those within 10 um across and one row up or down of
# a new or resized cell, so that legalizing moves new and resized cells and makes room among their
# neighbours. With every other cell locked, the seventh run's legalizing moved a resized gate
# 170.8 um and nine more 29 to 97 um from where repair had sized them, which put three scheduler
# paths from -0.31 ns before the ECO to -0.463 ns at sign-off. With these neighbours free, no
# resized cell moved more than 11.5 um in trials on that database; with only the same row free,
# 61 um. A wider window (15 um, two rows) freed 5,998 cells and its route converged slowly.
proc legalize_near_changes {state} {
    global filler_cells
    set block [ord::get_db_block]
    set bin 20000
    set changed_bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $filler_cells || ![changed_cell $state $inst]} continue
        lassign [$inst getLocation] x y
        dict lappend changed_bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
    }
    set locked {}
    set freed 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [changed_cell $state $inst]} continue
        lassign [$inst getLocation] x y
        set near 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]"
                if {![dict exists $changed_bins $key]} continue
                foreach point [dict get $changed_bins $key] {
                    if {abs([lindex $point 0] - $x) <= 10000 && abs([lindex $point 1] - $y) <= 3780} { set near 1; break }
                }
                if {$near} break
            }
            if {$near} break
        }
        if {$near} { incr freed; continue }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "eco: [llength $locked] cells locked, $freed neighbours of changed cells free to move"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    return $freed
}
set freed [legalize_near_changes $state]

# Report how far legalizing took the changed cells from where repair put them
set farthest 0.0
set far_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name]} continue
    lassign [dict get $state $name] master location
    if {$master eq [[$inst getMaster] getName]} continue
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 10.0} { lappend far_cells [format "%s %.1f" $name $distance] }
}
puts [format "eco: resized cells moved at most %.1f um by legalizing; over 10 um: %s" $farthest $far_cells]

# Take the wires off every net of a new, resized or moved cell, so that the router connects them again
proc touched_nets {state} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![changed_cell $state $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}
proc take_wires_off {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
    }
    return $count
}
set touched_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells && [changed_cell $state $inst]} { incr touched_cells }
}
set touched [touched_nets $state]
# with the nets whose diodes were moved or taken out
dict for {name net} $::diode_touched_nets { if {$net ni $touched} { lappend touched $net } }
set ::diode_touched_nets [dict create]
puts "eco: $touched_cells cells added, resized or moved, [llength $touched] nets touched"
set unwired [take_wires_off $touched]
global_connect
global_route -end_incremental
puts "eco: wires taken off $unwired nets"

# Take the wires off every net whose stored route ends a segment with an explicit extension,
# which the router writes at SRAM pins and ports. It can't read them back (DRT-1010,
# non-orthogonal wire): in the seventh run it stopped on 260 of them in four tries, 54 to 82 a
# try and about 4 minutes each, and all of them were among the 4,435 nets with such an end.
proc extension_nets {} {
    global reports_dir
    set block [ord::get_db_block]
    set def $reports_dir/11_eco_wires.def
    write_def $def
    set found [dict create]
    set handle [open $def]
    set in_nets 0
    set name ""
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            if {[string match "NETS *" $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} continue
        if {[regexp {\(\s*[-\d*]+\s+[-\d*]+\s+-?\d+\s*\)} $line]} { dict set found $name 1 }
    }
    close $handle
    file delete $def
    set nets {}
    foreach name [dict keys $found] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "eco: net $name of the DEF is not in the database" }
        lappend nets $net
    }
    return $nets
}
set extension_unwired [take_wires_off [extension_nets]]
puts "eco: wires taken off $extension_unwired more nets with extended ends"

# Fill, connect supplies and route the changed nets. The router reads every other net's wires
# back as they are. Where it still can't (DRT-1010 on a wire it can't read, or DRT-1231 on a pin
# left without an access point), those nets lose their wires too and the route starts again.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
filler_placement $filler_cells
global_connect
check_placement -verbose
proc route_changes {label} {
    global reports_dir block
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        set start [clock seconds]
        set failed [catch {tee -variable text [list detailed_route -output_drc $reports_dir/11_eco_drc.rpt -verbose 1]} message]
        puts "eco: $label route, attempt $attempt, [expr {[clock seconds] - $start}] s"
        if {!$failed} { return }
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
        if {![dict size $nets]} { error "eco: detailed route stopped: $message" }
        puts "eco: router stopped ($message), wires taken off [take_wires_off [dict values $nets]] more nets: [dict keys $nets]"
        global rerouted_extra
        incr rerouted_extra [dict size $nets]
    }
    error "eco: detailed route still stopping after 6 attempts"
}
set rerouted_extra 0
set route_start [clock seconds]
route_changes changes

# Time the routed changes on extracted wires and repair what the estimates missed. Nets made above
# are timed without wires, so in the eighth run the hold cells ahead of an SRAM whose clock pin got
# a slew buffer were too few (-0.028 ns at sign-off on a queue table bank), and two hold cells
# drove long wires to SRAM inputs over their slew limit. Hold and the electrical limits are
# repaired again here on the extracted route, together with the antennas, in up to two more routes.
# Hold is repaired with delay cells at each endpoint that misses (flow/hold_local.tcl), since a
# delay cell that repair_timing puts at the driver of a long net drives that net once routed.
# Setup is left as the first pass made it, since resizing here moves neighbours again.
proc extract_routed {label} {
    global build_dir
    write_db $build_dir/11_eco_$label.odb
    set ::env(EXTRACT_ODB) $build_dir/11_eco_$label.odb
    set ::env(EXTRACT_SPEF) $build_dir/11_eco_$label
    exec openroad -no_init -exit flow/extract.tcl >& $build_dir/logs/11_eco_extract_$label.log
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/11_eco_${label}_$corner.spef }
}
# Fanout is left out here: the flow counts 10 loads on an enqueue FIFO leaf buffer, where sign-off
# counts 5 against the limit of 8, and no repair changes a clock net's fanout.
proc electrical_misses {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    regexp -all -line {\(VIOLATED\)} [utl::redirectStringEnd]
}
# The route moves clock wires too. In the eleventh run, clock pins that met the limit before the
# ECO read up to 0.254 ns at the slow corner after it (208 ps typical, against 150 ps); in the
# twelfth, registers that the ECO left alone went from 0.155 to 0.199 ns when their leaf net was
# routed again. Each pass extracts the route, and while hold, the electrical limits, antennas or
# clock pins miss, repairs them and routes again, twice at most.
set second_cells 0
set second_nets 0
set hold_local_added 0
set hold_local_left 0
set routed_clock_upsized 0
set routed_clock_buffers 0
set repair_passes 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set label [expr {$pass == 1 ? "routed" : "routed_$pass"}]
    extract_routed $label
    set checked [list [corner_slack slow max] [corner_slack slow min] [corner_slack fast min]]
    set checked_electrical [electrical_misses]
    set checked_antennas [check_antennas]
    set checked_clock_misses [clock_slew_misses $eco_clock_slew_max]
    set checked_clock_pins [tcl::mathop::+ 0 {*}[lmap {net over} $checked_clock_misses { llength $over }]]
    puts [format "eco: %s, setup slow %.3f, hold slow %.3f, hold fast %.3f" $label {*}$checked]
    puts "eco: $label, $checked_electrical slew, load and fanout violations, $checked_antennas antenna nets"
    puts "eco: $label, $checked_clock_pins clock pins on [dict size $checked_clock_misses] nets over $eco_clock_slew_max ns (slow)"
    if {$pass == 1} {
        set routed $checked
        set routed_electrical $checked_electrical
        set routed_antennas $checked_antennas
        set routed_clock_pins $checked_clock_pins
    }
    if {[lindex $checked 1] >= $hold_margin && [lindex $checked 2] >= $hold_margin && $checked_electrical == 0
        && $checked_antennas == 0 && $checked_clock_pins == 0} break
    if {$pass == 3} {
        puts "eco: misses left after $repair_passes repair passes on the routed database"
        break
    }

    incr repair_passes
    set second_state [cell_state]
    remove_fillers
    if {$checked_antennas > 0} { repair_antennas $antenna_diode -iterations 1 -ratio_margin 10 }
    global_route -start_incremental
    lassign [repair_sink_slew $eco_clock_slew_max] upsized buffers
    incr routed_clock_upsized $upsized
    incr routed_clock_buffers $buffers
    incr slow_drivers [buffer_slow_drivers]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    lassign [hold_cells_at_endpoints $hold_margin $eco_setup_margin] cells repaired left ports
    incr hold_local_added $cells
    set hold_local_left $left
    # output ports that miss hold go to repair_timing, whose delay cell then stands at the driver
    if {$ports > 0} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $hold_margin -max_utilization 85
        set_dont_use $hold_cells
        incr hold_cells_moved [hold_cells_to_loads $second_state]
    }
    rehome_macro_diodes [macro_diode_targets]
    incr diodes_added [guard_macro_pins]
    legalize_near_changes $second_state
    set pass_cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $filler_cells && [changed_cell $second_state $inst]} { incr pass_cells }
    }
    set pass_touched [touched_nets $second_state]
    dict for {name net} $::diode_touched_nets { if {$net ni $pass_touched} { lappend pass_touched $net } }
    set ::diode_touched_nets [dict create]
    set pass_nets [take_wires_off $pass_touched]
    incr second_cells $pass_cells
    incr second_nets $pass_nets
    global_connect
    global_route -end_incremental
    puts "eco: routed repair $repair_passes, $pass_cells cells added, resized or moved, wires taken off $pass_nets nets"
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    route_changes "repairs $repair_passes"
}

# Repair the antennas on what was rerouted: take out the fill, put diodes in, fill and route again
set antenna_before [check_antennas -report_file $reports_dir/11_eco_antennas_before.txt]
puts "eco: $antenna_before nets over the antenna ratio after the route"
set antenna_rounds 0
set antenna_left $antenna_before
while {$antenna_left > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    remove_fillers
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    route_changes "antenna $antenna_rounds"
    set antenna_left [check_antennas]
    puts "eco: $antenna_left nets over the antenna ratio after antenna round $antenna_rounds"
}
set route_seconds [expr {[clock seconds] - $route_start}]
set violations 0
if {[file exists $reports_dir/11_eco_drc.rpt]} {
    set handle [open $reports_dir/11_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set antenna_nets [check_antennas -report_file $reports_dir/11_eco_antennas.txt]
lassign [macro_diode_misses] diode_targets diode_misses diode_farthest

set handle [open $reports_dir/11_eco_summary.txt w]
puts $handle [format "before setup_slow %.3f hold_slow %.3f hold_fast %.3f" {*}$before]
puts $handle "electrical_violations $electrical"
puts $handle "clock_pins_over $clock_pins_over"
puts $handle "clock_drivers_upsized $clock_upsized"
puts $handle "clock_buffers_added $clock_buffers_added"
puts $handle "skewed_registers $skewed_registers"
puts $handle "skew_groups $skew_groups"
puts $handle "neighbours_free $freed"
puts $handle [format "resized_moved_max_um %.1f" $farthest]
puts $handle "touched_cells $touched_cells"
puts $handle [format "routed setup_slow %.3f hold_slow %.3f hold_fast %.3f" {*}$routed]
puts $handle "routed_electrical_violations $routed_electrical"
puts $handle "routed_antenna_nets $routed_antennas"
puts $handle "slow_drivers_buffered $slow_drivers"
puts $handle "routed_clock_pins_over $routed_clock_pins"
puts $handle "routed_clock_drivers_upsized $routed_clock_upsized"
puts $handle "routed_clock_buffers_added $routed_clock_buffers"
puts $handle "routed_repair_passes $repair_passes"
puts $handle [format "checked setup_slow %.3f hold_slow %.3f hold_fast %.3f" {*}$checked]
puts $handle "checked_electrical_violations $checked_electrical"
puts $handle "checked_clock_pins_over $checked_clock_pins"
puts $handle "routed_repair_cells $second_cells"
puts $handle "routed_repair_nets $second_nets"
puts $handle "touched_nets [llength $touched]"
puts $handle "rerouted_nets [expr {$unwired + $extension_unwired + $rerouted_extra}]"
puts $handle "rerouted_touched $unwired"
puts $handle "rerouted_extended_ends $extension_unwired"
puts $handle "rerouted_after_stops $rerouted_extra"
puts $handle "route_seconds $route_seconds"
puts $handle "router_violations $violations"
puts $handle "antenna_nets_before_repair $antenna_before"
puts $handle "antenna_rounds $antenna_rounds"
puts $handle "antenna_nets $antenna_nets"
puts $handle "macro_diodes_added $diodes_added"
puts $handle "hold_cells_moved $hold_cells_moved"
puts $handle "routed_hold_cells_at_endpoints $hold_local_added"
puts $handle "routed_hold_endpoints_left $hold_local_left"
puts $handle "macro_diode_targets $diode_targets"
puts $handle "macro_diode_misses $diode_misses"
puts $handle [format "macro_diode_farthest_um %.1f" $diode_farthest]
close $handle
puts "eco: [string trim [exec cat $reports_dir/11_eco_summary.txt]]"
write_db $build_dir/11_eco.odb
