# expect: FAIL power_grid
# Cut the Metal5 straps that reach one service bank's supply pins
read_db $::env(BAD_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} { set macro $inst; break }
}
set bank [$macro getBBox]
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= [$bank xMin] || [$box xMin] >= [$bank xMax]} continue
            if {[$box yMax] <= [$bank yMin] || [$box yMin] >= [$bank yMax]} continue
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "bad case: $removed supply shapes over [$macro getName] removed"
write_db $::env(BAD_OUT)
