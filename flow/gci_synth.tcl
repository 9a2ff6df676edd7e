# Chip synthesis

yosys -import
source [file join [file dirname [info script]] gci_settings.tcl]
file mkdir $build_dir/reports

# Read kit cells, pads and macros as black boxes
foreach lib $libs(slow) {
  read_liberty -lib $lib
}

# Read the RTL without its assertions
read_slang --ignore-assertions --top $design {*}$::env(GCI_RTL_FILES)
hierarchy -check -top $design

# Elaborate, flatten and map to generic gates
synth -top $design -flatten -noabc
opt_clean -purge

# Name flip-flops after their registers
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
select -assert-none t:\$_*DLATCH*

# Gate enable registers
# The test enable SCE is tied low here and then moved to the scan enable, so shift mode opens every gate.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE
set gate_list $build_dir/clock_gates.txt
tee -q -o $gate_list select -list t:$clock_gate_cell
set gates {}
set handle [open $gate_list]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend gates [lindex [split [string trim $line] "/"] 1]
  }
}
close $handle
foreach gate $gates {
  connect -port $gate SCE $scan_enable_net
}
puts "GCI: [llength $gates] clock gates, SCE on $scan_enable_net"

# Map registers
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $libs(slow) 0] {*}$dont_use_args
opt

# Map logic at the slow corner
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle
abc -D $clock_period_ps -constr $constraints -liberty [lindex $libs(slow) 0] {*}$dont_use_args
opt_clean -purge

# Tie constants and split buses
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert

# Write the netlist and cell report
set stat_args {}
foreach lib $libs(slow) {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/1_synth_cells.rpt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
