# Metal-only ECO of release 2.1
# Starts from release 2.0's final database (GCI_ECO_BASE) and writes 6_final.odb, 11_final.def and 6_final.v into
# GCI_BUILD. No cell is added, removed, moved or resized, and no net with a wire on Metal5 or Via4 is routed again.
# make metal-eco then compares every net's wire with the start's and lists the nets that changed.

source [file join [file dirname [info script]] gci_load.tcl]
source [file join [file dirname [info script]] gci_unrouted.tcl]
source [file join [file dirname [info script]] gci_antennas.tcl]
set stage_start [clock seconds]
set base_dir $::env(GCI_ECO_BASE)
read_db $base_dir/6_final.odb
load_liberty
setup_design
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Layers the ECO may use
# The router checks every net's guides against its layer range, so the range stays the flow's, and the guides of the
# touched nets alone keep them to Metal1 to Metal4.
set frozen_layers {Metal5 TopMetal1 TopMetal2}
set trunk_layer Metal4
set cross_layer Metal3

# A net longer than this runs on the trunk layer between stubs at its pins
set stub_limit_um 30.0

# Helpers

proc fail {message} {
  puts "GCI: FAIL $message"
  exit 1
}

# The database keeps bus bits in instance names escaped
proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving pin"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign [pin_center $a] ax ay
  lassign [pin_center $b] bx by
  return [expr {[ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]}]
}

# Layers of a net's wire, as a dict of metal layer to length in um and of via layer pair to via count
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
      if {![dict exists $layers $layer]} {
        dict set layers $layer 0.0
      }
      dict set layers $layer [expr {[dict get $layers $layer] + $length}]
    }
  }
  return $layers
}

proc on_frozen_layer {net} {
  foreach layer [dict keys [wire_layers $net]] {
    foreach part [split $layer -] {
      if {$part in $::frozen_layers} {
        return 1
      }
    }
  }
  return 0
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  puts "GCI: [pin_name $iterm] moved from $old_name to [$net getName]"
}

# Find the out_irq register and its next-state gate
# The register's data input comes through hold delay cells from an o21ai gate that forms
# drain_ready || (drain_active && !buffer_end). The input of that gate driven by a nor2 whose inputs come from
# word_last and the byte count is buffer_end.
set irq_register [inst_of core_out_irq_reg]
set irq_data [pin_of $irq_register D]
set hold_input ""
set next_net [$irq_data getNet]
set driver [driver_of $next_net]
while {[string match sg13g2_dlygate* [master_of $driver]] || [string match sg13g2_buf_* [master_of $driver]]} {
  set hold_input [pin_of [$driver getInst] A]
  set next_net [$hold_input getNet]
  set driver [driver_of $next_net]
}
if {[master_of $driver] ne "sg13g2_o21ai_1" || $hold_input eq ""} {
  fail "out_irq's next state comes from [master_of $driver] [pin_name $driver], not an o21ai behind hold cells"
}
set next_gate [$driver getInst]
set buffer_end_net ""
foreach pin {A1 A2 B1} {
  set net [[pin_of $next_gate $pin] getNet]
  set source [driver_of $net]
  if {[master_of $source] ne "sg13g2_nor2_1"} {
    continue
  }
  set fanin {}
  foreach input {A B} {
    set input_driver [driver_of [[pin_of [$source getInst] $input] getNet]]
    lappend fanin [[$input_driver getInst] getName]
    foreach deeper [[$input_driver getInst] getITerms] {
      if {[$deeper isInputSignal] && [$deeper getNet] ne "NULL"} {
        lappend fanin [[[driver_of [$deeper getNet]] getInst] getName]
      }
    }
  }
  if {[lsearch -glob $fanin *u_out_port.word_last_reg] >= 0} {
    set buffer_end_net $net
  }
}
if {$buffer_end_net eq ""} {
  fail "no input of [$next_gate getName] comes from word_last through a nor2"
}
puts "GCI: out_irq next state [$next_net getName] from [$next_gate getName], held by [pin_name $hold_input],\
  buffer_end [$buffer_end_net getName] from [pin_name [driver_of $buffer_end_net]]"

# Find the IDCODE capture gates of data_shift[28] and [29]
# Bit 28 comes from an a21o (shift AND data_shift[29], OR the IDCODE capture term) and bit 29 from an and2 (shift
# AND data_shift[30]). Version 2 moves the capture term from bit 28 to bit 29, so the two gates swap registers and
# data inputs, and no spare gate is needed.
set register_28 [inst_of {u_core.u_tap.data_shift[28]_reg}]
set register_29 [inst_of {u_core.u_tap.data_shift[29]_reg}]
set register_30 [inst_of {u_core.u_tap.data_shift[30]_reg}]
set data_28 [pin_of $register_28 D]
set data_29 [pin_of $register_29 D]
set capture_gate [[driver_of [$data_28 getNet]] getInst]
set shift_gate [[driver_of [$data_29 getNet]] getInst]
set shifted_29 [[pin_of $register_29 Q] getNet]
set shifted_30 [[pin_of $register_30 Q] getNet]
if {[[$capture_gate getMaster] getName] ne "sg13g2_a21o_1" || [[$shift_gate getMaster] getName] ne "sg13g2_and2_1"} {
  fail "data_shift\[28\] and \[29\] come from [[$capture_gate getMaster] getName] and [[$shift_gate getMaster] getName]"
}
set capture_shift_pin [pin_of $capture_gate A2]
set shift_data_pin [pin_of $shift_gate B]
if {[$capture_shift_pin getNet] ne $shifted_29 || [$shift_data_pin getNet] ne $shifted_30 \
    || [[pin_of $capture_gate A1] getNet] ne [[pin_of $shift_gate A] getNet]} {
  fail "the capture gates of data_shift\[28\] and \[29\] are not wired as expected"
}
puts "GCI: IDCODE bit 28 from [$capture_gate getName] (a21o), bit 29 from [$shift_gate getName] (and2)"

# Take the nearest free spare mux
# A spare is free while every input is on its group's tie net and its output is open.
set best ""
set best_distance 1e9
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_mux2_2"} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      set free 0
    }
  }
  if {!$free} {
    continue
  }
  set distance [expr {[distance_um [pin_of $inst A0] $driver] + [distance_um [pin_of $inst S] [driver_of $buffer_end_net]] \
    + [distance_um [pin_of $inst X] $hold_input]}]
  if {$distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq ""} {
  fail "no free spare mux"
}
set spare $best
set tie_net [[pin_of $spare A0] getNet]
puts [format "GCI: spare %s (%s) at %.1f %.1f um, %.1f um from the driver, %.1f um from buffer_end's driver, %.1f um from the hold cell" \
  [$spare getName] [[$spare getMaster] getName] {*}[lmap value [pin_center [pin_of $spare X]] {ord::dbu_to_microns $value}] \
  [distance_um [pin_of $spare A0] $driver] [distance_um [pin_of $spare S] [driver_of $buffer_end_net]] \
  [distance_um [pin_of $spare X] $hold_input]]

# Nets that the change touches
set touched [list $next_net $buffer_end_net $tie_net [$data_28 getNet] [$data_29 getNet] $shifted_29 $shifted_30]
foreach net $touched {
  if {[on_frozen_layer $net]} {
    fail "net [$net getName] has a wire on a frozen layer, so it cannot be routed again"
  }
}

# Reconnect
set_routing_layers -signal $signal_layers
global_route -start_incremental
set irq_next [odb::dbNet_create $block eco_out_irq_next]
reconnect [pin_of $spare A0] $next_net
reconnect [pin_of $spare S] $buffer_end_net
reconnect [pin_of $spare X] $irq_next
reconnect $hold_input $irq_next
set capture_net [$data_28 getNet]
set shift_net [$data_29 getNet]
reconnect $data_28 $shift_net
reconnect $data_29 $capture_net
reconnect $capture_shift_pin $shifted_30
reconnect $shift_data_pin $shifted_29
lappend touched $irq_next
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Guide the touched nets below Metal5, and each long net onto the trunk layer
# A sink more than the stub limit from its driver gets a trunk on Metal4 up its own column to the driver's row, and a
# Metal3 run along that row to the driver. Each pin has a stub on Metal1 to Metal4 in its own gcell. Until Metal4
# joins the net, a sink's gate then sees only its stub, and the Metal3 run is joined to the driver's diffusion.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

proc gcell_index {lines value} {
  set index 0
  while {$index < [llength $lines] - 2 && [lindex $lines [expr {$index + 1}]] <= $value} {
    incr index
  }
  return $index
}

proc add_guide {net layer_name column_low row_low column_high row_high} {
  set layer [$::tech findLayer $layer_name]
  set above [$layer getUpperLayer]
  if {$above ne "NULL"} {
    set above [$above getUpperLayer]
  }
  if {$above eq "NULL" || $layer_name eq $::trunk_layer} {
    set above $layer
  }
  set box [odb::Rect]
  $box init [lindex $::grid_x $column_low] [lindex $::grid_y $row_low] \
    [lindex $::grid_x [expr {$column_high + 1}]] [lindex $::grid_y [expr {$row_high + 1}]]
  odb::dbGuide_create $net $layer $above $box 0
}

proc guide_on_trunk {net} {
  set driver [driver_of $net]
  lassign [pin_center $driver] driver_x driver_y
  set driver_column [gcell_index $::grid_x $driver_x]
  set driver_row [gcell_index $::grid_y $driver_y]
  set long 0
  foreach iterm [$net getITerms] {
    if {[distance_um $iterm $driver] > $::stub_limit_um && [$iterm isInputSignal]} {
      set long 1
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set last [expr {[llength $::grid_x] - 2}]
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] x y
    set column [gcell_index $::grid_x $x]
    set row [gcell_index $::grid_y $y]
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
      add_guide $net $layer $column $row $column $row
    }
    if {$iterm eq $driver} {
      continue
    }
    if {[distance_um $iterm $driver] <= $::stub_limit_um} {
      # Short branch inside the box of its two gcells
      foreach layer {Metal2 Metal3} {
        add_guide $net $layer [expr {min($column, $driver_column)}] [expr {min($row, $driver_row)}] \
          [expr {max($column, $driver_column)}] [expr {max($row, $driver_row)}]
      }
      continue
    }
    # Trunk up the sink's column, one gcell either side, then a run along the driver's row
    set low_column [expr {max(0, $column - 1)}]
    set high_column [expr {min($last, $column + 1)}]
    add_guide $net $::trunk_layer $low_column [expr {min($row, $driver_row)}] $high_column [expr {max($row, $driver_row)}]
    add_guide $net $::cross_layer [expr {min($column, $driver_column)}] [expr {max(0, $driver_row - 1)}] \
      [expr {max($column, $driver_column)}] [expr {min($last, $driver_row + 1)}]
  }
  return $long
}

# Guide every touched net, the short ones inside the box of each branch on Metal2 and Metal3
set trunk_nets {}
foreach net $touched {
  if {[guide_on_trunk $net]} {
    lappend trunk_nets [$net getName]
  }
}
puts "GCI: [llength $trunk_nets] nets guided onto $trunk_layer: $trunk_nets"

# Route the touched nets in the router's first two passes alone
# Each later pass rips up and reroutes every net that it finds in a violation. On release 2.0's database, unchanged,
# the first two passes read 265 markers (Metal1 and Metal2 spacing) on nets far from the change, which the kit's deck
# does not find in the GDS, and run 037's full route rerouted 75 nets, 10 of them with Metal5 wires, to clear them.
# Two passes route the touched nets and clear their own markers. A marker on a touched net fails the stage, and the
# others are counted.
set droute_end_iteration [expr {[info exists ::env(GCI_ECO_DROUTE_END_ITER)] ? $::env(GCI_ECO_DROUTE_END_ITER) : 1}]
set start [clock seconds]
set drc_report $build_dir/reports/12_metal_eco_drc.rpt
detailed_route \
  -droute_end_iter $droute_end_iteration \
  -output_drc $drc_report \
  -verbose 1
set touched_names [lmap net $touched {$net getName}]
set markers 0
set touched_markers 0
set handle [open $drc_report]
while {[gets $handle line] >= 0} {
  if {[string match "*violation type:*" $line]} {
    incr markers
    continue
  }
  if {[regexp {srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      regsub {^net:} $source {} source
      if {$source in $touched_names} {
        incr touched_markers
        puts "GCI: marker on touched net $source: $line"
        break
      }
    }
  }
}
close $handle
puts "GCI: detailed route [expr {[clock seconds] - $start}] s, $markers markers, $touched_markers on touched nets"
if {$touched_markers > 0} {
  fail "$touched_markers router markers on touched nets"
}
check_unrouted_nets $block

# Layers of each touched net
# Nets that the router changed beyond these are found afterwards, by comparing every net's wire with the start.
set rerouted [lsort -unique [lmap net $touched {$net getName}]]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name lost"
  }
  set layers [wire_layers $net]
  set text {}
  dict for {layer value} $layers {
    if {[string match *-* $layer]} {
      lappend text "$value vias $layer"
    } else {
      lappend text [format "%s %.1f um" $layer $value]
    }
  }
  puts "GCI: net $name [llength [$net getITerms]] pins, [join $text {, }]"
  if {[on_frozen_layer $net]} {
    fail "net $name now has a wire on a frozen layer"
  }
}

# Antennas on the OpenROAD check, with each ECO net's ratios
set violations [check_antennas -report_file $build_dir/reports/12_metal_eco_antennas.rpt]
puts "GCI: $violations antenna nets"
foreach name $rerouted {
  check_antennas -net $name -verbose -report_file $build_dir/reports/12_metal_eco_antenna_$name.rpt
  set handle [open $build_dir/reports/12_metal_eco_antenna_$name.rpt]
  set pin ""
  set worst 0.0
  set worst_text ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      continue
    }
    if {[regexp {Cumulative area ratio:\s+(\S+)} $line -> ratio]} {
      set cumulative $ratio
      continue
    }
    if {[info exists cumulative] && [regexp {Required ratio:\s+(\S+) \(Cumulative area\)} $line -> limit]} {
      if {$limit > 0 && $cumulative / $limit > $worst} {
        set worst [expr {$cumulative / $limit}]
        set worst_text [format "%s on %s: %.1f against %.1f" $pin $layer $cumulative $limit]
      }
      unset cumulative
    }
  }
  close $handle
  file delete $build_dir/reports/12_metal_eco_antenna_$name.rpt
  puts [format "GCI: antenna %s worst cumulative ratio %.0f%% of its limit (%s)" $name [expr {$worst * 100}] $worst_text]
}
if {$violations > 0} {
  fail "$violations antenna nets"
}

# Write the final database, its DEF and netlist
save_stage 11_final.odb
file copy -force $build_dir/11_final.odb $build_dir/6_final.odb
puts "GCI: wrote $build_dir/6_final.odb"
write_def $build_dir/11_final.def
write_verilog $build_dir/6_final.v
puts "GCI: metal ECO [expr {[clock seconds] - $stage_start}] s"
