# Layout picture
import sys

import klayout.db as kdb
import klayout.lay as lay

boxes_path, image_path = sys.argv[1], sys.argv[2]
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#7f7f7f", "#393b79", "#637939", "#8c6d31", "#843c39", "#7b4173", "#3182bd"]
fixed = {"die": "#000000", "macro": "#a0a0a0", "tap": "#d0d0d0", "glue": "#404040", "pin": "#ff0000"}

# Put each group of boxes on a layer of its own
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {}
with open(boxes_path) as source:
    for line in source:
        group, *values = line.split()
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        x1, y1, x2, y2 = (float(value) for value in values)
        shape = kdb.DBox(x1, y1, x2, y2)
        if group == "die":
            top.shapes(layers[group]).insert(kdb.DPath([kdb.DPoint(x1, y1), kdb.DPoint(x2, y1), kdb.DPoint(x2, y2),
                                                         kdb.DPoint(x1, y2), kdb.DPoint(x1, y1)], 0.2))
        else:
            top.shapes(layers[group]).insert(shape)

# Colour units from the palette, the rest by kind
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "layout"
units = sorted(name for name in layers if name not in fixed)
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer + 1}/0@1"
    properties.source_layer_index = layer
    colour = fixed.get(name) or palette[units.index(name) % len(palette)]
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1000, 1000)

# List the colours, since the picture has no legend
print(f"image: {image_path}")
for name in units + sorted(fixed):
    if name in layers:
        print(f"image:   {fixed.get(name) or palette[units.index(name) % len(palette)]}  {name}")
