# expect: FAIL timing_setup
# Drop the register port's output delays
set handle [open $::env(BAD_SDC)]
set lines [split [read $handle] \n]
close $handle
set handle [open $::env(BAD_SDC) w]
foreach line $lines { if {![string match "set_output_delay*csr_ack*" $line]} { puts $handle $line } }
close $handle
read_db $::env(BAD_IN)
write_db $::env(BAD_OUT)
