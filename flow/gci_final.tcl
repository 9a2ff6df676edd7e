# Final checks

source [file join [file dirname [info script]] gci_load.tcl]
source [file join [file dirname [info script]] gci_names.tcl]
load_stage [expr {[info exists ::env(GCI_FINAL_FROM)] ? $::env(GCI_FINAL_FROM) : "10_close"}].odb
load_constraints
set_propagated_clock [all_clocks]

# Fill the row gaps left by the last antenna round
# A round puts each diode in the place of a fill or decap cell and fills what is left in the same session, and in
# run 038 the mend's last round left 6 gaps that way, which a fresh session fills.
filler_placement [concat $decap_cells $fill_cells]

# Connect the supply pins of every cell, the dont-touch ones too
# global_connect passes over a dont-touch cell. The repair stage gives each tie cell that it adds for a spare gate the
# gate's dont-touch flag, and in run 018 eight such tie cells reached the final database with VDD and VSS unconnected,
# which the read-back of the netlist with supply pins found. Their rails abut the row's rails, so only the database
# lacked the connection.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  puts "GCI: FAIL [llength $unconnected] supply pins unconnected, among them [lrange $unconnected 0 9]"
  exit 1
}
puts "GCI: 0 supply pins unconnected, [llength $held] dont-touch cells connected too"

# Check placement, antennas and supplies
check_placement -verbose
set violations [check_antennas -report_file $build_dir/reports/11_antennas.rpt]
puts "GCI: $violations antenna nets"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

rename_clashing_nets

# Write the final database and the DEF for streaming
# Both are written ahead of extraction, which drops the router's patches.
save_stage 11_final.odb
file copy -force $build_dir/11_final.odb $build_dir/6_final.odb
puts "GCI: wrote $build_dir/6_final.odb"
write_def $build_dir/11_final.def

# Write the netlist for the scan and BIST simulations
write_verilog $build_dir/6_final.v

report_design_area
