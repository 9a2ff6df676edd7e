# Placement

source [file join [file dirname [info script]] gci_load.tcl]
load_stage 5_pdn.odb
load_constraints
set block [ord::get_db_block]

# Remove the synthesis buffers, which ABC strings as slow buf_1 chains on wide fanouts
remove_buffers

# Place globally
set_routing_layers -signal $signal_layers
global_placement -density $place_density -timing_driven -skip_io

# Give every tied pin a tie cell of its own beside it
# Synthesis leaves the chip one tie-high and one tie-low cell, whose nets reached 804 pins at a slew of 6 ns, and
# placement buffers no tie net.
set tie_separation 2.0
foreach tie [list $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells [lindex $tie 0]] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/[lindex $tie 0]/[lindex $tie 1]
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Add spare groups on a grid
# A square grid of this pitch leaves no point of the core more than the spare distance from a grid node.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_bottom}]
set spare_pitch [expr {$spare_distance * sqrt(2.0) * 0.95}]
set columns [expr {int(ceil($core_width / $spare_pitch))}]
set rows [expr {int(ceil($core_height / $spare_pitch))}]
set tie_low_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_high_master [[ord::get_db] findMaster [lindex $tie_high 0]]

proc add_spare_group {name x y} {
  set block $::block
  set location [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  set low_net [odb::dbNet_create $block ${name}_low]
  set high_net [odb::dbNet_create $block ${name}_high]
  set tie_cells [list \
    [odb::dbInst_create $block $::tie_low_master ${name}_tie_low] \
    [odb::dbInst_create $block $::tie_high_master ${name}_tie_high]]
  [[lindex $tie_cells 0] findITerm [lindex $::tie_low 1]] connect $low_net
  [[lindex $tie_cells 1] findITerm [lindex $::tie_high 1]] connect $high_net
  set members $tie_cells
  foreach master_name $::spare_masters {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_$master_name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B"} {
        $iterm connect $high_net
      } elseif {$pin eq "CLK"} {
        $iterm connect $::spare_clock_net
      } else {
        $iterm connect $low_net
      }
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $members
}

# Clock spare flip-flops from the core clock, so that the tree reaches them and an ECO can use them as they are
set spare_clock_net [$block findNet core_clk]

set spare_gates {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_left + ($column + 0.5) * $core_width / $columns}]
    set y [expr {$core_bottom + ($row + 0.5) * $core_height / $rows}]
    foreach inst [add_spare_group spare_${column}_${row} $x $y] {
      if {![string match *sdf* [[$inst getMaster] getName]]} {
        lappend spare_gates [$inst getName]
      }
    }
  }
}
global_connect
puts "GCI: [expr {$columns * $rows}] spare groups on a $columns x $rows grid"

# Keep spare gates, but leave spare flip-flops free for the clock tree builder
set_dont_touch [get_cells $spare_gates]

# Legalize
detailed_placement

# Repair setup at the slow corner, then legalize the new and resized cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
set report $build_dir/reports/6_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -corner fast -path_delay min -group_path_count 3 >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_design_area >> $report
puts "GCI: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
report_design_area

save_stage 6_place.odb
write_def $build_dir/6_place.def
