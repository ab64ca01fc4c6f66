# PTM scan flop replacement
source flow/setup.tcl
open_stage $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} { error "scan: port scan_en drives no net" }

# Swap each flop for its scan twin by hand, since scan_replace crashes on IHP once a grid exists.
# The scan input is tied to the flop's own output until the chains are stitched after placement.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        if {[string match sg13g2_*df* $master_name] && ![string match sg13g2_sdf* $master_name]} {
            lappend left "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $enable_net
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block ${name}_scan_q]
        [$twin findITerm Q] connect [dict get $nets Q]
    }
    [$twin findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
if {[llength $left]} { error "scan: flops without a scan twin: [join $left {, }]" }
puts "scan: $swapped flops replaced, scan enable on [$enable_net getName]"

write_db $build_dir/3_scan.odb
