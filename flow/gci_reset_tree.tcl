# Reset tree

# Replace the buffers that placement put on a reset net with a balanced tree
# Placement buffers the net as it buffers any high-fanout net, which left a chain of about 5 ns to the far clears.
# The tree here clusters the loads by location, eight to a buffer, and climbs level by level to one buffer at the
# centre of the loads, so every clear sees about the same depth.
proc build_reset_tree {source_net prefix masters {sig_type SIGNAL}} {
  set block [ord::get_db_block]

  # Collect the loads behind the placement buffers
  set sinks {}
  set buffers {}
  set pending [list $source_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} {
        lappend buffers $inst
        lappend pending [[output_iterm $inst] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }

  # Move the loads to the source and delete the old buffers and their nets
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $source_net
  }
  foreach inst $buffers {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "GCI: net [$source_net getName]: [llength $buffers] placement buffers removed, [llength $sinks] loads"

  # Build the tree from the loads upwards
  set points {}
  foreach iterm $sinks {
    lappend points [concat [inst_centre [$iterm getInst]] [list $iterm]]
  }
  set level 0
  while {[llength $points] > 1} {
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set next {}
    set index 0
    foreach cluster [split_points $points $::cts_cluster_size] {
      lassign [point_centre $cluster] x y
      set net [add_clock_buffer ${prefix}_${level}_$index $master $source_net $x $y $sig_type]
      foreach point $cluster {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $net
      }
      lappend next [list $x $y [input_iterm [$block findInst ${prefix}_${level}_$index]]]
      incr index
    }
    puts "GCI: $prefix level $level: $index $master"
    set points $next
    incr level
  }
}
