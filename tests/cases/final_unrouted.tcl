# expect: FAIL wiring
# Strip the wires of one scan net and take out one fill cell
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set net [$block findNet scan_in_buffered_0]
odb::dbWire_destroy [$net getWire]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst; break }
}
puts "bad case: [$net getName] unrouted, one fill cell removed"
write_db $::env(BAD_OUT)
