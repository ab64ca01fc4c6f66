# expect: FAIL macros
# Stack one selector bank on top of its neighbour
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} { lappend banks $inst }
}
lassign $banks first second
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
puts "bad case: [$second getName] placed on [$first getName]"
write_db $::env(BAD_OUT)
