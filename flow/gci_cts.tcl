# Clock tree

source [file join [file dirname [info script]] gci_load.tcl]
source [file join [file dirname [info script]] gci_clock_trunk.tcl]
source [file join [file dirname [info script]] gci_reset_tree.tcl]
load_stage 7_stitch.odb
read_sdc $cts_sdc
set block [ord::get_db_block]
set stage_start [clock seconds]

# Rebuild the core reset's fan-out as a tree
# The source is the scan bypass mux behind the synchroniser's second stage.
set reset_flop [$block findInst u_core.u_core_reset.sync_stage2_reg]
set reset_source ""
foreach iterm [[[$reset_flop findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match $clock_mux_pattern [[[$iterm getInst] getMaster] getName]]} {
    set reset_source [[output_iterm [$iterm getInst]] getNet]
  }
}
if {$reset_source eq ""} {
  error "GCI: no scan bypass mux behind [$reset_flop getName]"
}
build_reset_tree $reset_source core_reset_tree {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Build the TAP clock's nets as trees of the same kind
# The tree builder is given the core clock's nets alone, which left tap_tck driving 34 loads from its pad and a TAP
# clock gate driving 21, against the fanout limit of 8.
set tap_clock_net [[[port_pad tap_tck] findITerm $pad_core_output] getNet]
set tap_clock_nets [list $tap_clock_net]
foreach iterm [$tap_clock_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
    lappend tap_clock_nets [[[$iterm getInst] findITerm GCLK] getNet]
  }
}

# Add the inverted TAP clock where it drives more than a leaf takes
# The falling-edge registers of the TAP share one inverter on tap_tck. Release 2.1 updates its instruction and
# BIST_CTRL on that edge, which gave the inverter 27 loads and a routed clock slew of 0.95 ns in run 039.
foreach iterm [$tap_clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    continue
  }
  set inverted_net [[output_iterm $inst] getNet]
  if {[llength [$inverted_net getITerms]] - 1 > $cts_cluster_size} {
    lappend tap_clock_nets $inverted_net
  }
}

set index 0
foreach net $tap_clock_nets {
  build_reset_tree $net tap_clock_tree_$index {sg13g2_buf_4 sg13g2_buf_8} CLOCK
  incr index
}
estimate_parasitics -placement
repair_design -slew_margin $cts_design_margin -cap_margin $cts_design_margin

# Find the clock pad and the net on its core side
set clock_pad [port_pad $clock_port]
set clock_net [[$clock_pad findITerm $pad_core_output] getNet]
set pad_pin [[$clock_pad findITerm $pad_core_output] getBBox]
set pad_x [ord::dbu_to_microns [expr {([$pad_pin xMin] + [$pad_pin xMax]) / 2}]]
set pad_y [ord::dbu_to_microns [expr {([$pad_pin yMin] + [$pad_pin yMax]) / 2}]]

# Find the root at the centre of the lane row
set sum_x 0.0
set sum_y 0.0
set lane_cells 0
foreach inst [$block getInsts] {
  if {[string match $lane_pattern [$inst getName]]} {
    lassign [inst_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr lane_cells
  }
}
if {$lane_cells == 0} {
  error "GCI: no lane cells match $lane_pattern"
}
set root_x [expr {$sum_x / $lane_cells}]
set root_y [expr {$sum_y / $lane_cells}]
puts [format "GCI: clock pad at %.1f %.1f, root at %.1f %.1f from %d lane cells" $pad_x $pad_y $root_x $root_y $lane_cells]

# Lay the trunk up the west core edge and then east along the lane row
# The first buffer stands just above the macro in the corner, since no row lies under a macro or its halo.
set core [$block getCoreArea]
set trunk_x [expr {[ord::dbu_to_microns [$core xMin]] + $clock_trunk_edge_offset}]
set entry_y [ord::dbu_to_microns [$core yMin]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set top [ord::dbu_to_microns [$box yMax]]
  if {[ord::dbu_to_microns [$box xMin]] <= $trunk_x && [ord::dbu_to_microns [$box xMax]] >= $trunk_x && $top < $root_y} {
    set entry_y [expr {max($entry_y, $top + $macro_halo + $row_height)}]
  }
}
set waypoints [list [list $trunk_x $entry_y] [list $trunk_x $root_y] [list $root_x $root_y]]
set trunk_nets [build_trunk $clock_net $waypoints]
set root_net [lindex $trunk_nets end]
puts "GCI: trunk of [expr {[llength $trunk_nets] - 1}] $clock_trunk_buffer, root net [$root_net getName]"

# Move the clock sinks to the root, holding back the macro clock pins
set macro_pins {}
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst eq $clock_pad || [string match ${clock_trunk_prefix}* [$inst getName]]} {
    continue
  }
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } else {
    $iterm connect $root_net
    incr moved
  }
}
puts "GCI: $moved clock sinks on the root, [llength $macro_pins] macro clock pins held back"

# Give the trunk double width and spacing on Metal4 and Metal5
set widths {}
set spacings {}
foreach name $clock_trunk_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend widths $name [expr {2.0 * [ord::dbu_to_microns [$layer getWidth]]}]
  lappend spacings $name [expr {2.0 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name $clock_trunk_rule -width $widths -spacing $spacings
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr $clock_trunk_rule -net [$net getName]
}

# Legalize the trunk and fix it in place
detailed_placement
foreach inst [$block getInsts] {
  if {[string match ${clock_trunk_prefix}* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# List the nets that get a tree: the root and every clock gate and clock mux output behind it
set tree_nets [list [$root_net getName]]
set pending [list $root_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ($master eq $clock_gate_cell || [string match $clock_mux_pattern $master])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $tree_nets [[$output getNet] getName]] < 0} {
          lappend tree_nets [[$output getNet] getName]
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "GCI: [llength $tree_nets] clock nets for the tree builder"

# Build the tree below the root
# IHP cells allow a fanout of 8, on clocks too, so the clusters hold at most 8 sinks. Dummy loads are left out,
# because the tree builder finds no layout for its inverter with two corners loaded (CTS-0118).
set cts_start [clock seconds]
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -dont_use_dummy_load \
  -repair_clock_nets
puts "GCI: tree built in [expr {[clock seconds] - $cts_start}] s"

# Give the link clock gate a shallow branch, tapped from the root
set_propagated_clock [all_clocks]
set link_gate [$block findInst $link_clock_gate]
rebuild_gate_branch $link_gate
set link_clock_pin [$link_gate findITerm CLK]
$link_clock_pin disconnect
$link_clock_pin connect $root_net
estimate_parasitics -placement

# Balance gated branches against the free registers
# The target is measured again before each step, because every move loads the tree above it. The link registers
# are delayed on their own branch, because the output port's gates behind the link gate come late already.
set feed_stage [trunk_stage_delay $trunk_nets]
puts [format "GCI: trunk stage %.3f ns for feed buffers" [expr {$feed_stage * 1e9}]]
set clock_retap_tries 3
foreach pass {1 2} {
  retap_late_gates $root_net [free_register_arrival $root_net] $feed_stage
  estimate_parasitics -placement
}
set balance_target [free_register_arrival $root_net]
pad_early_loads [tree_nets [[$link_gate findITerm GCLK] getNet]] $balance_target link_clock_pad
estimate_parasitics -placement
pad_early_loads [tree_nets $root_net] $balance_target clock_pad [list $link_gate]
estimate_parasitics -placement

# Hang each macro beside its read registers
set pin_groups {}
foreach iterm $macro_pins {
  dict lappend pin_groups [[$iterm getInst] getName] $iterm
}
hang_macros $pin_groups

# Legalize the tree and hold it in place through repair
# Hold is repaired against the clock arrivals of the legal tree, so the legalizer must not move the tree's cells
# to make room for the hold buffers.
detailed_placement
set tree_insts {}
foreach inst [clock_tree_insts $clock_net] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend tree_insts $inst
  }
}
puts "GCI: [llength $tree_insts] clock tree cells legalized and fixed for repair"

# Time with propagated clocks, then repair setup and hold
set ::clock_tree_built 1
read_sdc $cts_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_summary before_repair
set repair_start [clock seconds]
repair_timing -setup -repair_tns $cts_repair_tns -max_passes $cts_setup_passes
puts "GCI: setup repair [expr {[clock seconds] - $repair_start}] s"
set repair_start [clock seconds]
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
puts "GCI: hold repair [expr {[clock seconds] - $repair_start}] s"

# Legalize, then release the tree
detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst $tree_insts {
  $inst setPlacementStatus PLACED
}

# Report timing at both corners
estimate_parasitics -placement
set report $build_dir/reports/8_cts_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_design_area >> $report
report_clock_tree_summary after_repair
report_cts -out_file $build_dir/reports/8_cts_tree.rpt
puts "GCI: clock tree stage [expr {[clock seconds] - $stage_start}] s"

save_stage 8_cts.odb
