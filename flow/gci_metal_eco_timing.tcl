# Timing of the nets that the metal ECO routed, before and after

# One mode at one corner in a session, as in the final timing. GCI_ECO_TIMING_BUILD names the build folder to time
# (release 2.0's or the ECO's), and the net list comes from the ECO's report.
source [file join [file dirname [info script]] gci_settings.tcl]
set_thread_count $num_cores
set corner $::env(GCI_TIMING_CORNER)
set mode $::env(GCI_TIMING_MODE)
set timed_build $::env(GCI_ECO_TIMING_BUILD)
set label $::env(GCI_ECO_TIMING_LABEL)

# Read the database, this corner's views and its parasitics
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $timed_build/6_final.odb
read_spef $timed_build/6_final.$corner.spef

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/gci_$mode.sdc
set_propagated_clock [all_clocks]

# Worst setup and hold path through each rerouted net
set handle [open $build_dir/reports/12_metal_eco_nets.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
set report $build_dir/reports/12_metal_eco_timing_${label}_${mode}_$corner.rpt
file delete $report
foreach name $names {
  set nets [get_nets -quiet $name]
  if {[llength $nets] == 0} {
    set nets [get_nets -quiet [string map {\\ ""} $name]]
  }
  if {[llength $nets] == 0} {
    puts "GCI: touched $label $mode $corner $name absent"
    continue
  }
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $nets -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend slacks unconstrained
      continue
    }
    set path [lindex $paths 0]
    lappend slacks [format "%.3f" [get_property $path slack]]
    report_checks -through $nets -path_delay $delay -format full_clock_expanded >> $report
  }
  puts "GCI: touched $label $mode $corner $name setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
