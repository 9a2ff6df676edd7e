# Antenna closing rounds

source [file join [file dirname [info script]] gci_load.tcl]
source [file join [file dirname [info script]] gci_antennas.tcl]
source [file join [file dirname [info script]] gci_unrouted.tcl]
source [file join [file dirname [info script]] gci_margin_diodes.tcl]
load_stage 10_eco.odb
set block [ord::get_db_block]
set stage_start [clock seconds]

# Put a diode beside every gate of each net with a pin over or near its limit, until no such pin is left
# Routing a net again to its new diode can push a neighbouring net over the limit. In run 023 the repair stage's
# rounds moved the miss between two long input nets along the lower SRAM row (net2810 and net2792) and ended with one
# at a ratio of 430. A first version of this stage gave only the flagged pin a diode, and the reroute of net2792 then
# put the next of its four gates at 240.8. Each round here gives every gate of such a net a diode of its own, placed
# at the pin, instead of leaving the place to the router's repair, and a pin that has a diode counts against a higher
# limit.
set rounds 4
set drc_report $build_dir/reports/10_antenna_drc.rpt
for {set round 1} {$round <= $rounds} {incr round} {
  set violations [check_antennas -report_file $build_dir/reports/10_antenna.rpt]
  set near [near_antenna_pins $build_dir/reports/10_antenna_verbose.rpt $margin_diode_fraction]
  puts "GCI: closing round $round, $violations antenna nets, [dict size $near] pins within\
    [expr {round((1 - $margin_diode_fraction) * 100)}]% of their cumulative limit or over it"
  dict for {pin fields} $near {
    puts "GCI: near $pin $fields"
  }
  if {[dict size $near] == 0} {
    break
  }

  # Give every gate of those nets a diode, since routing a net again moves its long wire to another of its pins
  foreach pin [dict keys $near] {
    set net [[$block findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell && ![dict exists $near $name]} {
        dict set near $name [list [$net getName] gate]
      }
    }
  }

  # Rename the earlier diodes, since the diode procedure numbers its cells from 0
  foreach inst [$block getInsts] {
    if {[string match margin_antenna_* [$inst getName]]} {
      $inst rename closing_${round}_[$inst getName]
    }
  }
  add_margin_diodes $near $drc_report
}

set violations [check_antennas -report_file $build_dir/reports/10_antenna.rpt]
puts "GCI: $violations antenna nets after the closing rounds"
check_unrouted_nets $block
puts "GCI: antenna closing stage [expr {[clock seconds] - $stage_start}] s"
save_stage 10_antenna.odb
