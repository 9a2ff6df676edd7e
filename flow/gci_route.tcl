# Global and detailed routing

source [file join [file dirname [info script]] gci_load.tcl]
source [file join [file dirname [info script]] gci_antennas.tcl]
load_stage 8_cts.odb
load_constraints
set_propagated_clock [all_clocks]

# Keep only the bond pad pin of each signal pad terminal
# The detailed router takes one pin a terminal (DRT-0302). The pad cell's own pin abuts the bond pad on TopMetal2,
# so the terminal stays on the bond pad. Supply terminals keep a pin on every supply pad, since the router leaves
# them alone and the drop analysis feeds each supply at its pins.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set largest ""
  set largest_area 0
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    if {$area > $largest_area} {
      set largest $pin
      set largest_area $area
    }
  }
  foreach pin [$bterm getBPins] {
    if {$pin ne $largest} {
      odb::dbBPin_destroy $pin
    }
  }
}

# Put a diode beside every macro and pad input that the core drives
set block [ord::get_db_block]
set diodes [place_macro_input_diodes $block macro_diode_]
detailed_placement
check_placement
global_connect
puts "GCI: $diodes diodes beside macro and pad inputs"

# Set layers and capacity
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# Overflow stops the stage here, with the congestion map in the reports folder for the GUI's DRC viewer.
set start [clock seconds]
set congestion_report $build_dir/reports/9_congestion.rpt
if {[catch {global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report} message]} {
  puts "GCI: global route left overflow, see $congestion_report"
  puts $message
  exit 1
}
puts "GCI: global route [expr {[clock seconds] - $start}] s"

# Repair antennas
set start [clock seconds]
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement
set violations [check_antennas -report_file $build_dir/reports/9_antennas.rpt]
puts "GCI: antenna repair [expr {[clock seconds] - $start}] s, $violations nets left"

# Fill row gaps with decap, and the remainders with plain fill
# The placer takes the widest master that fits, so every gap of four sites or more gets decap. Both are placed
# ahead of detailed routing, so the router keeps its wires clear of their Metal1.
filler_placement [concat $decap_cells $fill_cells]
check_placement
global_connect

# Report timing at global route
estimate_parasitics -global_routing
set report $build_dir/reports/9_groute_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 > $report
report_checks -corner fast -path_delay min -group_path_count 5 >> $report
puts "GCI: global route setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
save_stage 9_groute.odb

# Route in detail
set start [clock seconds]
set drc_report $build_dir/reports/10_droute_drc.rpt
detailed_route \
  -droute_end_iter $droute_end_iteration \
  -output_drc $drc_report \
  -verbose 1
puts "GCI: detailed route [expr {[clock seconds] - $start}] s, [count_router_markers $drc_report] violations"

# Keep the routed database ahead of the antenna round, for reading the nets that the global route's repair missed
save_stage 10_droute_unrepaired.odb

# Repair antennas left on the detailed wires, in one round
repair_routed_antennas "detailed route" route_antenna $build_dir/reports/10_antennas.rpt $drc_report

save_stage 10_droute.odb
