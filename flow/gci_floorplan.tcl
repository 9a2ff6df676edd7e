# Floorplan and pad ring

source [file join [file dirname [info script]] gci_load.tcl]

# Read the kit views and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $sram_lefs] {
  read_lef $lef
}
load_liberty
read_verilog $build_dir/1_synth.v
link_design $design
setup_design

# Sum standard cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a square core for the target utilization of cells and macros
# The north and south bank rows must also fit across it with their minimum gaps.
set bank [[ord::get_db] findMaster $bank_master]
set bank_row_width [expr {4.0 * [ord::dbu_to_microns [$bank getWidth]] + 3.0 * $bank_min_gap}]
set utilization_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set core_side [expr {ceil(max($utilization_side, $bank_row_width) / $row_height) * $row_height}]

set core_width [expr {round($core_side / $site_width) * $site_width}]
set io_depth [expr {$core_ring_margin + $io_row_depth + $bondpad_size + $seal_ring_offset}]
set die_side [expr {ceil($core_side + 2.0 * $io_depth)}]
set longest_edge 0
foreach side {north east south west} {
  set longest_edge [expr {max($longest_edge, [llength $pads($side)])}]
}
set pad_limited_side [expr {2.0 * ($io_row_depth + $bondpad_size + $seal_ring_offset) + $longest_edge * 80.0 + ($longest_edge + 1) * 2.0}]
set die_side [expr {max($die_side, ceil($pad_limited_side))}]
set core_x [expr {round(($die_side - $core_width) / 2.0 / $track_x_pitch) * $track_x_pitch}]
set core_y [expr {round(($die_side - $core_side) / 2.0 / $row_height) * $row_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_side}]] \
  -site $site

# Report the sizes
set handle [open $build_dir/reports/2_floorplan.rpt w]
foreach {key value} [list \
    cell_area_um2 $cell_area macro_area_um2 $macro_area utilization $utilization \
    utilization_side_um $utilization_side bank_row_width_um $bank_row_width \
    core_side_um $core_side core_width_um $core_width die_side_um $die_side pad_limited_side_um $pad_limited_side core_x_um $core_x core_y_um $core_y \
    start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_side)}]] {
  puts $handle [format "%s %.4f" $key $value]
  puts [format "GCI: %s %.4f" $key $value]
}
close $handle

# Cut tracks on the cells' grid
# The kit's own track pitches miss the cell pins, so every layer from Metal1 to Metal5 uses the site grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Connect pad and macro supplies
# Standard cells are connected after scan replacement, which crashes on flops whose supply pins are connected.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Build the I/O rows
make_fake_io_site -name gci_io_site -width 1 -height $io_row_depth
make_fake_io_site -name gci_corner_site -width $io_row_depth -height $io_row_depth
make_io_sites \
  -horizontal_site gci_io_site \
  -vertical_site gci_io_site \
  -corner_site gci_corner_site \
  -offset [expr {$bondpad_size + $seal_ring_offset}]

# Spread pads evenly along each edge
# Every pad then has a filler gap on both sides, which keeps supply pads from abutting their neighbours.
proc spread_pads {row names} {
  set pad_width 80.0
  set row_start [expr {$::bondpad_size + $::seal_ring_offset + $::io_row_depth}]
  set row_length [expr {$::die_side - 2.0 * $row_start}]
  set gap [expr {($row_length - [llength $names] * $pad_width) / ([llength $names] + 1)}]
  set index 0
  foreach name $names {
    set location [expr {$row_start + round($gap * ($index + 1) + $pad_width * $index)}]
    place_pad -row $row -location $location $name
    incr index
  }
}
foreach {row side} {IO_NORTH north IO_EAST east IO_SOUTH south IO_WEST west} {
  spread_pads $row $pads($side)
}

# Fill the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# Put the signal terminals on the pad pins
place_io_terminals u_pad_*/pad

save_stage 2_floorplan.odb
