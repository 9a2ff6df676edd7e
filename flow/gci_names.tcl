# Net names

# Rename each net that shares its name with an instance
# The tree and padding buffers drive nets named after themselves, which neither a Verilog netlist nor SPEF can hold.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
      $net rename "[$inst getName]_net"
      incr renamed
    }
  }
  puts "GCI: $renamed nets renamed apart from their instances"
}
