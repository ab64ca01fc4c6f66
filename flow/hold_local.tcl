# Hold repair on the extracted route, one endpoint at a time, with the delay cells at the endpoint.
#
# repair_timing -hold puts its delay cell at the driver and moves every load that misses behind it.
# On the routed database the new net has no parasitics (EST-0027), so the delay cell is timed as if
# it drove no wire; where the loads lie at the far end of a long net, the delay cell would drive
# that wire once routed, at several times the slew and delay that repair saw.
#
# Here each endpoint that misses hold gets its own delay cells, placed at the endpoint: the delay
# cell drives a wire of a few microns, which is what the timer assumes, and the driver keeps the
# long wire that the extraction gave it. A cell grows only while the endpoint keeps the setup
# reserve at the slow corner; where not even the smallest fits, a buffer stands in its place and
# the endpoint is listed as left.

# Delay cells from the shortest delay up
set hold_local_count 0
set hold_local_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# What stands in for a delay cell that the setup reserve can't afford
set hold_local_stand_in sg13g2_buf_2

# The database pin of a timing pin; the database escapes the brackets in instance names
proc hold_local_iterm {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst_name [string map [list "\[" "\\\[" "\]" "\\\]"] [string range $name 0 [expr {$slash - 1}]]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { return "" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { return "" }
    return $iterm
}

# Put a delay cell in front of one endpoint and return it, found as the endpoint's new driver
proc hold_local_insert {cell pin iterm x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer_name hold_local_[incr ::hold_local_count]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $cell} {
            return [$other getInst]
        }
    }
    error "hold_local: no $cell in front of [get_full_name $pin] after insert_buffer"
}

# Returns {cells_added endpoints_repaired endpoints_left ports_left}
proc hold_cells_at_endpoints {margin reserve} {
    global hold_local_cells hold_local_stand_in
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    set repaired 0
    set left {}
    set ports 0
    set seen 0
    set given_up [dict create]
    # A delay cell changes its net's load, so an endpoint can drop under the margin after the
    # endpoints of its round are repaired: up to three rounds
    for {set round 1} {$round <= 3} {incr round} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $given_up $name]} { dict set ends $name 1 }
    }
    if {![dict size $ends]} break
    incr seen [dict size $ends]
    foreach name [dict keys $ends] {
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            # an output port: no cell of this kind goes in front of a port
            lappend left [list $name port]
            dict set given_up $name 1
            incr ports
            continue
        }
        set outcome ""
        for {set step 0} {$step < 6} {incr step} {
            set pin [get_pins $name]
            set hold [get_property $pin slack_min]
            if {$hold >= $margin} { set outcome repaired; break }
            set iterm [hold_local_iterm $pin]
            if {$iterm eq ""} { set outcome "no database pin"; break }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            # the smallest delay cell first, then larger ones in its place while the endpoint
            # keeps the setup reserve; cells are swapped in place rather than taken out, since
            # taking a cell out by the database left the timer's levels out of step (STA-2300)
            set inst [hold_local_insert [lindex $hold_local_cells 0] $pin $iterm $x $y]
            incr added
            set inst_name [$inst getName]
            if {[get_property [get_pins $name] slack_max] < $reserve} {
                # not even the smallest fits: a buffer takes its place, and the endpoint is left
                replace_cell $inst_name $hold_local_stand_in
                set outcome [format "setup %.3f, hold %.3f" [get_property [get_pins $name] slack_max] \
                                 [get_property [get_pins $name] slack_min]]
                break
            }
            set size 0
            while {[get_property [get_pins $name] slack_min] < $margin
                   && $size + 1 < [llength $hold_local_cells]} {
                replace_cell $inst_name [lindex $hold_local_cells [incr size]]
                if {[get_property [get_pins $name] slack_max] < $reserve} {
                    replace_cell $inst_name [lindex $hold_local_cells [incr size -1]]
                    break
                }
            }
            if {[get_property [get_pins $name] slack_min] < $margin && $size + 1 < [llength $hold_local_cells]} {
                # a larger cell breaks the reserve, so a chain would too
                set outcome [format "setup %.3f, hold %.3f" [get_property [get_pins $name] slack_max] \
                                 [get_property [get_pins $name] slack_min]]
                break
            }
        }
        if {$outcome eq ""} {
            set outcome [expr {[get_property [get_pins $name] slack_min] >= $margin ? "repaired" : "six cells"}]
        }
        if {$outcome eq "repaired"} {
            incr repaired
        } else {
            lappend left [list $name $outcome]
            dict set given_up $name 1
        }
    }
    }
    puts "eco: hold at endpoints, $seen endpoints under $margin ns, $added delay cells, $repaired repairs, [llength $left] left"
    foreach item $left { puts "eco: hold left at [lindex $item 0] ([lindex $item 1])" }
    list $added $repaired [llength $left] $ports
}
