# expect: FAIL tracks
# Move one queue bank up by 0.2 um, off the Metal3 tracks
read_db $::env(BAD_IN)
set inst [[ord::get_db_block] findInst {u_queue0_tbl.g_bank\[0\].u_sram.g_w48.u_macro}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 200}]
$inst setPlacementStatus LOCKED
puts "bad case: [$inst getName] moved up by 0.2 um"
write_db $::env(BAD_OUT)
