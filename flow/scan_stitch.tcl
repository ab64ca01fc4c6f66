# PTM scan chain stitching
source flow/setup.tcl
open_stage $build_dir/6_place_detail.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            if {[set input [$inst findITerm $pin]] ne "NULL"} break
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Sort by position along a Hilbert curve over the die, so that cut pieces stay compact
proc hilbert_index {x y order} {
    set index 0
    set top [expr {(1 << $order) - 1}]
    for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
        set rx [expr {($x & $side) > 0}]
        set ry [expr {($y & $side) > 0}]
        incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$top - $x}]
                set y [expr {$top - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
set die [$block getDieArea]
set curve_order 10
set cell_size [expr {max([$die dx], [$die dy]) / double(1 << $curve_order) + 1}]
proc curve_position {inst} {
    global cell_size curve_order
    set box [$inst getBBox]
    set x [expr {int(([$box xMin] + [$box xMax]) / 2 / $cell_size)}]
    set y [expr {int(([$box yMin] + [$box yMax]) / 2 / $cell_size)}]
    hilbert_index $x $y $curve_order
}

# Collect scan flops by clock domain
set domains [dict create clk {} mgmt_clk {}]
set stray {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        lappend stray "[$inst getName] ($root)"
        continue
    }
    dict lappend domains $root [list [curve_position $inst] $inst]
}
if {[llength $stray]} { error "scan_stitch: flops on no known clock: [join [lrange $stray 0 9] {, }]" }
dict for {clock entries} $domains { puts "scan_stitch: [llength $entries] flops on $clock" }

# Cut the clk flops into seven pieces of equal length along the curve, mgmt_clk flops make the eighth
set clk_chains 7
set clk_flops {}
foreach entry [lsort -integer -index 0 [dict get $domains clk]] { lappend clk_flops [lindex $entry 1] }
set chains {}
set total [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $total / $clk_chains}]
    set last [expr {($chain + 1) * $total / $clk_chains - 1}]
    lappend chains [list clk [lrange $clk_flops $first $last]]
}
set mgmt_flops {}
foreach entry [lsort -integer -index 0 [dict get $domains mgmt_clk]] { lappend mgmt_flops [lindex $entry 1] }
lappend chains [list mgmt_clk $mgmt_flops]

# Move a synchronizer's first stage away from the end of a chain. Its output would otherwise reach
# scan_out, which breaks the synchronizer's single fanout in functional mode.
proc first_stage {inst} { string match {*.stage1*} [$inst getName] }
set reordered {}
foreach entry $chains {
    lassign $entry clock flops
    set end [expr {[llength $flops] - 1}]
    while {$end >= 0 && [first_stage [lindex $flops $end]]} { incr end -1 }
    if {$end < 0} { error "scan_stitch: a $clock chain holds only first stages" }
    if {$end < [llength $flops] - 1} {
        set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
    }
    lappend reordered [list $clock $flops]
}
set chains $reordered

# Put a buffer next to a port, for the legalizer to settle
set port_buffer sg13g2_buf_4
proc port_buffer {name port} {
    global block db port_buffer
    set inst [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
    set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 10000, [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 10000, [$pin_box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Stitch each chain from its buffered scan input to its buffered scan output
set stitched 0
set index 0
foreach entry $chains {
    lassign $entry clock flops
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_stitch: no scan port for chain $index" }

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $in_net
    }
    set in_buffer [port_buffer "scan_in_buffer_$index" $scan_in]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$in_buffer findITerm X] connect $previous

    foreach flop $flops {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$flop findITerm Q] getNet]
        incr stitched
    }

    # Drop the tie cell that held the scan output low
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $scan_out connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tielo [[$inst getMaster] getName]]} {
            error "scan_stitch: scan_out\[$index\] is driven by [$inst getName], not a tie cell"
        }
        odb::dbInst_destroy $inst
    }
    set out_buffer [port_buffer "scan_out_buffer_$index" $scan_out]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    incr index
}
puts "scan_stitch: $stitched flops in $index chains"

# Record each chain in shift order
set report [open $reports_dir/scan_chains.txt w]
set index 0
foreach entry $chains {
    lassign $entry clock flops
    set first [[lindex $flops 0] getName]
    set last [[lindex $flops end] getName]
    puts $report "chain $index clock $clock flops [llength $flops] in scan_in\[$index\] out scan_out\[$index\]"
    puts "scan_stitch: chain $index on $clock, [llength $flops] flops, $first to $last"
    foreach flop $flops { puts $report "    [$flop getName]" }
    incr index
}
close $report

# Legalize the port buffers
global_connect
detailed_placement
check_placement -verbose

write_db $build_dir/7_scan_stitch.odb
