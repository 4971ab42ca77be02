"""Partition stream-out"""

import os
import sys
import time

import klayout.db as db

start = time.time()
def_file, out_file, design, *cell_gds_files = sys.argv[1:]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Load the kit's layer map, with the technology LEF named by its full path, because the kit's
# file counts that path from the DEF's folder and would silently drop every via
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]

# Read the routed design
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"gds: read {def_file}, {top.child_instances()} instances")

# Empty the cells that the DEF reader made from the LEF, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's cell layouts
for path in cell_gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Keep the design's own tree only
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(layout.cell(design))

# Draw each port's metal on its layer too. The layer map puts a DEF pin on the pin datatype only, where the
# rule deck and the connectivity trace read no metal.
pin_datatype = 251
for info in list(final.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    pins = final_top.shapes(final.layer(info))
    metal = final_top.shapes(final.layer(info.layer, 0))
    drawn = 0
    for shape in pins.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        metal.insert(shape)
        drawn += 1
    if drawn:
        print(f"gds: drew {drawn} pin shapes of layer {info.layer} on datatype 0")

# Stop on a cell without a layout or a cell outside the tree
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: ERROR cell {cell.name} is outside the design")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, {out_file} not written")

# Write the stream
final.write(out_file)
cells = sum(1 for _ in final.each_cell())
print(f"gds: wrote {out_file}, {cells} cells, {time.time() - start:.0f} s")
