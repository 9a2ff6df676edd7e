# Check for nets left without a wire

# Every signal and clock net with at least two pins or ports must carry a wire. The detailed router routes only the
# nets that have guides and reports no violation for a net that it never saw, so a net that the incremental global
# route missed leaves the stage clean and the chip open. Prints the count and the first names, and exits 1 on any.
proc check_unrouted_nets {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    puts "GCI: FAIL [llength $unrouted] nets with pins and no wire, among them [lrange $unrouted 0 9]"
    exit 1
  }
  puts "GCI: 0 nets with pins and no wire"
}
