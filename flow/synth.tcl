# PTM synthesis
yosys -import
source flow/setup.tcl

set rtl_files $::env(RTL_FILES)
set rtl_incs {}
if {[info exists ::env(RTL_INCS)]} { set rtl_incs $::env(RTL_INCS) }

# Read cells and macros as black boxes
read_liberty -lib $cell_lib_slow
foreach lib $sram_libs_slow { read_liberty -lib $lib }

# Elaborate the RTL
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach dir $rtl_incs { lappend slang_args -I $dir }
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Flatten and run generic synthesis
synth -flatten -top $design -run :fine
synth -top $design -run fine:check
opt -purge

# Name flip-flops after their outputs, so registers keep RTL names
splitnets
yosys rename -wire t:*DFF*

# Map registers and logic to the slow library
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib_slow {*}$dont_use_args
opt

# Map for delay at the tighter period, against the port driver and a light load. ABC adds no
# buffers, since the floorplan would drop them again.
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
set abc_delay "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
abc -liberty $cell_lib_slow {*}$dont_use_args -constr $constraint_file \
    -D [expr {int($synth_period * 1000)}] -script $abc_delay

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Check and write the netlist
tee -o $reports_dir/synth_check.txt check
check -assert -mapped
tee -o $reports_dir/synth_stat.txt stat -liberty $cell_lib_slow {*}[concat {*}[lmap lib $sram_libs_slow {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Count cells, buffers and ties aside
set counts [dict create total 0 macros 0 buffers 0 ties 0 inverters 0 flops 0 clock_gates 0]
set handle [open $reports_dir/synth_stat.txt]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s+(\d+)\s+\S+\s+((?:sg13g2_|RM_IHPSG13_)\S+)$} $line -> count cell]} continue
    dict incr counts total $count
    switch -glob $cell {
        RM_IHPSG13_* { dict incr counts macros $count }
        sg13g2_buf_* { dict incr counts buffers $count }
        sg13g2_tie* { dict incr counts ties $count }
        sg13g2_inv_* { dict incr counts inverters $count }
        sg13g2_*df* { dict incr counts flops $count }
        sg13g2_*gcp_* { dict incr counts clock_gates $count }
    }
}
close $handle
set logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]
set handle [open $reports_dir/synth_cells.txt w]
puts $handle [format "%-12s %8s" kind cells]
dict for {kind count} $counts { puts $handle [format "%-12s %8d" $kind $count] }
puts $handle [format "%-12s %8d" logic $logic]
close $handle
puts "synth: [dict get $counts total] cells, $logic logic cells (buffers and ties aside), [dict get $counts flops] flops"
