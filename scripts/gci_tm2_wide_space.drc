# TopMetal2 space beside a wide line: the kit's recommended rule TM2.bR
#
# Rule: a TopMetal2 line keeps 5.0 um from a line wider than 5.0 um where the two run parallel for more than 50 um.
# A line is wide where an opening by half the width limit (shrink by 2.5 um, grow by 2.5 um) keeps it. Every edge
# of the wide parts is checked against every TopMetal2 edge, by projection, so that two wide lines are checked against
# each other as well as a narrow line against a wide one. A pair counts when its projected run is longer than 50 um.
# The drawn metal and the fill (134/0 and 134/22) are checked together. Inductor regions are not left out, since the
# design has none.
#
# Variables: input (GDS), topcell, report (report database to write).

source($input, $topcell)
report("TopMetal2 space beside a wide line (TM2.bR)", $report)
deep

space_um = 5.0
wide_um = 5.0
run_um = 50.0

tm2 = (input(134, 0) + input(134, 22)).merged
log("TopMetal2 polygons: #{tm2.count}")
wide = tm2.sized(-(wide_um / 2.0).um).sized((wide_um / 2.0).um)
log("wide TopMetal2 polygons: #{wide.count}")
all_edges = tm2.edges
wide_edges = all_edges.and(wide.edges)
pairs = wide_edges.separation(all_edges, space_um.um, projection)
markers = pairs.polygons.with_bbox_max((run_um + 0.001).um, nil)
log("TM2.bR markers: #{markers.count}")
markers.output("TM2.bR", "Min. TopMetal2 space #{space_um} um beside a line wider than #{wide_um} um over a parallel run of more than #{run_um} um")
log("TM2.bR done")
