# expect: FAIL constraints
# Name a port that the design does not have
set handle [open $::env(BAD_SDC) a]
puts $handle {set_false_path -hold -from [get_ports no_such_port]}
close $handle
read_db $::env(BAD_IN)
write_db $::env(BAD_OUT)
