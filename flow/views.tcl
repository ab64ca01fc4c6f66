# PTM hand-off views
source flow/setup.tcl
source flow/annotation.tcl
set view $::env(VIEW)
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : $build_dir}]
set views_sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$build_dir/views/func_views.sdc"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
file mkdir $handoff_dir
puts "views: $view from $final_dir/final.odb"

# Abstract
if {$view eq "abstract"} {
    set_thread_count $flow_threads
    read_db $final_dir/final.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set notch_x [expr {[$die xMax] / 2}]
    set notch_y [expr {[$die yMax] / 2}]

    # Free the notch for the packet buffer. The block keeps its own router out with obstructions on
    # Metal1 to TopMetal1, which the abstract would otherwise pass on to the chip.
    set freed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
            odb::dbObstruction_destroy $obstruction
            incr freed
        }
    }
    puts "views: $freed notch obstructions left out of the abstract"

    # Give the L outline on the overlap layer, so that the chip can place into the notch
    set overlap [[ord::get_db_tech] findLayer OVERLAP]
    odb::dbObstruction_create $block $overlap [$die xMin] [$die yMin] [$die xMax] $notch_y
    odb::dbObstruction_create $block $overlap [$die xMin] $notch_y $notch_x [$die yMax]

    write_abstract_lef $handoff_dir/$design.lef
    puts "views: abstract in $handoff_dir/$design.lef"
    exit
}

# Corner libraries. The SRAMs have no view at -40 C, so the fast corner takes theirs at -55 C.
switch $view {
    slow {
        set corner slow_1p08V_125C
        set spef $final_dir/final_slow.spef
        set libs [concat [list $cell_lib_slow] $sram_libs_slow]
    }
    typ {
        set corner typ_1p20V_25C
        set spef $final_dir/final.spef
        set libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach master $sram_masters { lappend libs $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
    }
    fast {
        set corner fast_1p32V_m40C
        set spef $final_dir/final_fast.spef
        set libs [concat [list $cell_lib_fast] $sram_libs_fast]
    }
    default { error "views: no corner $view" }
}

# Refuse a driving cell on the ports. write_timing_model would count it into every arc of the
# model, and the chip adds its own driver in front.
set handle [open $views_sdc]
set constraints [read $handle]
close $handle
if {[regexp -line {^\s*set_driving_cell\s.*$} $constraints line]} {
    error "views: $views_sdc sets a driving cell ($line)"
}

# Load one corner
set_thread_count $flow_threads
foreach lib $libs { read_liberty $lib }
read_db $final_dir/final.odb
set block [ord::get_db_block]
read_spef $spef
set ::clock_tree_built 1
read_constraints $views_sdc
set_propagated_clock [all_clocks]

# Stop on a SPEF that misses part of the netlist
set unannotated [unannotated_loaded_drivers]
if {$unannotated eq ""} {
    error "views: no parasitic annotation report"
}
set nets [llength [$block getNets]]
if {$unannotated > 0.01 * $nets} {
    error "views: $unannotated drivers with loads have no parasitics in $spef, more than 1% of $nets nets"
}

# Write the model
set library ${design}_$corner
set model $handoff_dir/$library.lib
write_timing_model -library_name $library -cell_name $design $model

# Turn the supply ports into pg_pins. write_timing_model writes them as signal inputs, which would
# disagree with the abstract's power pins.
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "views: $model has no nominal voltage" }
set voltage_map ""
foreach bterm [$block getBTerms] {
    switch [$bterm getSigType] {
        POWER { set type primary_power; set level $voltage }
        GROUND { set type primary_ground; set level 0.0 }
        default { continue }
    }
    set name [$bterm getName]
    set pg_pin "pg_pin($name) \{\n      pg_type : $type;\n      voltage_name : $name;\n    \}"
    if {[regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pg_pin text] != 1} {
        error "views: $model has no single pin $name"
    }
    append voltage_map "  voltage_map($name, $level);\n"
}
regsub {(nom_voltage[^\n]*\n)} $text "\\1$voltage_map" text
set handle [open $model w]
puts -nonewline $handle $text
close $handle

# Match the model's pins and directions to the ports
set problems {}
set pins [dict create]
foreach {-> name direction} [regexp -all -inline {\n\s*pin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
    dict set pins $name $direction
}
set pin_count [dict size $pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {![dict exists $pins $name]} {
        lappend problems "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
        lappend problems "$name is [dict get $pins $name], the port is $direction"
    }
    dict unset pins $name
}
foreach name [dict keys $pins] { lappend problems "$name is no port" }
if {[llength $problems]} {
    error "views: $model disagrees with the ports: [lrange $problems 0 9]"
}
puts "views: $view model in $model ($pin_count pins, $unannotated drivers with loads and without parasitics)"
