import sys

import pya

image_width = int(globals().get("width", "1000"))

# routed signal layers of the ECO database, lowest first
layout = pya.Layout()
layout.read(gds)
metals = [("Metal2", 10, 0xe0b0b0), ("Metal3", 30, 0xb0d8b0), ("Metal4", 50, 0xe0d0a0), ("Metal5", 67, 0xc0b0e0)]

# The new cells are drawn 12 um wide on a layer of their own, at the places
# that the netlist stage reports, so that the change shows at this scale.
marker = layout.layer(1000, 0)
top = layout.top_cell()
half = round(6.0 / layout.dbu)
cells = 0
for line in open(changes):
    words = line.split()
    if len(words) == 5 and words[0] == "added":
        x = round(int(words[3]) / 1000.0 / layout.dbu)
        y = round(int(words[4]) / 1000.0 / layout.dbu)
        top.shapes(marker).insert(pya.Box(x - half, y - half, x + half, y + half))
        cells += 1
if cells == 0:
    sys.exit("no added cells in " + changes)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name, number, colour in metals + [("new cells", 1000, 0xd00000)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = 0 if number == 1000 else 1
    view.insert_layer(view.end_layers(), properties)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
box = top.dbbox()
view.save_image(out, image_width, round(image_width * box.height() / box.width()))
