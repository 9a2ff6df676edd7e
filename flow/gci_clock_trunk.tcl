# Clock trunk and pad helpers

# Find the pad cell behind a chip port, past its bond pad
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm [string map {\[ \\\[ \] \\\]} $port]]
  }
  if {$bterm eq "NULL"} {
    error "GCI: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    foreach pin [list $::pad_core_output $::pad_core_input] {
      if {[$inst findITerm $pin] ne "NULL"} {
        return $inst
      }
    }
  }
  error "GCI: port $port reaches no pad cell"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Add a buffer with its centre at a point, driven from one net, and return its output net
proc add_clock_buffer {name master_name input_net x y {sig_type CLOCK}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType $sig_type
  [input_iterm $inst] connect $input_net
  [output_iterm $inst] connect $net
  set width [$master getWidth]
  set height [$master getHeight]
  set site [ord::microns_to_dbu $::site_width]
  set left [expr {([ord::microns_to_dbu $x] - $width / 2) / $site * $site}]
  set bottom [expr {[ord::microns_to_dbu $y] - $height / 2}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $net
}

# Split a path of waypoints into legs of {from to length}
proc path_legs {waypoints} {
  set legs {}
  foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
  }
  return $legs
}

proc path_length {legs} {
  set length 0.0
  foreach leg $legs {
    set length [expr {$length + [lindex $leg 2]}]
  }
  return $length
}

# Find the point at a distance along a path
proc path_point {legs distance} {
  foreach leg $legs {
    lassign $leg from to leg_length
    if {$distance <= $leg_length + 1e-6} {
      set fraction [expr {$leg_length > 0 ? $distance / $leg_length : 0.0}]
      return [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set distance [expr {$distance - $leg_length}]
  }
  return [lindex $legs end 1]
}

# Place trunk buffers along a path, the first on its first point and the last on its end
# Returns the source net followed by the output net of every buffer.
proc build_trunk {source_net waypoints} {
  set legs [path_legs $waypoints]
  set length [path_length $legs]
  set segments [expr {max(1, int(ceil($length / $::clock_trunk_spacing)))}]
  set nets [list $source_net]
  for {set index 0} {$index <= $segments} {incr index} {
    lassign [path_point $legs [expr {$length * $index / $segments}]] x y
    lappend nets [add_clock_buffer $::clock_trunk_prefix$index $::clock_trunk_buffer [lindex $nets end] $x $y]
  }
  return $nets
}

# Mean delay of one trunk stage, from the first trunk buffer's output to the last one's
proc trunk_stage_delay {trunk_nets} {
  set first [driver_iterm [lindex $trunk_nets 1]]
  set last [driver_iterm [lindex $trunk_nets end]]
  return [expr {([clock_arrival $last] - [clock_arrival $first]) / ([llength $trunk_nets] - 2)}]
}

# Latest rising clock arrival at an instance pin, in seconds
proc clock_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "GCI: no timing pin for [$iterm getName]"
  }
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "GCI: no clock reaches [$iterm getName]"
  }
  return $latest
}

# Find the flip-flops that load a macro's read data
proc read_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {![$load isInputSignal]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[string match sg13g2_buf_* $master]} {
          lappend nets [[output_iterm $inst] getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Hang the macros' clock pins on the register tree, level with their read registers
# Each macro gets a chain of buffers from the ungated net that feeds its read registers' clock gate. The first stage
# measures the delay of one stage, which sets how many more bring the macro nearest the mean of its read registers.
proc hang_macros {pin_groups} {
  set block [ord::get_db_block]
  set chains {}
  dict for {name pins} $pin_groups {
    set macro [$block findInst $name]
    set registers [read_registers $macro]
    if {![llength $registers]} {
      error "GCI: no read registers found for $name"
    }

    # Climb from the first register's clock to the first ungated net with room for one more load
    set net [[[lindex $registers 0] findITerm CLK] getNet]
    while {1} {
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $::clock_gate_cell} {
        set net [[$inst findITerm CLK] getNet]
        break
      }
      if {![string match sg13g2_buf_* $master]} {
        break
      }
      set net [[input_iterm $inst] getNet]
    }
    while {[llength [$net getITerms]] > $::cts_cluster_size} {
      set driver [driver_iterm $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "GCI: no clock net with a free load near $name"
      }
      set net [[input_iterm [$driver getInst]] getNet]
    }

    set box [[lindex $pins 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set base [string map {. _ \\ {} [ {} ] {}} $name]
    set output [add_clock_buffer ${base}_clock_0 $::macro_clock_buffer $net $x $y]
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    dict set chains $name [list $registers $net $output $x $y $base]
  }

  # Measure one stage and add the rest
  estimate_parasitics -placement
  set results {}
  dict for {name chain} $chains {
    lassign $chain registers net output x y base
    set pins [dict get $pin_groups $name]
    set target 0.0
    foreach register $registers {
      set target [expr {$target + [clock_arrival [$register findITerm CLK]]}]
    }
    set target [expr {$target / [llength $registers]}]
    set first [[[ord::get_db_block] findInst ${base}_clock_0] findITerm A]
    set arrival [clock_arrival [lindex $pins 0]]
    set stage [expr {$arrival - [clock_arrival $first]}]
    set more [expr {int(round(($target - $arrival) / $stage))}]
    set more [expr {max(0, min($more, $::macro_clock_stages - 1))}]
    set output [extend_chain $output $pins $more ${base}_clock 1 $x $y $::macro_clock_buffer]
    dict set results $name [list $net $output [expr {$more + 1}] $target [llength $registers] $x $y $base $more $arrival]
  }
  estimate_parasitics -placement

  # Add the stages still missing at the measured delay of the added ones
  # The first stage drives the macro pins, which load it more than a buffer loads each added stage.
  set rounds {}
  dict for {name result} $results {
    lappend rounds [list [lindex $result 8] [lindex $result 9] [clock_arrival [lindex [dict get $pin_groups $name] 0]]]
  }
  set stage [added_stage_delay $rounds]
  if {$stage ne ""} {
    foreach name [dict keys $results] round $rounds {
      lassign [dict get $results $name] net output stages target count x y base
      set more [expr {int(round(($target - [lindex $round 2]) / $stage))}]
      set more [expr {max(0, min($more, $::macro_clock_stages - $stages))}]
      extend_chain $output [dict get $pin_groups $name] $more ${base}_clock $stages $x $y $::macro_clock_buffer
      dict set results $name [list $net $output [expr {$stages + $more}] $target $count]
    }
    estimate_parasitics -placement
  }

  # Report each macro against its read registers
  dict for {name result} $results {
    lassign $result net output stages target count
    set arrival [clock_arrival [lindex [dict get $pin_groups $name] 0]]
    puts [format "GCI: %s on %s through %d buffers, arrival %.3f ns against %.3f ns at %d read registers" \
      $name [$net getName] $stages [expr {$arrival * 1e9}] [expr {$target * 1e9}] $count]
  }
}

# Collect the register clock pins below a clock net, through buffers and clock gates
proc register_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set output [output_iterm $inst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$master getName] ne $::clock_gate_cell} {
      lappend found $iterm
    } elseif {[[$iterm getMTerm] getName] eq "GATE_N"} {
      lappend found $iterm
    } elseif {$output ne "" && [$output getNet] ne "NULL"} {
      set found [concat $found [register_sinks [$output getNet]]]
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# List the nets of the tree below a root, through buffers but not through clock gates or muxes
proc tree_nets {root_net} {
  set nets [list $root_net]
  set pending [list $root_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[output_iterm $inst] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        lappend pending $output
      }
    }
  }
  return $nets
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne $::clock_gate_cell
    && [[$iterm getMTerm] getName] in {CLK GATE_N}}]
}

# Mean clock arrival of the registers that a tree load clocks, or an empty string for other loads
# A gate counts only the registers on its own branch, since a gate behind it is balanced on its own.
proc load_arrival {iterm} {
  if {[is_register_clock $iterm]} {
    return [clock_arrival $iterm]
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $::clock_gate_cell || [[$iterm getMTerm] getName] ne "CLK"} {
    return ""
  }
  set sinks {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {[is_register_clock $load]} {
        lappend sinks $load
      } elseif {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        lappend pending [[output_iterm [$load getInst]] getNet]
      }
    }
  }
  if {![llength $sinks]} {
    return ""
  }
  return [mean_arrival $sinks]
}

# Mean arrival of the registers clocked straight from the tree, which every branch is balanced to
proc free_register_arrival {root_net} {
  set free {}
  foreach net [tree_nets $root_net] {
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm]} {
        lappend free $iterm
      }
    }
  }
  return [mean_arrival $free]
}

# Group points {x y item} into clusters of at most size items by halving along the longer side
proc split_points {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 $half-1] $size] [split_points [lrange $sorted $half end] $size]]
}

proc point_centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Rebuild the branch behind a clock gate as one driver and one buffer for each cluster of loads
# The tree builder gives a gate with few loads spread over the die a deep tree of short segments. The gate is moved
# to the centre of its loads, and the branch gets two stages.
proc rebuild_gate_branch {gate} {
  set block [ord::get_db_block]
  set gclk_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set old {}
  set pending [list $gclk_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend old $inst
        lappend pending [[output_iterm $inst] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set points {}
  foreach iterm $sinks {
    lappend points [concat [inst_centre [$iterm getInst]] [list $iterm]]
    $iterm disconnect
  }
  foreach inst $old {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lassign [point_centre $points] x y
  set width [[$gate getMaster] getWidth]
  set site [ord::microns_to_dbu $::site_width]
  $gate setLocation [expr {([ord::microns_to_dbu $x] - $width / 2) / $site * $site}] [ord::microns_to_dbu $y]
  set base [string map {. _ \\ {} [ {} ] {}} [$gate getName]]
  set trunk [add_clock_buffer ${base}_branch $::gate_branch_driver $gclk_net $x $y]
  set index 0
  foreach cluster [split_points $points $::cts_cluster_size] {
    lassign [point_centre $cluster] cluster_x cluster_y
    set net [add_clock_buffer ${base}_branch_$index $::gate_branch_buffer $trunk $cluster_x $cluster_y]
    foreach point $cluster {
      [lindex $point 2] connect $net
    }
    incr index
  }
  puts [format "GCI: %s moved to %.1f %.1f, %d tree buffers replaced by %d for %d loads" \
    [$gate getName] $x $y [llength $old] [expr {$index + 1}] [llength $sinks]]
}

# Count the points of a list that fall on a macro or its halo
proc points_on_macros {points} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $::macro_halo}] \
          [expr {[ord::dbu_to_microns [$box yMin]] - $::macro_halo}] [expr {[ord::dbu_to_microns [$box xMax]] + $::macro_halo}] \
          [expr {[ord::dbu_to_microns [$box yMax]] + $::macro_halo}]]
      }
    }
  }
  set count 0
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    foreach point $points {
      lassign $point x y
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        incr count
      }
    }
  }
  return $count
}

# Number of feed stages between two points
proc feed_stages {distance} {
  if {$distance <= $::clock_trunk_spacing} {
    return 0
  }
  return [expr {int(ceil($distance / $::clock_trunk_spacing))}]
}

# Drive a clock gate's pin from a distant tap through a chain of trunk buffers
# The first buffer stands beside the tap's driver, so the tap net sees one input however far the gate is, and the
# rest share the path evenly. Of the two L-shaped paths the one with fewer buffers on macros is taken. Returns the
# chain's buffers.
proc feed_gate {iterm tap_net} {
  set driver [driver_iterm $tap_net]
  lassign [inst_centre [$driver getInst]] from_x from_y
  lassign [inst_centre [$iterm getInst]] to_x to_y
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [feed_stages $distance]
  set best ""
  foreach corner [list [list $to_x $from_y] [list $from_x $to_y]] {
    set legs [path_legs [list [list $from_x $from_y] $corner [list $to_x $to_y]]]
    set points {}
    for {set index 0} {$index < $stages} {incr index} {
      lappend points [path_point $legs [expr {$distance * $index / $stages}]]
    }
    set blocked [points_on_macros $points]
    if {$best eq "" || $blocked < [lindex $best 0]} {
      set best [list $blocked $points]
    }
  }
  set net $tap_net
  set buffers {}
  foreach point [lindex $best 1] {
    set name clock_feed_[incr ::clock_feed_count]
    set net [add_clock_buffer $name $::clock_trunk_buffer $net {*}$point]
    lappend buffers [[ord::get_db_block] findInst $name]
  }
  $iterm disconnect
  $iterm connect $net
  return $buffers
}

# Remove feed buffers that drive nothing, from a net back up to its tap
# The removed nets are remembered, because a re-tap pass lists its taps before it moves any gate.
proc remove_feed {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match clock_feed_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [[input_iterm $inst] getNet]
    set ::removed_feed_nets($net) 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Move late clock gates to a tree net that is earlier by their lateness
# A gate's clock pin may join any tree net with a free load whose arrival, plus one trunk stage for every feed buffer
# that a distant tap needs, lies within the tolerance below the arrival that the gate needs. Of those the nearest is
# taken.
proc retap_late_gates {root_net target feed_stage} {
  set taps {}
  foreach net [tree_nets $root_net] {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    lappend taps [list $net [clock_arrival $driver] {*}[inst_centre [$driver getInst]]]
  }
  set gates {}
  foreach net [tree_nets $root_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell} {
        set arrival [load_arrival $iterm]
        if {$arrival ne "" && $arrival - $target > $::clock_balance_window} {
          lappend gates [list $iterm [expr {[clock_arrival $iterm] - ($arrival - $target)}]]
        }
      }
    }
  }
  set moved 0
  set fed 0
  foreach item $gates {
    lassign $item iterm wanted
    set inst [$iterm getInst]
    lassign [inst_centre $inst] x y
    set candidates {}
    foreach tap $taps {
      lassign $tap tap_net tap_arrival tap_x tap_y
      if {[info exists ::removed_feed_nets($tap_net)]} {
        continue
      }
      if {[llength [$tap_net getITerms]] > $::cts_cluster_size || $tap_net eq [$iterm getNet]} {
        continue
      }
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      set arrival [expr {$tap_arrival + [feed_stages $distance] * $feed_stage}]
      if {$arrival < $wanted - $::clock_tap_tolerance || $arrival > $wanted} {
        continue
      }
      lappend candidates [list $distance $tap_net]
    }

    # Try the nearest taps and keep a move only if the gate's registers come nearer the target
    # The arrival at a tap leaves out the wire to the gate, so each move is measured.
    set old_net [$iterm getNet]
    set old_error [expr {abs([load_arrival $iterm] - $target)}]
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$::clock_retap_tries - 1}]] {
      lassign $candidate distance tap_net
      if {[feed_stages $distance]} {
        set buffers [feed_gate $iterm $tap_net]
      } else {
        set buffers {}
        $iterm disconnect
        $iterm connect $tap_net
      }
      estimate_parasitics -placement
      set new_error [expr {abs([load_arrival $iterm] - $target)}]
      if {$new_error < $old_error} {
        remove_feed $old_net
        incr moved
        if {[llength $buffers]} {
          incr fed
        }
        break
      }
      $iterm disconnect
      $iterm connect $old_net
      if {[llength $buffers]} {
        remove_feed [[output_iterm [lindex $buffers end]] getNet]
      }
      estimate_parasitics -placement
    }
  }
  puts [format "GCI: %d of %d late clock gates moved up the tree, %d of them through feed buffers, target %.3f ns" \
    $moved [llength $gates] $fed [expr {$target * 1e9}]]
}

# Add buffers behind the end of a chain, move its loads to the last, and return the last's output net
proc extend_chain {output loads count base first x y master} {
  for {set index $first} {$index < $first + $count} {incr index} {
    set output [add_clock_buffer ${base}_$index $master $output $x $y]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

proc mean_load_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [load_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Mean delay of the stages added in a round, from {added before after} of each chain, or an empty string
proc added_stage_delay {rounds} {
  set delay 0.0
  set stages 0
  foreach round $rounds {
    lassign $round added before after
    if {$added > 0} {
      set delay [expr {$delay + $after - $before}]
      incr stages $added
    }
  }
  if {$stages == 0} {
    return ""
  }
  return [expr {$delay / $stages}]
}

# Delay early loads of the tree with buffer chains, net by net
# The first stage of each chain measures the delay of one stage, which sets how many more bring the loads to the
# target. The first stage drives the spread loads and is slower than the stages added behind it, so a second round
# adds the stages still missing at the delay that the added stages were measured to have.
proc pad_early_loads {nets target prefix {skip {}}} {
  # Find every net's early loads before the first buffer goes in, so the timer is updated once
  set groups {}
  foreach net $nets {
    set early {}
    set sum 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [lsearch -exact $skip [$iterm getInst]] >= 0} {
        continue
      }
      set arrival [load_arrival $iterm]
      if {$arrival ne "" && $target - $arrival > $::clock_balance_window} {
        lappend early [concat [inst_centre [$iterm getInst]] [list $iterm]]
        set sum [expr {$sum + $arrival}]
      }
    }
    if {[llength $early]} {
      lappend groups [list $net $early $sum]
    }
  }

  set chains {}
  set index 0
  foreach group $groups {
    lassign $group net early sum
    lassign [point_centre $early] x y
    set loads {}
    foreach point $early {
      lappend loads [lindex $point 2]
    }
    set output [extend_chain $net $loads 1 ${prefix}_${index} 0 $x $y $::clock_pad_buffer]
    lappend chains [list ${prefix}_${index} $output $loads $x $y 1 [expr {$sum / [llength $early]}]]
    incr index
  }
  estimate_parasitics -placement

  # Add stages at the delay of the first
  set stages 0
  set first_round {}
  set next {}
  foreach chain $chains {
    lassign $chain base output loads x y count before
    set after [mean_load_arrival $loads]
    set stage [expr {max($after - $before, 10e-12)}]
    set more [expr {max(0, min(int(round(($target - $after) / $stage)), $::clock_pad_stages - $count))}]
    set output [extend_chain $output $loads $more $base $count $x $y $::clock_pad_buffer]
    lappend first_round [list $more $after]
    lappend next [list $base $output $loads $x $y [expr {$count + $more}]]
    incr stages [expr {$count + $more}]
  }
  estimate_parasitics -placement

  # Add the stages still missing
  set rounds {}
  foreach chain $next round $first_round {
    lappend rounds [list {*}$round [mean_load_arrival [lindex $chain 2]]]
  }
  set stage [added_stage_delay $rounds]
  set late_stages 0
  if {$stage ne ""} {
    foreach chain $next round $rounds {
      lassign $chain base output loads x y count
      set more [expr {max(0, min(int(round(($target - [lindex $round 2]) / $stage)), $::clock_pad_stages - $count))}]
      extend_chain $output $loads $more $base $count $x $y $::clock_pad_buffer
      incr late_stages $more
    }
    estimate_parasitics -placement
  }
  puts [format "GCI: %d early tree nets padded with %d buffers, %d of them in the second round, target %.3f ns" \
    [llength $chains] [expr {$stages + $late_stages}] $late_stages [expr {$target * 1e9}]]
}

# List the buffers, clock gates and clock muxes below a clock net
proc clock_tree_insts {net} {
  set found {}
  set seen($net) 1
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [info exists seen($inst)]} {
        continue
      }
      if {[string match sg13g2_buf_* $master] || $master eq $::clock_gate_cell || [string match $::clock_mux_pattern $master]} {
        set seen($inst) 1
        lappend found $inst
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Print setup slack at the slow corner and hold slack at the fast corner
proc report_clock_tree_summary {label} {
  set setup_wns [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 3]
  set setup_tns [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] 3]
  set hold_wns [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 3]
  set hold_tns [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min] 3]
  puts "GCI: $label setup WNS $setup_wns ns TNS $setup_tns ns (slow), hold WNS $hold_wns ns TNS $hold_tns ns (fast)"
}
