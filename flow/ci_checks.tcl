# PTM flow checks for CI
source flow/setup.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/5_place_global.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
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

puts "ci_checks: $odb with $sdc"
open_stage $odb
set block [ord::get_db_block]

# Constraints that match nothing
set problems {}
if {[catch {read_constraints $sdc} message]} { lappend problems $message }
verdict constraints $problems

# Unconstrained endpoints and unclocked registers. Endpoints reached only from an asynchronous input
# are timed by its set_max_delay, which check_setup does not count, so look for such a path first.
estimate_wires
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [string trim [utl::redirectStringEnd]]
set problems {}
set bounded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "Warning:*unconstrained endpoints*" $line]} continue
    if {[string match "  *" $line] && [llength [set pins [get_pins -quiet $name]]] == 1} {
        set paths [find_timing_paths -to $pins -path_delay max]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e30} { incr bounded; continue }
    }
    lappend problems $line
}
verdict timing_setup $problems " ($bounded endpoints bounded by set_max_delay alone)"

# Macros inside the die, on the grid, clear of each other and of the notch
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set notch [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}] [$die xMax] [$die yMax]]
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}
}
set problems {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend problems "$name is not placed" }
    foreach value $box { if {$value % $grid} { lappend problems "$name is off the [expr {$grid / 1000.0}] um grid"; break } }
    lassign $box x1 y1 x2 y2
    if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} { lappend problems "$name leaves the die" }
    if {[overlap $box $notch]} { lappend problems "$name reaches into the notch" }
    foreach {other other_box} $boxes {
        if {[overlap $box $other_box]} { lappend problems "$name overlaps $other" }
    }
    lappend boxes $name $box
}
if {![llength $boxes]} { lappend problems "no macros found" }
verdict macros $problems

# Supplies connected. Cells are not on rows before detailed placement, so judge the grid and macros.
set problems {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend problems "$net: $message" }
}
verdict power_grid $problems

if {$failures} {
    puts "ci_checks: $failures checks failed"
    exit 1
}
puts "ci_checks: all checks passed"
