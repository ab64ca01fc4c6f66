# expect: FAIL chains
# Stitch two flops behind scan_in[0] and leave the chain without a scan output
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
    if {[llength $flops] == 2} break
}
lassign $flops first second
set scan_in [[$block findBTerm {scan_in[0]}] getNet]
[$first findITerm SCD] disconnect
[$first findITerm SCD] connect $scan_in
[$second findITerm SCD] disconnect
[$second findITerm SCD] connect [[$first findITerm Q] getNet]
puts "bad case: scan_in\[0\] -> [$first getName] -> [$second getName], no scan output"
write_db $::env(BAD_OUT)
