# Top pin placement
import re
import sys

import odb

source_path, target_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source_path)
block = database.getChip().getBlock()
tech = database.getTech()
die = block.getDieArea()
length = block.micronsToDbu(0.150)
signal_ports = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def bit_order(bterm):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", bterm.getName())
    return (match.group(1), int(match.group(2) or 0))


def select(pattern, low=None, high=None):
    found = [b for b in signal_ports if re.fullmatch(pattern, bit_order(b)[0])
             and (low is None or low <= bit_order(b)[1] <= high)]
    return sorted(found, key=bit_order)


def make_pin(bterm, layer, box):
    for old in list(bterm.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


# Spread a group of pins evenly over the tracks of a span of the north or south edge
def spread_on_edge(bterms, x_low, x_high, edge, layer_name="M5"):
    layer = tech.findLayer(layer_name)
    tracks = [x for x in block.findTrackGrid(layer).getGridX() if x_low <= x <= x_high]
    if len(tracks) < len(bterms):
        sys.exit(f"pins_top: {len(bterms)} pins do not fit between {x_low} and {x_high} on {layer_name}")
    half_width = layer.getWidth() // 2
    for index, bterm in enumerate(bterms):
        x = tracks[(2 * index + 1) * len(tracks) // (2 * len(bterms))]
        if edge == "north":
            make_pin(bterm, layer, (x - half_width, die.yMax() - length, x + half_width, die.yMax()))
        else:
            make_pin(bterm, layer, (x - half_width, die.yMin(), x + half_width, die.yMin() + length))


# Find the spine between the partition columns
partitions = [i for i in block.getInsts() if i.getMaster().getName() == "mmf_pipe"]
west_inner = max(p.getBBox().xMax() for p in partitions if p.getBBox().xMax() < die.xMax() // 2)
east_inner = min(p.getBBox().xMin() for p in partitions if p.getBBox().xMin() > die.xMax() // 2)
middle = (west_inner + east_inner) // 2

# Find each adapter's SRAM pair
pairs = {}
for instance in block.getInsts():
    if instance.getMaster().getName() == "fakeram_256x128":
        source = int(re.search(r"source\[(\d+)", instance.getName().replace("\\", "")).group(1))
        pairs.setdefault(source, []).append(instance.getBBox())

# Lay the north edge: each upper adapter's source over its channel, each lower adapter's source over the outer
# SRAM of the same pair column, whose top is free for wires down to the lower channel, and the traffic
# manager's input over the centre
for column in (0, 1):
    upper = sorted(pairs[column], key=lambda box: box.xMin())
    spread_on_edge(select(rf"src{column}_\w+"), upper[0].xMax(), upper[1].xMin(), "north")
    outer = upper[0] if column == 0 else upper[1]
    spread_on_edge(select(rf"src{column + 2}_\w+"), outer.xMin(), outer.xMax(), "north")
north_sources = select(r"src[0-3]_\w+")
north_centre = select(r"tm_in_\w+")

# Alternate the traffic manager's input bits between M5 and M7. On M5 alone its 577 pins took 577 of the 742
# tracks over the centre, and the initial detailed route broke M6 end-of-line and V5 cut spacing along them
# (T19, T20d).
centre_low = max(box.xMin() for box in pairs[0])
centre_high = min(box.xMax() for box in pairs[1])
spread_on_edge(north_centre[0::2], centre_low, centre_high, "north", "M5")
spread_on_edge(north_centre[1::2], centre_low, centre_high, "north", "M7")

# Lay the south edge: AHB, the traffic manager's output around the clock and test pins at the centre
south_root = select(r"fab_clk") + select(r"fab_rst_n") + select(r"scan_clk") + select(r"scan_mode") + select(r"scan_en")
south_west = select(r"ahb_\w+") + select(r"tm_out_data", 0, 287)
south_east = select(r"tm_out_data", 288, 575) + select(r"tm_out_valid")


# Find the partition that a port's net reaches, if any
def partition_of(bterm):
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().getName() == "mmf_pipe":
            return iterm.getInst()
    return None


# Keep the top's own chain ends beside the root, and put each partition's chain ends under the inner half of its
# column, because the chain ends have only half a cycle outside the partition in the functional modes
scan_ports = select(r"scan_in") + select(r"scan_out")
partition_scan = {"west": [], "east": []}
for bterm in scan_ports:
    partition = partition_of(bterm)
    if partition is None:
        south_east.append(bterm)
    else:
        side = "west" if partition.getBBox().xMax() < middle else "east"
        partition_scan[side].append(bterm)
per_pin = (east_inner - west_inner) // (len(south_west) + len(south_root) + len(south_east))
root_low = middle - per_pin * (len(south_root) + 1) // 2
root_high = middle + per_pin * (len(south_root) + 1) // 2
spread_on_edge(south_west, west_inner, root_low, "south")
spread_on_edge(south_root, root_low, root_high, "south")
spread_on_edge(south_east, root_high, east_inner, "south")
column_width = partitions[0].getBBox().xMax() - partitions[0].getBBox().xMin()
spread_on_edge(partition_scan["west"], west_inner - column_width // 2, west_inner, "south")
spread_on_edge(partition_scan["east"], east_inner, east_inner + column_width // 2, "south")

# Put each pipe port on the side edge level with the partition pin it joins
horizontal = tech.findLayer("M4")
horizontal_tracks = block.findTrackGrid(horizontal).getGridY()
half_horizontal = horizontal.getWidth() // 2
used = {"west": set(), "east": set()}
side_ports = select(r"pipe\d_\w+")
for bterm in side_ports:
    partition_pins = [i for i in bterm.getNet().getITerms() if i.getInst().getMaster().getName() == "mmf_pipe"]
    if not partition_pins:
        sys.exit(f"pins_top: {bterm.getName()} reaches no partition pin")
    box = partition_pins[0].getBBox()
    target = (box.yMin() + box.yMax()) // 2
    index = min(range(len(horizontal_tracks)), key=lambda k: abs(horizontal_tracks[k] - target))
    edge = "west" if int(bterm.getName()[4]) < 4 else "east"
    while index in used[edge]:
        index += 1
    used[edge].add(index)
    y = horizontal_tracks[index]
    if edge == "west":
        make_pin(bterm, horizontal, (die.xMin(), y - half_horizontal, die.xMin() + length, y + half_horizontal))
    else:
        make_pin(bterm, horizontal, (die.xMax() - length, y - half_horizontal, die.xMax(), y + half_horizontal))

# Check that every port has exactly one place
placed = north_sources + north_centre + south_west + south_root + south_east + partition_scan["west"] + \
    partition_scan["east"] + side_ports
names = [bterm.getName() for bterm in placed]
missing = sorted({b.getName() for b in signal_ports} - set(names))
if missing or len(names) != len(set(names)):
    sys.exit(f"pins_top: ports without a place {missing[:20]} or placed twice")
south = south_west + south_root + south_east + partition_scan["west"] + partition_scan["east"]
print(f"pins_top: north {len(north_sources) + len(north_centre)}, south {len(south)}, sides {len(side_ports)} "
      f"(M5, M7 and M4)")
odb.write_db(database, target_path)
