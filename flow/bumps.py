# Bump feed points for the top's IR-drop analysis
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / scale
height = die.yMax() / scale

# Stagger the two rails' bumps, each rail on a 50 um grid, VSS offset by half a pitch in x and y
pitch = 50.0
pad = 16.0
points_per_pad = 5
first_site = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}

print("# Bump sites on M9, written by flow/bumps.py from the top's power grid: each rail's bumps are 50 um")
print("# apart, and each 16 um pad feeds the M9 strap of its rail under it at five points.")
print("[power]")
for net_name, (x_first, y_first) in first_site.items():
    straps = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps.append(((box.xMin() + box.xMax()) / 2 / scale, box.yMin() / scale, box.yMax() / scale))
    if not straps:
        sys.exit(f"bumps: no M9 strap on {net_name}")
    points = []
    x_site = x_first
    while x_site < width:
        y_site = y_first
        while y_site < height:
            x, y_low, y_high = min(straps, key=lambda strap: abs(strap[0] - x_site))
            if abs(x - x_site) <= pad / 2:
                for index in range(points_per_pad):
                    y = y_site - pad / 2 + index * pad / (points_per_pad - 1)
                    if y_low <= y <= y_high:
                        points.append(f'["M9", {x:.3f}, {y:.3f}]')
            y_site += pitch
        x_site += pitch
    print(f"sources.{net_name} = [")
    for start in range(0, len(points), 4):
        print("  " + ", ".join(points[start:start + 4]) + ",")
    print("]")
    print(f"bumps: {net_name} {len(points)} points", file=sys.stderr)
