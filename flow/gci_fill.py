# Seal ring merge and density fill
import time
import pya

# Metal fill by layer: GDS layer, large square and its distance, small square and its distance
# Small squares go where no large one fits, kept 1 um from the large ones, so open ground keeps the large squares'
# density. On Metal2 to Metal5 they are 0.6 um squares 0.3 um apart, since 1 um squares at a 2.5 um pitch left the
# logic band under the 25% local density.
METAL_FILL = [
    ("Metal1", 8, 3.5, 1.5, 1.0, 1.5),
    ("Metal2", 10, 3.5, 1.5, 0.6, 0.3),
    ("Metal3", 30, 4.0, 2.0, 0.6, 0.3),
    ("Metal4", 50, 4.0, 2.0, 0.6, 0.3),
    ("Metal5", 67, 4.0, 2.0, 0.6, 0.3),
]
SMALL_TO_LARGE = 1.0
METAL_KEEP_OUT = 0.42
TOP_METAL_FILL = [("TopMetal1", 126), ("TopMetal2", 134)]
TOP_METAL_BOX = (5.0, 10.0)
TOP_METAL_DISTANCE = 3.05
TOP_METAL_KEEP_OUT = 3.0
CELL_KEEP_OUT = 1.5
FILL = 22
NOFILL = 23
SLIT = 24
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
DFPAD = (41, 0)
PAD_KEEP_OUT = 8.0
# Cells that sign-off reads as black boxes, whose whole outline is kept free of fill on the layers they use
BLACK_BOX_PREFIXES = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
dbu = layout.dbu
print(f"GCI: read {in_gds} ({top.name})")


def um(value):
    return int(round(value / dbu))


def flat(*layers):
    """The layers' shapes in the top cell's frame, with the outline of each black box that uses them in place of its
    shapes."""
    region = pya.Region()
    for number, datatype in layers:
        index = layout.layer(number, datatype)
        shapes = top.begin_shapes_rec(index)
        for prefix in BLACK_BOX_PREFIXES:
            shapes.unselect_cells(prefix + "*")
        region.insert(shapes)
        for instance in top.each_inst():
            if instance.cell.name.startswith(BLACK_BOX_PREFIXES) and not instance.cell.bbox(index).empty():
                region.insert(instance.bbox())
    return region


def grid(area, width, height, pitch_x, pitch_y, offset_x=0):
    """Boxes on a grid fixed to the origin, inside the area."""
    boxes = []
    start_x = -(-(area.left - offset_x) // pitch_x) * pitch_x + offset_x
    start_y = -(-area.bottom // pitch_y) * pitch_y
    for x in range(start_x, area.right - width + 1, pitch_x):
        for y in range(start_y, area.top - height + 1, pitch_y):
            boxes.append(pya.Box(x, y, x + width, y + height))
    return boxes


def keep_clear(boxes, margin, obstacles, within=None):
    """The boxes whose surroundings of the margin touch no obstacle and lie within the given region."""
    # Merging would join the overlapping surroundings and the obstacles' millions of shapes, so both stay raw.
    region = pya.Region()
    region.merged_semantics = False
    obstacles.merged_semantics = False
    for box in boxes:
        region.insert(box.enlarged(margin, margin))
    if within is not None:
        region = region.inside(within)
        region.merged_semantics = False
    region = region.not_interacting(obstacles)
    return [polygon.bbox().enlarged(-margin, -margin) for polygon in region.each()]


def insert(boxes, number):
    shapes = top.shapes(layout.layer(number, FILL))
    for box in boxes:
        shapes.insert(box)
    return len(boxes)


# Merge the seal ring into the top cell
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("sealring"):
        ring = instance.cell_index
        instance.flatten()
        layout.prune_cell(ring, -1)
if len(layout.top_cells()) != 1:
    raise SystemExit(f"GCI: ERROR top cells {[cell.name for cell in layout.top_cells()]}")
seal = flat(EDGE_SEAL)
if seal.is_empty():
    raise SystemExit("GCI: ERROR no seal ring in the layout")
inside = seal.holes().merged()
area = inside.bbox()
print(f"GCI: seal ring merged, fill inside {area.to_dtype(dbu)}")
trans = flat(TRANS)

# Keep fill off the bond pads and their 7 um of exit metal
pads = flat(DFPAD).sized(um(PAD_KEEP_OUT))

# Fill Metal1 to Metal5
# Large squares go first, small ones into what is left, each kept clear of drawn metal and of the large squares.
def tile(free, number, size, distance, name):
    """Squares of a size on a grid fixed to the origin, a distance apart, wherever they lie wholly in the free
    region. Returns them as a region."""
    pitch = um(size + distance)
    square = layout.create_cell(f"GCI_FILL_{name}")
    square.shapes(layout.layer(number, FILL)).insert(pya.Box(0, 0, um(size), um(size)))
    holder = layout.create_cell(f"GCI_FILL_{name}_HOLDER")
    holder.fill_region(free, square.cell_index(), pya.Box(0, 0, um(size), um(size)), pya.Vector(pitch, 0),
                       pya.Vector(0, pitch), pya.Point(0, 0))
    holder.flatten(True)
    shapes = holder.shapes(layout.layer(number, FILL))
    placed = pya.Region(shapes)
    top.shapes(layout.layer(number, FILL)).insert(shapes)
    holder.delete()
    return placed


for name, number, large, large_distance, small, small_distance in METAL_FILL:
    start = time.time()
    obstacles = flat((number, 0), (number, 2), (number, NOFILL), (number, SLIT), NO_METAL_FILLER) + trans.sized(um(1.0)) + pads
    # A square must lie wholly outside the keep-outs, so thin wires, which a shrunk keep-out would lose, stay clear.
    keep_out = obstacles.sized(um(METAL_KEEP_OUT))
    big = tile(inside - keep_out, number, large, large_distance, name + "_LARGE")
    free = inside - keep_out - big.sized(um(max(small_distance, SMALL_TO_LARGE)))
    rest = tile(free, number, small, small_distance, name + "_SMALL")
    print(f"GCI: {name} fill {big.count()} large and {rest.count()} small squares in {time.time() - start:.0f} s")

# Fill TopMetal1 and TopMetal2
for name, number in TOP_METAL_FILL:
    start = time.time()
    obstacles = flat((number, 0), (number, 2), (number, NOFILL), (number, SLIT), NO_METAL_FILLER) + trans.sized(um(4.9)) + pads
    width, height = (um(value) for value in TOP_METAL_BOX)
    spacing = um(TOP_METAL_DISTANCE)
    boxes = keep_clear(grid(area, width, height, width + spacing, height + spacing), um(TOP_METAL_KEEP_OUT), obstacles, inside)
    insert(boxes, number)
    print(f"GCI: {name} fill {len(boxes)} boxes in {time.time() - start:.0f} s")

# Fill Activ and GatPoly outside every cell
# Fill never lies over a cell, so the cells' outlines and the seal ring are the only keep-outs. A 5 um tile holds
# an Activ square and a GatPoly bar beside it, 0.3 um apart.
start = time.time()
cells = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        cells.insert(instance.bbox())
cells += trans
pitch = um(5.0)
activ = keep_clear(grid(area, um(3.4), um(3.4), pitch, pitch), um(CELL_KEEP_OUT), cells, inside)
poly = keep_clear(grid(area, um(1.0), um(4.4), pitch, pitch, um(3.7)), um(CELL_KEEP_OUT), cells, inside)
insert(activ, 1)
insert(poly, 5)
print(f"GCI: Activ fill {len(activ)} squares, GatPoly fill {len(poly)} bars in {time.time() - start:.0f} s")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_gds, options)
print(f"GCI: wrote {out_gds}")
