# Last timing mend of the routed database
# The closing repair times its changed nets on placement estimates, and the wires that the router then gives them can
# be slower, at a path's end or at a macro input's slew. Run 038's closing repair read +0.040 ns and its final database -0.048 ns at one bank write enable. This
# stage reads the closing repair's own extraction and upsizes cells on every path under the margin, so each changed
# net keeps its routed parasitics in the timing, buffers any flip-flop clock pin whose routed edge is slow, and pads
# the earliest clock sinks to bring the skew under its goal.
# Only the nets of changed cells and of the cells that legalisation moves are routed again. Where nothing is under a
# margin or over a limit, nothing changes and nothing is routed.

source [file join [file dirname [info script]] gci_load.tcl]
source [file join [file dirname [info script]] gci_names.tcl]
source [file join [file dirname [info script]] gci_antennas.tcl]
source [file join [file dirname [info script]] gci_unrouted.tcl]
load_stage 10_close.odb
rename_clashing_nets
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage_start [clock seconds]
set mend_setup_margin 0.1

proc report_slack {label} {
  puts "GCI: $label setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd min] 3] ns"
}

# Time on the routed parasitics of each corner
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/10_close.$corner.spef
}
report_slack routed
set paths [find_timing_paths -path_delay max -slack_max $mend_setup_margin -group_path_count 100000 -endpoint_path_count 1]
puts "GCI: [llength $paths] endpoints under the setup margin of $mend_setup_margin ns on the routed parasitics"

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open the incremental global route ahead of every edit, with the fill taken out
set_routing_layers -signal $signal_layers
remove_fillers
global_route -start_incremental

# Give a flip-flop whose clock edge is slow a clock buffer of its own
# The tree builder can hang a flip-flop on a leaf net far from the net's other sinks. Run 038 put
# u_core.g_lane[5].u_lane.phase_step[23]_reg about 600 um from its leaf buffer, and sign-off read 187.8 ps of clock
# slew there at the typical corner, against 150, and 230 ps at the slow corner. A small buffer beside the flip-flop
# takes the slow edge at the end of the wire and drives the clock pin alone. The limit is the typical corner's 150 ps
# scaled by that pin's ratio of typical to slow slew (0.82). The port register trees keep their buffers, since the
# port budgets rest on them, and clock gates keep their place.
set clock_master [[ord::get_db] findMaster sg13g2_buf_2]
set clock_slew_limit 0.180
set clock_buffers 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *clock_pad_* [[$clock_pin getNet] getName]]} {
    continue
  }
  set name [$inst getName]
  set slew [get_property [get_pins $name/CLK] slew_max]
  if {$slew <= $clock_slew_limit} {
    continue
  }
  set net [$clock_pin getNet]
  puts "GCI: $name/CLK on [$net getName] has a routed clock slew of $slew ns at the slow corner"
  set buffer [odb::dbInst_create $block $clock_master ${name}_clkbuf]
  set buffer_net [odb::dbNet_create $block ${name}_clk]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  $clock_pin disconnect
  $clock_pin connect $buffer_net
  set box [$clock_pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr clock_buffers
}
puts "GCI: $clock_buffers flip-flops given a clock buffer of their own"
global_connect

# Pad the earliest clock sinks
# The tree stage balances each clock tree on placement estimates, and a leaf at the far end of a long routed net can
# come out later than the rest. Run 038 read 0.660 ns of skew on the routed parasitics against 0.600. Register clock
# pins that arrive more than the skew goal ahead of the latest sink are moved behind a clock buffer placed among them,
# one buffer for each clock net's early pins, for up to four rounds. The sinks and arrivals are those of the clock
# report, and the macros are left alone.
set skew_goal 0.55
set skew_master [[ord::get_db] findMaster sg13g2_buf_2]
set skew_clocks {core_clk link_clk}
set skew_buffers 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/10_close.$corner.spef
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] in $skew_clocks} {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin ne "NULL" && [llength [get_property $pin clocks]] > 0} {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin] macro]
      }
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set latest [lindex $arrivals end 0]
  set skew [expr {$latest - [lindex $arrivals 0 0]}]
  puts "GCI: clock skew [format %.3f $skew] ns over [llength $arrivals] sinks ahead of padding round $round"
  set early [dict create]
  foreach sink $arrivals {
    lassign $sink arrival name kind
    if {$arrival >= $latest - $skew_goal} {
      break
    }
    if {$kind eq "macro"} {
      puts "GCI: macro clock pin $name arrives [format %.3f [expr {$latest - $arrival}]] ns ahead of the latest sink"
      continue
    }
    set iterm [$block findITerm $name]
    dict lappend early [[$iterm getNet] getName] $iterm
  }
  if {[dict size $early] == 0} {
    break
  }
  dict for {net_name iterms} $early {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set buffer [odb::dbInst_create $block $skew_master skew_pad_$skew_buffers]
    set buffer_net [odb::dbNet_create $block skew_pad_net_$skew_buffers]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm X] connect $buffer_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    puts "GCI: [llength $iterms] clock pins of $net_name padded by skew_pad_$skew_buffers, among them\
      [[[lindex $iterms 0] getInst] getName]"
    incr skew_buffers
  }
  global_connect
}
puts "GCI: $skew_buffers clock buffers pad the earliest sinks"

# Upsize cells on the paths under the margin
# Every net gets a placement estimate and the extraction is read over it, so only new nets are estimated.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/10_close.$corner.spef
}
report_slack edited
if {[llength $paths] > 0} {
  set start [clock seconds]
  repair_timing -setup -setup_margin $mend_setup_margin -repair_tns 100 -max_passes 10 -sequence "sizeup"
  puts "GCI: setup mend [expr {[clock seconds] - $start}] s"
}

# Give each endpoint under the hold margin a delay cell at its pin
# A clock buffer delays its flip-flop, and sizing speeds paths, so hold is read again on the extraction. As in the
# repair stages, the smallest delay cell that lifts the endpoint over the margin is kept, where setup has room.
set hold_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_mend_setup_room 1.0
set short_endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {
  lappend short_endpoints [list [get_full_name [$path_end pin]] [$path_end slack]]
}
set hold_mends 0
foreach endpoint $short_endpoints {
  lassign $endpoint name slack
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin slack_max] < $hold_mend_setup_room} {
    puts "GCI: hold at $name left at [sta::format_time $slack 3] ns"
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name hold_mend_last_$hold_mends -net_name hold_mend_last_net_$hold_mends
  set delay_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  foreach master [lrange $hold_delay_cells 1 end] {
    if {[get_property $pin slack_min] >= $eco_hold_margin} {
      break
    }
    replace_cell $delay_cell $master
  }
  puts "GCI: hold at $name mended from [sta::format_time $slack 3] ns to [format %.3f [get_property $pin slack_min]] ns by\
    [get_full_name $delay_cell] ([get_property $delay_cell ref_name])"
  incr hold_mends
}
puts "GCI: $hold_mends delay cells at endpoints under the hold margin"

# Upsize the driver of each macro input whose routed slew comes near its limit
# The kit's SRAM Liberty gives every input of both macros a max_transition of 0.5952 ns at the slow corner. Release
# 2.0's final database of run 044 read 0.635 ns at seven BIST data inputs of bank 2, on two nets of eight macro pins,
# each driven by an sg13g2_buf_1. A driver is stepped up through the sizes of its family until each of its macro
# inputs reads under 90% of the limit on the closing repair's extraction, or the family has no larger size.
set macro_input_slew_limit 0.5952
set macro_input_slew_goal [expr {0.9 * $macro_input_slew_limit}]
set slew_mends 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $macro_input_slew_goal} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      puts "GCI: [$iterm getName] reads a slew of [format %.3f $slew] ns and has no single driving cell pin; left"
      continue
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
      puts "GCI: [$iterm getName] reads a slew of [format %.3f $slew] ns, driven by $master, which has no sizes; left"
      continue
    }
    foreach larger {2 4 8 16} {
      set candidate ${family}_$larger
      if {$larger <= $size || [[ord::get_db] findMaster $candidate] eq "NULL" || $candidate in $dont_use_cells} {
        continue
      }
      replace_cell $cell $candidate
      if {[get_property $pin slew_max] <= $macro_input_slew_goal} {
        break
      }
    }
    puts "GCI: [$iterm getName] slew [format %.3f $slew] ns mended to [format %.3f [get_property $pin slew_max]] ns by\
      [get_full_name $cell] ($master to [get_property $cell ref_name])"
    incr slew_mends
  }
}
puts "GCI: $slew_mends macro inputs over the slew goal of [format %.3f $macro_input_slew_goal] ns mended"
detailed_placement
report_slack mended

# Strip the wires of every net whose cells changed or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "GCI: $changed cells changed or moved, [dict size $touched] nets to route again"

# Fill the row gaps again and route the changed nets
filler_placement [concat $decap_cells $fill_cells]
check_placement
global_connect
global_route -end_incremental -allow_congestion
set drc_report $build_dir/reports/10_mend_drc.rpt
if {[dict size $touched] > 0} {
  set start [clock seconds]
  detailed_route -droute_end_iter $droute_end_iteration -output_drc $drc_report -verbose 1
  puts "GCI: detailed route [expr {[clock seconds] - $start}] s, [count_router_markers $drc_report] violations"
} else {
  file delete $drc_report
  puts "GCI: no net changed, detailed route not run"
}

# Repair antennas on the new wires, in up to four rounds
for {set round 1} {$round <= 4} {incr round} {
  repair_routed_antennas "the setup mend's route, round $round" mend_antenna_$round \
    $build_dir/reports/10_mend_antennas.rpt $drc_report
  if {$::antenna_near_pins == 0} {
    break
  }
}
if {$::antenna_near_pins > 0} {
  recount_near_antenna_pins "the setup mend's route, round 4" $build_dir/reports/10_mend_antennas.rpt
}
if {$::antenna_near_pins > 0} {
  puts "GCI: FAIL $::antenna_near_pins pins still over or near their antenna limit after 4 rounds"
  exit 1
}

# Stop on a net that has pins to join and no wire
check_unrouted_nets $block

puts "GCI: setup mend stage [expr {[clock seconds] - $stage_start}] s"
save_stage 10_mend.odb
