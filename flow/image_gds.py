# Routed layout picture
import sys

import klayout.lay as lay

gds_path, image_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Load the stream and show every level of the hierarchy
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.max_hier()

# Show the routing layers M2 to M7 and hide the rest
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

# Draw the whole die at the given width
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
print(f"image_gds: {gds_path} to {image_path}, {width} x {height} pixels")
view.save_image(image_path, width, height)
