# Hand-off constraints and timing model

# Each mode and corner is read in a session of its own with only that corner's views, as sign-off reads them, since
# the link gate latency that the constraints measure differs by corner.
source [file join [file dirname [info script]] gci_settings.tcl]
set_thread_count $num_cores
set corner $::env(GCI_HANDOFF_CORNER)
set mode $::env(GCI_HANDOFF_MODE)
set handoff_dir $::env(GCI_HANDOFF_DIR)
set spef $::env(GCI_HANDOFF_SPEF)
# GCI_HANDOFF_MODEL=1 writes only the timing model of the mode, in a session of its own
set model_only [expr {[info exists ::env(GCI_HANDOFF_MODEL)] && $::env(GCI_HANDOFF_MODEL) eq "1"}]

# Read the final database, this corner's views and its parasitics
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $spef
puts "handoff: read $build_dir/6_final.odb with $spef at the $corner corner"

# Read the mode's constraints with the tree built
# For the model, the board drivers of the constraints are left out: write_timing_model would count the driving cell of
# the clock port into every arc, and the board's own timing counts its drivers itself.
set ::clock_tree_built 1
set drivers_left_out 0
if {$model_only} {
  rename set_driving_cell gci_set_driving_cell
  proc set_driving_cell {args} {
    incr ::drivers_left_out
  }
}
read_sdc constraints/gci_$mode.sdc
if {$model_only} {
  rename set_driving_cell {}
  rename gci_set_driving_cell set_driving_cell
  if {$drivers_left_out == 0} {
    puts "handoff: FAIL no set_driving_cell found in constraints/gci_$mode.sdc to leave out of the model"
    exit 1
  }
  puts "handoff: $drivers_left_out set_driving_cell commands left out of the model's constraints"
}
set_propagated_clock [all_clocks]
puts [format "handoff: %s link gate latency %.3f ns" $mode $link_gate_latency]

# Write the timing model of the mode in its own session
if {$model_only} {
  # Time the link registers from clk for the model
  # write_timing_model keeps only arcs to clocks defined on ports and would drop every arc of link_clk, which is
  # generated inside the chip. The arcs then count from every clk edge, and the link phase picks one edge in four.
  delete_generated_clock [get_clocks link_clk]
  set model $handoff_dir/gci_chip.$corner.lib
  write_timing_model -library_name gci_chip_$corner -cell_name gci_chip $model
  puts "handoff: wrote $model"
  set handle [open $build_dir/reports/handoff_model_$corner.txt w]
  puts $handle [dict create model [lindex [exec sha256sum $model] 0] drivers_left_out $drivers_left_out]
  close $handle
  exit 0
}

# Record the slack and the annotation for the read-back
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set unannotated [expr {[regexp {Found (\d+) unannotated drivers} $annotation -> count] ? $count : 0}]
set partial [expr {[regexp {Found (\d+) partially unannotated drivers} $annotation -> count] ? $count : 0}]
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set record [dict create setup $setup hold $hold unannotated $unannotated partial $partial]
puts [format "handoff: %s %s setup WNS %.4f ns, hold WNS %.4f ns, %d drivers unannotated" $mode $corner $setup $hold $unannotated]

# Write the constraints as the timer holds them
set sdc $handoff_dir/gci_chip.$mode.$corner.sdc
write_sdc -no_timestamp $sdc
puts "handoff: wrote $sdc"

# Record what the read-back must find, with the digests of the files as written
dict set record sdc [lindex [exec sha256sum $sdc] 0]
set handle [open $build_dir/reports/handoff_${mode}_$corner.txt w]
puts $handle $record
close $handle
