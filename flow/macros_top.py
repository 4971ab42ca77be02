# Top macro placement
import re
import sys

import odb

source_path, target_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = block.getDbUnitsPerMicron()
track = 48
mirror_offset = 24


def dbu(microns):
    return int(round(microns * scale))


def snap_down(value, step=track):
    return value - value % step


def place(instance, orient, x, y):
    """Place on the M4 and M5 tracks: for MY the mirrored right edge lands on the grid."""
    width = instance.getMaster().getWidth()
    y = snap_down(y)
    if orient == "MY":
        x = snap_down(x + width) - width - mirror_offset
    else:
        x = snap_down(x)
    instance.setOrient(orient)
    instance.setLocation(x, y)
    instance.setPlacementStatus("FIRM")


def instance_index(instance):
    return int(re.search(r"(\d+)", instance.getName()).group(1))


# Find the partitions and the SRAMs by their masters
partitions = sorted((i for i in block.getInsts() if i.getMaster().getName() == "mmf_pipe"), key=instance_index)
cell_srams = [i for i in block.getInsts() if i.getMaster().getName() == "fakeram_256x128"]
session_srams = [i for i in block.getInsts() if i.getMaster().getName() == "fakeram7_64x256"]
if len(partitions) != 8 or len(cell_srams) != 8 or len(session_srams) != 1:
    sys.exit(f"macros_top: found {len(partitions)} partitions, {len(cell_srams)} + {len(session_srams)} SRAMs")

# Stack the partitions: pipes 0 to 3 down the west column (MY), pipes 4 to 7 down the east column (R0)
edge_side = dbu(5.0)
edge_north_south = dbu(11.5)
channel = dbu(10.0)
partition_width = partitions[0].getMaster().getWidth()
partition_height = partitions[0].getMaster().getHeight()
for partition in partitions:
    index = instance_index(partition)
    row = index % 4
    y = die.yMax() - edge_north_south - partition_height - row * (partition_height + channel)
    if index < 4:
        place(partition, "MY", die.xMin() + edge_side, y)
    else:
        place(partition, "R0", die.xMax() - edge_side - partition_width, y)
west_inner = die.xMin() + edge_side + partition_width + channel
east_inner = die.xMax() - edge_side - partition_width - channel
print(f"macros_top: spine from {west_inner / scale:.2f} to {east_inner / scale:.2f} um")

# Keep the spine's logic out of the channels between partitions and the margins beside them, so that they stay
# free for the lines' wires and port buffers. The blockages are soft, so repair can still buffer there.
for x_low, x_high in ((die.xMin(), west_inner - channel), (east_inner + channel, die.xMax())):
    blockage = odb.dbBlockage_create(block, x_low, die.yMin(), x_high, die.yMax())
    blockage.setSoft()


# Pair each adapter's two SRAMs and face their pins to the adapter between them
def adapter_of(instance):
    return int(re.search(r"(?:source\[|src)(\d+)", instance.getName().replace("\\", "")).group(1))


pairs = {}
for sram in cell_srams:
    pairs.setdefault(adapter_of(sram), []).append(sram)
sram_width = cell_srams[0].getMaster().getWidth()
sram_height = cell_srams[0].getMaster().getHeight()
half = (east_inner - west_inner) // 2
gap = dbu(1.0)
row_gap = dbu(6.0)
top_row = die.yMax() - edge_north_south - sram_height
for adapter, pair in sorted(pairs.items()):
    pair.sort(key=lambda instance: instance.getName())
    column = adapter % 2
    row = adapter // 2
    left = west_inner + column * half + gap
    right = west_inner + (column + 1) * half - gap - sram_width
    y = top_row - row * (sram_height + row_gap)
    place(pair[0], "MY", left, y)
    place(pair[1], "R0", right, y)
    print(f"macros_top: adapter {adapter} SRAMs {pair[0].getName()} and {pair[1].getName()}")

# Put the session SRAM at mid-height on the spine's west side, below the SRAM rows, pins towards the crossbar
session = session_srams[0]
session_height = session.getMaster().getHeight()
middle = (die.yMin() + die.yMax()) // 2
lowest_row = top_row - (max(pairs) // 2) * (sram_height + row_gap)
place(session, "MY", west_inner + gap, min(middle - session_height // 2, lowest_row - row_gap - session_height))
odb.write_db(database, target_path)
