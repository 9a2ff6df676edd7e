# Hand-off read-back in OpenSTA

source [file join [file dirname [info script]] gci_settings.tcl]
set corner $::env(GCI_HANDOFF_CORNER)
set mode $::env(GCI_HANDOFF_MODE)
set handoff_dir $::env(GCI_HANDOFF_DIR)
set record $build_dir/reports/handoff_${mode}_$corner.txt
set failures 0

proc fail {message} {
  puts "readback: FAIL $message"
  incr ::failures
}

# Read the kit views and the netlist
foreach lib $libs($corner) {
  read_liberty $lib
}
read_verilog $handoff_dir/gci_chip.v
link_design gci_chip
puts "readback: gci_chip.v linked, [llength [get_ports *]] ports, [llength [get_cells *]] instances"

# Take what the database session found
set handle [open $record]
set reference [dict create {*}[read $handle]]
close $handle

# Check that the constraints and the model are the files the database session wrote
proc check_digest {path key} {
  set digest [lindex [exec sha256sum $path] 0]
  if {$digest ne [dict get $::reference $key]} {
    fail "[file tail $path] is not the file the database session wrote"
  }
}
check_digest $handoff_dir/gci_chip.$mode.$corner.sdc sdc
if {$mode eq "func"} {
  set handle [open $build_dir/reports/handoff_model_$corner.txt]
  set model_record [dict create {*}[read $handle]]
  close $handle
  dict set reference model [dict get $model_record model]
  check_digest $handoff_dir/gci_chip.$corner.lib model
}

# Read the constraints and the parasitics
read_sdc $handoff_dir/gci_chip.$mode.$corner.sdc
puts "readback: gci_chip.$mode.$corner.sdc read, [llength [all_clocks]] clocks"
read_spef $handoff_dir/gci_chip.$corner.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set unannotated [expr {[regexp {Found (\d+) unannotated drivers} $annotation -> count] ? $count : 0}]
set partial [expr {[regexp {Found (\d+) partially unannotated drivers} $annotation -> count] ? $count : 0}]
puts "readback: gci_chip.$corner.spef read, $unannotated drivers unannotated, $partial partly"

# Compare the slack and the annotation with the database session
# The netlist, constraints and parasitics read here must time as the database did. 1 ps is allowed, since write_sdc
# rounds every value to 0.1 ps.
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "readback: setup WNS %.4f ns (database %.4f), hold WNS %.4f ns (database %.4f)" \
  $setup [dict get $reference setup] $hold [dict get $reference hold]]
if {abs($setup - [dict get $reference setup]) > 0.001 || abs($hold - [dict get $reference hold]) > 0.001} {
  fail "slack differs from the database by more than 1 ps"
}
if {$unannotated != [dict get $reference unannotated] || $partial != [dict get $reference partial]} {
  fail "annotation differs from the database ([dict get $reference unannotated] and [dict get $reference partial])"
}

# Check the timing model against the netlist's ports
if {$mode eq "func"} {
  read_liberty $handoff_dir/gci_chip.$corner.lib
  set cell [get_lib_cells gci_chip_$corner/gci_chip]
  foreach port [get_ports *] {
    if {[$cell find_liberty_port [get_full_name $port]] eq "NULL"} {
      fail "gci_chip.$corner.lib has no pin [get_full_name $port]"
    }
  }
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs
  }
  puts "readback: gci_chip.$corner.lib read, cell [get_name $cell] with $arcs timing arc sets"
  if {$arcs == 0} {
    fail "gci_chip.$corner.lib has no timing arcs"
  }
}

if {$failures} {
  puts "readback: FAIL $mode $corner"
  exit 1
}
puts "readback: PASS $mode $corner"
