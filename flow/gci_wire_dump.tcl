# Wire shapes of every net, one line a shape

# GCI_WIRE_DUMP_DB names the database and GCI_WIRE_DUMP_OUT the text file: the net, then the layer and box of a
# segment, or VIA, the via's name and its origin.
read_db $::env(GCI_WIRE_DUMP_DB)
set block [ord::get_db_block]
set handle [open $::env(GCI_WIRE_DUMP_OUT) w]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr nets
  set name [$net getName]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        puts $handle "$name VIA [$via getName] [$point getX] [$point getY]"
      } else {
        puts $handle "$name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $handle
puts "GCI: wire shapes of $nets nets written to $::env(GCI_WIRE_DUMP_OUT)"
