# Placement map picture

import sys

import klayout.db as db
import klayout.lay as lay

# Colour each unit's cells, macros last
UNITS = [
    ("u_vertex", "#1f77b4"), ("u_vcache", "#17becf"), ("u_setup", "#d62728"),
    ("u_config", "#7f7f7f"), ("u_primblock", "#9467bd"), ("u_walker", "#e377c2"),
    ("gen_lane", "#ff7f0e"), ("gen_bank", "#2ca02c"), ("u_tail", "#8c564b"),
    ("u_axi", "#bcbd22"), ("u_bist", "#aec7e8"), ("u_testctl", "#aec7e8"),
]
OTHER = "#c7c7c7"
MACRO = "#303030"

boxes_path, png_path = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tiler")
layers = {}


def layer_for(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


# Read the boxes from the placed database
count = 0
with open(boxes_path) as handle:
    for line in handle:
        name, kind, x0, y0, x1, y1 = line.strip().rsplit(",", 5)
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            group = "die"
        elif kind == "macro":
            group = "macro"
        else:
            group = next((unit for unit, colour in UNITS if name.startswith(unit)), "other")
        top.shapes(layer_for(group)).insert(box)
        count += 1

# Draw each group in its colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
colours = dict(UNITS, other=OTHER, macro=MACRO, die="#000000")
for name, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.fill_color = int(colours[name][1:], 16)
    properties.frame_color = int(colours[name][1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, width, height)
print("picture: %d boxes, %s" % (count, png_path))
