# PTM final layout checks
source flow/setup.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final.odb"}]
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

puts "final_checks: $odb"
if {![file exists $odb]} { puts "FAIL inputs: $odb is missing"; exit 1 }
open_stage $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every instance placed and legal
set problems {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { lappend problems "[$inst getName] is not placed" }
}
if {[catch {check_placement} message]} { lappend problems $message }
verdict placement $problems

# Rows filled, so that every row's wells and rails run through
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] in $filler_cells} { incr fill }
}
set gap [expr {($row_area - $cell_area) / $dbu / $dbu}]
set problems {}
if {$gap > 0.01} { lappend problems [format "%.2f um2 of the rows hold no cell" $gap] }
verdict fill $problems " ($fill fill cells)"

# Every signal net with a driver and a load has wires
set problems {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend problems "[$net getName] has no wires"
    } else {
        incr routed
    }
}
verdict wiring $problems " ($routed nets)"

# Supplies reach every cell
set problems {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend problems "$net: $message" }
}
verdict power_grid $problems

if {$failures} {
    puts "final_checks: $failures checks failed"
    exit 1
}
puts "final_checks: all checks passed"
