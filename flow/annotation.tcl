# PTM parasitic annotation count

# Drivers without parasitics whose nets have a load. The tree's dummy loads and unused input
# bits drive nets without loads, which extraction leaves out, so they are not counted. Returns ""
# when the annotation report is missing.
proc unannotated_loaded_drivers {} {
    set block [ord::get_db_block]
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::redirectStringEnd]
    set names {}
    set listing 0
    set found 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set listing 1
            set found 1
        } elseif {[string match Found* $line]} {
            set listing 0
        } elseif {$listing && [string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    if {!$found} { return "" }
    set loaded 0
    foreach name $names {
        # A name that can't be found counts as loaded; a pin found without a net has no load
        set found 0
        set net NULL
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            set found 1
            set net [$bterm getNet]
        } elseif {[regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
                set found 1
                set net [[$inst findITerm $term_name] getNet]
            }
        }
        if {!$found} { incr loaded; continue }
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        foreach other [$net getBTerms] { if {[$other getIoType] eq "OUTPUT"} { incr loads } }
        if {$loads} { incr loaded }
    }
    return $loaded
}
