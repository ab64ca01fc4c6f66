# expect: FAIL pins
# Move one client port onto the outer north edge
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm cli_tx_valid] getBPins] 0]
foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
set x [expr {[$die xMax] / 4}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal2] [expr {$x - 100}] [expr {[$die yMax] - 1000}] [expr {$x + 100}] [$die yMax]
puts "bad case: cli_tx_valid moved to the north edge"
write_db $::env(BAD_OUT)
