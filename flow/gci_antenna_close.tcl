# Antenna closing rounds

source [file join [file dirname [info script]] gci_load.tcl]
source [file join [file dirname [info script]] gci_antennas.tcl]
source [file join [file dirname [info script]] gci_unrouted.tcl]
load_stage 10_eco.odb
set block [ord::get_db_block]
set stage_start [clock seconds]

# Repair any pin still over or near its limit, until none is left
# The route and repair stages each end on one round of antenna repair, so this stage is a guard and normally finds
# nothing. In run 023 the repair stage's rounds had moved a miss between two long input nets along the lower SRAM
# row and left one at a ratio of 430, which this stage closed.
set rounds 4
set drc_report $build_dir/reports/10_antenna_drc.rpt
for {set round 1} {$round <= $rounds} {incr round} {
  repair_routed_antennas "closing round $round" closing_${round}_antenna $build_dir/reports/10_antenna.rpt $drc_report
  if {$::antenna_near_pins == 0} {
    break
  }
}
if {$::antenna_near_pins > 0} {
  recount_near_antenna_pins "closing round $rounds" $build_dir/reports/10_antenna.rpt
}
if {$::antenna_near_pins > 0} {
  puts "GCI: FAIL $::antenna_near_pins pins still over or near their antenna limit after $rounds closing rounds"
  exit 1
}

set violations [check_antennas -report_file $build_dir/reports/10_antenna.rpt]
puts "GCI: $violations antenna nets after the closing rounds"
check_unrouted_nets $block
puts "GCI: antenna closing stage [expr {[clock seconds] - $stage_start}] s"
save_stage 10_antenna.odb
