# Partition pin placement
import re
import sys

import odb

source_path, target_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source_path)
block = database.getChip().getBlock()
layer = database.getTech().findLayer("M4")
die = block.getDieArea()


def bit_order(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or 0))


def select(pattern, low=None, high=None):
    """Ports whose names match, in bit order, optionally within a bit range."""
    found = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base, bit = bit_order(bterm.getName())
        if not re.fullmatch(pattern, base):
            continue
        if low is not None and not low <= bit <= high:
            continue
        found.append(bterm)
    return sorted(found, key=lambda bterm: bit_order(bterm.getName()))


# Order the inner edge from the bottom: line 1, control, line 0
sideband = r"valid|first|last|header|bytes|meta|credit"
inner = (select(r"line1_data")
         + select(rf"line1_({sideband})")
         + select(r"cnt_\w+")
         + select(r"ctl_\w+")
         + select(r"fab_rst_n")
         + select(r"fab_clk")
         + select(r"scan_\w+")
         + select(rf"line0_({sideband})")
         + select(r"line0_data"))

# Order the outer edge from the bottom: low bus half, clocks and control, high bus half
outer = (select(r"bus_data", 0, 127)
         + select(r"bus_(valid|ready|start|end|empty|error)")
         + select(r"pipe_clk_out")
         + select(r"pipe_clk_fast")
         + select(r"pipe_clk_slow")
         + select(r"pipe_rst_n")
         + select(r"bus_data", 128, 255))

# Check that every port has exactly one place
placed = [bterm.getName() for bterm in inner + outer]
missing = sorted({bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")} - set(placed))
if missing or len(placed) != len(set(placed)):
    sys.exit(f"pins_pipe: ports without a place {missing} or placed twice")

# Spread each edge's pins evenly over the M4 tracks inside the core's height
grid = block.findTrackGrid(layer)
core = block.getCoreArea()
tracks = [y for y in grid.getGridY() if core.yMin() <= y <= core.yMax()]
half_width = layer.getWidth() // 2
length = block.micronsToDbu(0.150)


def place_edge(bterms, x_low, x_high):
    for index, bterm in enumerate(bterms):
        y = tracks[(2 * index + 1) * len(tracks) // (2 * len(bterms))]
        for old in list(bterm.getBPins()):
            odb.dbBPin.destroy(old)
        pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(pin, layer, x_low, y - half_width, x_high, y + half_width)
        pin.setPlacementStatus("FIRM")


place_edge(inner, die.xMin(), die.xMin() + length)
place_edge(outer, die.xMax() - length, die.xMax())
print(f"pins_pipe: {len(inner)} pins on the inner (west) edge, {len(outer)} on the outer (east) edge, M4")
odb.write_db(database, target_path)
