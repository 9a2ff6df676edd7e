# Diodes at pins near their antenna limit
# OpenROAD's antenna check and the kit's deck, made stricter as the integration notes describe, count the same wire
# about 1% apart: run 021's deck read 200.6 to 201.0 against 200 on three inputs that OpenROAD counted at 198.4 to
# 199.6, and the antenna rounds stop once no net is over the limit. Run 022 put a diode beside every pin whose
# cumulative ratio lay within 5% of its limit, on a copy of run 021's repair-stage database, and the strict deck then
# found no input over 200.

# Fraction of the cumulative limit from which a pin gets a diode
set margin_diode_fraction 0.95

# Return the pins whose cumulative antenna ratio lies at or above the fraction of their limit, as a dict of pin name
# to {net layer ratio limit}, from check_antennas -verbose
proc near_antenna_pins {report fraction} {
  check_antennas -verbose -report_file $report
  set handle [open $report]
  set near [dict create]
  set pin ""
  set net ""
  set layer ""
  set ratio ""
  set lines 0
  while {[gets $handle line] >= 0} {
    incr lines
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      set ratio ""
      continue
    }
    if {[regexp {Cumulative area ratio:\s+(\S+)} $line -> value]} {
      set ratio $value
      continue
    }
    if {$ratio ne "" && [regexp {Required ratio:\s+(\S+) \(Cumulative area\)} $line -> limit]} {
      if {$limit > 0 && $ratio >= $fraction * $limit} {
        dict set near $pin [list $net $layer $ratio $limit]
      }
      set ratio ""
    }
  }
  close $handle
  # The verbose report holds every pin of the block and runs to about 170 MB
  file delete $report
  if {$lines == 0} {
    error "GCI: the verbose antenna report is empty"
  }
  return $near
}

# Put a diode beside each near pin, legalise the diodes with every other cell locked, and route the pins' nets again
proc add_margin_diodes {near drc_report} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $::antenna_cell]
  set clearance [ord::microns_to_dbu $::antenna_clearance]
  set start [clock seconds]
  global_route -start_incremental
  set windows {}
  set diodes {}
  dict for {name fields} $near {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "GCI: near antenna pin $name not found"
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    set diode [odb::dbInst_create $block $diode_master margin_antenna_[llength $diodes]]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Clear the fill around the pins, so the diodes find free sites
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window left bottom right top
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }

  # Only the diodes move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The holes get plain fill, since decap added among routed wires can break Metal1 spacing
  filler_placement $::fill_cells
  check_placement
  global_connect
  global_route -end_incremental -allow_congestion
  detailed_route \
    -droute_end_iter $::droute_end_iteration \
    -output_drc $drc_report \
    -verbose 1
  puts "GCI: [llength $diodes] margin diodes, $removed fill cells cleared, [expr {[clock seconds] - $start}] s,\
    [count_router_markers $drc_report] router violations"
}
