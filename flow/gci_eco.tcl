# Repair of the routed database
# Split tie nets are tied pin by pin, clock buffers over the fanout limit are split, flip-flops on upper tree nets get
# a clock buffer of their own where the edge there is slow, and slew, capacitance, fanout, setup and hold are repaired
# on the extracted parasitics.
# The changed nets are routed again, and a round of antenna repair gives every gate of a net near its limit a diode.
#
# GCI_ECO_PASS names the pass:
# - repair (the default): the repair stage, on the first detailed route, with one antenna round; what that round
#   leaves goes to the antenna closing stage.
# - close: the closing repair, on the database after the antenna closing rounds, with up to four antenna rounds, and
#   it fails if a pin is still near its limit. Run 027's antenna rounds after the repair stage routed 88 nets again
#   and left the final database 4 ps short of setup and 61 ps short of hold on a result memory data pin whose net the
#   rounds had rerouted, so timing is repaired once more after the last round. Where nothing misses its margin, no
#   cell changes and nothing is routed.

source [file join [file dirname [info script]] gci_load.tcl]
source [file join [file dirname [info script]] gci_names.tcl]
source [file join [file dirname [info script]] gci_antennas.tcl]
source [file join [file dirname [info script]] gci_unrouted.tcl]
source [file join [file dirname [info script]] gci_capacitance.tcl]
set eco_pass [expr {[info exists ::env(GCI_ECO_PASS)] ? $::env(GCI_ECO_PASS) : "repair"}]
switch -- $eco_pass {
  repair {
    set eco_from 10_droute
    set eco_to 10_eco
    set eco_label "the repair's route"
    set eco_tag eco_antenna
    set eco_antenna_rounds 1
    set eco_stage_name "timing repair stage"
  }
  close {
    set eco_from 10_antenna
    set eco_to 10_close
    set eco_label "the closing repair's route"
    set eco_tag close_antenna
    set eco_antenna_rounds 4
    set eco_stage_name "closing repair stage"
  }
  default {
    error "GCI_ECO_PASS is $eco_pass, not repair or close"
  }
}
load_stage $eco_from.odb
rename_clashing_nets
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage_start [clock seconds]

proc report_slack {label} {
  puts "GCI: $label setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd min] 3] ns"
}

# Time on the routed parasitics of each corner
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_from.$corner.spef
}
report_slack routed

# Find every net whose extracted network misses a pin
# The extractor orders a net's wires as the router wrote them, and can split one connected wire into two trees, which
# sign-off then reads as partial parasitics. Such nets are tied pin by pin or routed again below.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set split_nets {}
set in_partial 0
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set in_partial 1
  } elseif {$in_partial && [regexp {^ (\S+)$} $line -> pin]} {
    if {[catch {lappend split_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]} message]} {
      puts "GCI: no net found for the partly annotated pin $pin: $message"
    }
  }
}
puts "GCI: [llength $split_nets] nets with partial parasitics: $split_nets"

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched [dict create]

# Open the incremental global route ahead of every edit, with the fill taken out
# The global router routes only the nets that it sees change while the incremental route is open. Run 017 made the
# edits below first, and 16 of their new nets, whose cells the legaliser then left in place, got no guide and no wire.
# The layer adjustments of the first global route are left out, because the routed wires already hold their tracks,
# and with both the incremental route overflowed (GRT-0116).
set_routing_layers -signal $signal_layers
remove_fillers
global_route -start_incremental

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Tie each pin of a split tie net from a tie cell of its own
# A tie net has no timing, so a cell beside each pin replaces the long net that the extractor splits. Any other split
# net is routed again as it is.
set ties 0
foreach name $split_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set tie_iterm ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tie_iterm $iterm
    }
  }
  if {$tie_iterm eq ""} {
    puts "GCI: $name is not a tie net and is routed again as it is"
    dict set touched $name $net
    continue
  }
  set tie_master [[$tie_iterm getInst] getMaster]
  set tie_pin [[$tie_iterm getMTerm] getName]
  foreach iterm [input_loads $net] {
    set tie [odb::dbInst_create $block $tie_master ${name}_pin_tie_$ties]
    set pin_net [odb::dbNet_create $block ${name}_pin_$ties]
    [$tie findITerm $tie_pin] connect $pin_net
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $pin_net
    $inst setDoNotTouch $kept
    $tie setDoNotTouch $kept
    $tie setLocation {*}[iterm_centre $iterm]
    $tie setPlacementStatus PLACED
    dict set touched [$pin_net getName] $pin_net
    incr ties
  }
  # The old tie cell and its net drive nothing now
  set old_tie [$tie_iterm getInst]
  $old_tie setDoNotTouch 0
  odb::dbInst_destroy $old_tie
  odb::dbNet_destroy $net
}
puts "GCI: $ties pins of split tie nets tied on their own"

# Split every clock buffer over the fanout limit
# The tree builder leaves the root buffer of some gated clock nets with 16 loads. The half of its loads furthest
# right moves to a copy of the buffer at their centre.
set clock_fanout_limit 8
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  # Leave diodes out of the count, as the fanout limit does
  set loads {}
  foreach iterm [input_loads $net] {
    if {[[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $clock_fanout_limit} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    puts "GCI: clock net [$net getName] has [llength $loads] loads on [$master getName], left alone"
    continue
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [iterm_centre $iterm] 0] $iterm]
  }
  set moved [lmap pair [lrange [lsort -integer -index 0 $keyed] [expr {[llength $keyed] / 2}] end] {lindex $pair 1}]
  set copy [odb::dbInst_create $block $master [$inst getName]_split]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$input getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [iterm_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  foreach touched_net [list $net $copy_net [$input getNet]] {
    dict set touched [$touched_net getName] $touched_net
  }
  puts "GCI: [$inst getName] split, [llength $moved] of [llength $loads] loads moved"
  incr splits
}
puts "GCI: $splits clock buffers split"

# Give a flip-flop on an upper tree net a clock buffer of its own where its clock edge is slow
# The tree builder hangs some flip-flops on the nets between tree levels, up to 630 um from their driver. Run 014 read
# 218 ps of clock slew at the typical corner on four spare flip-flops, against 150, and run 019 read 176.6 ps on
# u_core.u_mbist.compare_men1[7]_reg, 285 um from its driver, which the routed wires give 196 ps at the slow corner.
# A small buffer beside the flip-flop takes the slow edge at the end of the wire and drives the clock pin alone. Every
# spare flip-flop on such a net gets one; any other flip-flop gets one where its routed clock slew at the slow corner
# is over the typical corner's limit, which holds back about a tenth for the corner. Clock gates keep their place,
# since a buffer ahead of a gate would delay its whole branch.
set spare_clock_master [[ord::get_db] findMaster sg13g2_buf_2]
set upper_clock_slew_limit 0.150
set buffered_spares 0
set buffered_registers 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  set upper 0
  foreach iterm [input_loads $net] {
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set upper 1
    }
  }
  if {!$upper} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    incr buffered_spares
  } else {
    set slew [get_property [get_pins $name/CLK] slew_max]
    if {$slew <= $upper_clock_slew_limit} {
      continue
    }
    puts "GCI: $name/CLK on upper tree net [$net getName] has a routed clock slew of $slew ns at the slow corner"
    incr buffered_registers
  }
  set buffer [odb::dbInst_create $block $spare_clock_master ${name}_clkbuf]
  set buffer_net [odb::dbNet_create $block ${name}_clk]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  $clock_pin disconnect
  $clock_pin connect $buffer_net
  $buffer setLocation {*}[iterm_centre $clock_pin]
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] $net
  dict set touched [$buffer_net getName] $buffer_net
}
puts "GCI: $buffered_spares spare flip-flops and $buffered_registers other flip-flops on upper tree nets given a clock\
  buffer"
global_connect

# Repair slew, capacitance, fanout, setup and hold
# Every net gets a placement estimate, and the extracted parasitics are read over them, so the repair times the nets
# that it leaves alone on their routed wires and estimates the ones that it changes or adds. Run 014's repair, with no
# estimates, saw the nets of its new buffers as pin loads alone, and one of them drove 503 fF against 300 at sign-off.
# Placement estimates run about 12% under the routed wires at the slow corner, so the margin keeps more in hand. With
# a capacitance margin of 15%, run 017 still read 317.6 fF against 300 at sign-off on a net whose far end a new
# buffer had taken over, so the estimate lay at least 25% under the routed wire; the capacitance margin is now 35%.
# The estimates come after the edits and the removal of the fill, since any edit after them leaves the estimator
# inconsistent (EST-0104).
set eco_design_margin 15
set eco_cap_margin 35
set cap_mend_fraction 0.85
set cap_mend_buffers {sg13g2_buf_2/X sg13g2_buf_4/X sg13g2_buf_8/X sg13g2_buf_16/X}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_from.$corner.spef
}
report_slack "edited"
set start [clock seconds]
# Setup is repaired by sizing and pin swaps alone, since rebuffering a net here stops on routes that the incremental
# global route could not restore from the guides of the routed database (RSZ-0074).
repair_design -slew_margin $eco_design_margin -cap_margin $eco_cap_margin
puts "GCI: slew, capacitance and fanout repair [expr {[clock seconds] - $start}] s"
report_slack "design repaired"

# Mend the drivers that the routed wires take near their capacitance limit
# The extraction here is the one that sign-off reads, so a driver that keeps its route keeps this load. A driver over
# the mend fraction of its limit gets a stronger cell, or a buffer, that holds the load with the repair's capacitance
# margin to spare, since its net is then routed again.
set cap_limits [liberty_capacitance_limits [lindex $libs(slow) 0]]
set cap_near [capacitance_near_limit $block $cap_limits [sta::find_scene slow] $cap_mend_fraction]
puts "GCI: [llength $cap_near] drivers over [expr {round($cap_mend_fraction * 100)}]% of their capacitance limit on the\
  routed parasitics"
lassign [mend_capacitance $block $cap_limits $cap_near [expr {$eco_cap_margin / 100.0}] $dont_use_cells \
  $cap_mend_buffers cap_mend_${eco_pass}_] cap_resized cap_buffered
puts "GCI: capacitance mended by $cap_resized resized drivers and $cap_buffered buffers"
report_slack "capacitance mended"
set start [clock seconds]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 -sequence "sizeup,swap"
puts "GCI: setup repair [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
puts "GCI: hold repair [expr {[clock seconds] - $start}] s"

# Mend hold on the routed parasitics
# repair_timing estimates every net from its placement again, so it can end over its hold margin where the routed
# wires still miss it. Run 028's closing repair read +0.050 ns, and the routed wires gave -0.061 ns on a result memory
# data pin. Each endpoint under the margin on the extracted parasitics gets a delay cell at its pin, the smallest
# that lifts it over the margin. The new cell's nets have no wire yet, so their estimate only adds to the delay.
set hold_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_mend_setup_room 1.0
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_from.$corner.spef
}
set short_endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {
  lappend short_endpoints [list [get_full_name [$path_end pin]] [$path_end slack]]
}
puts "GCI: [llength $short_endpoints] endpoints under the hold margin on the routed parasitics"
set hold_mends 0
foreach endpoint $short_endpoints {
  lassign $endpoint name slack
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "GCI: hold at port $name left at [sta::format_time $slack 3] ns"
    continue
  }
  if {[get_property $pin slack_max] < $hold_mend_setup_room} {
    puts "GCI: hold at $name left at [sta::format_time $slack 3] ns, setup slack [get_property $pin slack_max] ns"
    continue
  }
  lassign [iterm_centre [sta::sta_to_db_pin $pin]] x y
  insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_mend_$hold_mends \
    -net_name hold_mend_net_$hold_mends
  set delay_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  foreach master [lrange $hold_delay_cells 1 end] {
    if {[get_property $pin slack_min] >= $eco_hold_margin} {
      break
    }
    replace_cell $delay_cell $master
  }
  puts "GCI: hold at $name mended from [sta::format_time $slack 3] ns to [format %.3f [get_property $pin slack_min]] ns by\
    [get_full_name $delay_cell] ([get_property $delay_cell ref_name]), setup slack [format %.3f [get_property $pin slack_max]] ns"
  incr hold_mends
}
puts "GCI: $hold_mends delay cells at endpoints under the hold margin"

# Give each macro and pad input that a new buffer took over a diode of its own: the one it left behind where that
# lies within reach, else a new one
lassign [move_macro_input_diodes $block $macro_diode_reach] moved_diodes moved_diode_nets
foreach net $moved_diode_nets {
  dict set touched [$net getName] $net
}
set macro_diodes [place_macro_input_diodes $block macro_diode_${eco_pass}_]
puts "GCI: $moved_diodes diodes moved to macro and pad inputs on new nets, $macro_diodes new ones placed"
detailed_placement
report_slack repaired

# Strip the wires of every net whose cells changed or moved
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

# Fill the row gaps again ahead of routing, so the router keeps clear of the decap
filler_placement [concat $decap_cells $fill_cells]
check_placement
global_connect

# Route the changed nets
# The incremental route is allowed to end congested, since the detailed router then clears what it can and reports
# the rest. With no net changed, the detailed router is not run, since each run repeats its first passes over the
# whole die.
global_route -end_incremental -allow_congestion
set drc_report $build_dir/reports/${eco_to}_drc.rpt
if {[dict size $touched] > 0} {
  set start [clock seconds]
  detailed_route \
    -droute_end_iter $droute_end_iteration \
    -output_drc $drc_report \
    -verbose 1
  puts "GCI: detailed route [expr {[clock seconds] - $start}] s, [count_router_markers $drc_report] violations"
} else {
  file delete $drc_report
  puts "GCI: no net changed, detailed route not run"
}

# Repair antennas on the new wires, in as many rounds as the pass allows
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  set round_label [expr {$eco_antenna_rounds > 1 ? "$eco_label, round $round" : $eco_label}]
  set round_tag [expr {$eco_antenna_rounds > 1 ? "${eco_tag}_$round" : $eco_tag}]
  repair_routed_antennas $round_label $round_tag $build_dir/reports/${eco_to}_antennas.rpt $drc_report
  if {$::antenna_near_pins == 0} {
    break
  }
}
if {$eco_antenna_rounds > 1 && $::antenna_near_pins > 0} {
  recount_near_antenna_pins "$eco_label, round $eco_antenna_rounds" $build_dir/reports/${eco_to}_antennas.rpt
}
if {$eco_antenna_rounds > 1 && $::antenna_near_pins > 0} {
  puts "GCI: FAIL $::antenna_near_pins pins still over or near their antenna limit after $eco_antenna_rounds rounds"
  exit 1
}

# Stop on a net that has pins to join and no wire
check_unrouted_nets $block

puts "GCI: $eco_stage_name [expr {[clock seconds] - $stage_start}] s"
save_stage $eco_to.odb
