"""Stream-out"""

import argparse
import os
import re
import sys
import time

import klayout.db as db

start = time.time()
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out_file")
parser.add_argument("design")
parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEFs, after the technology LEF")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--allow-empty", default="", help="pattern of black-box macros that have no layout")
args = parser.parse_args()
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Load the kit's layer map with every LEF named by its full path. The DEF reader counts a relative LEF path
# from the DEF's folder, and a macro that it cannot find gets a dummy of no size, so that every flipped cell or
# block lands one width or height away from its site.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [os.path.abspath(path) for path in args.lef]
for path in lef_files:
    if not os.path.isfile(path):
        sys.exit(f"gds: ERROR {path} not found")
options.lefdef_config.lef_files = lef_files
def_file, out_file, design = args.def_file, args.out_file, args.design

# Read the routed design
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"gds: read {def_file}, {top.child_instances()} instances")

# Empty the cells that the DEF reader made from the LEF, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the cell and macro layouts. A hardened block's own vias and other private cells get its name
# in front, because the top's cells of the same name may differ, and each read overwrites a cell of its name.
read_options = db.LoadLayoutOptions()
read_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
library_cells = set()
for path in args.gds:
    source = db.Layout()
    source.read(path)
    tops = [cell.name for cell in source.top_cells()]
    if len(tops) == 1 and tops[0] in {cell.name for cell in layout.each_cell()} and tops[0] != design:
        for cell in source.each_cell():
            if cell.name != tops[0] and cell.name not in library_cells:
                cell.name = f"{tops[0]}_{cell.name}"
        print(f"gds: block {tops[0]} from {path}")
    else:
        library_cells.update(cell.name for cell in source.each_cell())
    staged = os.path.join(os.path.dirname(os.path.abspath(out_file)), f".{os.path.basename(path)}.staged.gds")
    source.write(staged)
    layout.read(staged, read_options)
    os.remove(staged)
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
        if args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
            print(f"gds: black box {cell.name} has no layout")
            continue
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
