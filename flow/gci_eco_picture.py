# Layout picture of the metal ECO's nets
import os
import pya

# Read the ECO's nets from the wire dump
names = set(open(net_list).read().split())
shapes = []
with open(wires) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] in names and fields[1] != "VIA":
            shapes.append((fields[1], [int(value) for value in fields[2:6]]))
if not shapes:
    raise SystemExit(f"GCI: no wire of {net_list} in {wires}")

# Show the GDS dimmed, without fill
view = pya.LayoutView()
view.load_layout(in_gds, True)
view.load_layer_props(os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/sg13g2.lyp")
view.max_hier()
for layer in view.each_layer():
    layer.visible = layer.source_datatype != 22
    layer.transparent = True

# Draw the ECO's wires on a layer of their own above it
overlay = view.create_layout(True)
layout = view.cellview(overlay).layout()
layout.dbu = 0.001
top = layout.create_cell("eco_nets")
view.cellview(overlay).cell = top
colours = {"Metal2": 0x00a000, "Metal3": 0x0000ff, "Metal4": 0xff0000}
for name, colour in colours.items():
    index = layout.layer(pya.LayerInfo(name))
    for layer_name, box in shapes:
        if layer_name == name:
            top.shapes(index).insert(pya.Box(*box))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{name}@{overlay + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
left, bottom, right, top_edge = [float(value) for value in box_um.split(",")]
view.zoom_box(pya.DBox(left, bottom, right, top_edge))
view.save_image(out_png, 1200, 1200)
print(f"GCI: wrote {out_png} with {len(shapes)} wire shapes of {len(names)} nets")
