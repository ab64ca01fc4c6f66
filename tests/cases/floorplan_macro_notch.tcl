# expect: FAIL notch
# Move one queue bank into the notch
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} { set macro $inst; break }
}
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$die xMax] * 3 / 4}] [expr {[$die yMax] * 3 / 4}]
$macro setPlacementStatus FIRM
puts "bad case: [$macro getName] moved into the notch"
write_db $::env(BAD_OUT)
