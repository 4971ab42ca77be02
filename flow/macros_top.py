# Top macros and fences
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

# Size the fences from the cells' area with the placer's padding of a site on each side, at a density that
# leaves room for the buffers that repair adds. The small units get more room, because the placer adds area
# for their dense pins.
site_width = block.getRows()[0].getSite().getWidth()


def unit_area(prefix):
    return sum((i.getMaster().getWidth() + 2 * site_width) * i.getMaster().getHeight() for i in block.getInsts()
               if i.getName().replace("\\", "").startswith(prefix)) / scale / scale


# Keep the large fences under the placer's target density of 60%, because timing-driven placement inflates
# critical cells by about 11%, and an adapter fence sized at exactly 60% did not converge (GPL-0305, run T12)
fence_density = 0.55
small_fence_density = 0.45
halo = dbu(2.0)
adapter_area = max(unit_area(f"g_source[{source}].u_adapter/") for source in range(4))
print(f"macros_top: largest adapter {adapter_area:.0f} um2 of cells")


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
top_row = die.yMax() - edge_north_south - sram_height

# Hold an adapter in the channel of its pair and in a strip across its half of the spine, below the upper pairs
# and above the lower pairs, so that every strip faces the crossbar and allocator at mid-height
channel_width = half - 2 * gap - 2 * sram_width - 2 * halo
channel_area = channel_width * sram_height / scale / scale
strip_area = max(0.0, adapter_area / fence_density - channel_area)
strip = dbu(strip_area / (half / scale))
print(f"macros_top: adapter channel {channel_area:.0f} um2, strip {strip / scale:.1f} um")

# Put the allocator and the two halves of the pass-through register in one row centred at mid-height. The
# pass-through bus has one register stage and 520 ps for each half of the die's height, and on T23a, with the
# register at 37% of the height, the north half was about 250 um long. The allocator sits in the row's centre,
# the point nearest all four adapters, and each pass-through half beside it above the south pins of its 288 bits.
# A fence across the whole spine (runs T18 and T20) stopped the timing-driven placer (RSZ-2008).
spine_width = east_inner - west_inner
middle = (die.yMin() + die.yMax()) // 2
allocator_width = 2 * (sram_width + gap)
allocator_height = dbu(unit_area("u_allocator/") / small_fence_density / (allocator_width / scale))
side_width = (spine_width - allocator_width) // 2 - halo
passthrough_height = dbu(unit_area("u_passthrough/") / small_fence_density / (2 * side_width / scale))
row_height = max(allocator_height, passthrough_height)
allocator_box = (west_inner + half - allocator_width // 2, middle - allocator_height // 2,
                 west_inner + half + allocator_width // 2, middle + allocator_height // 2)
fences = {}
fences["u_allocator/"] = ([allocator_box], [])
fences["u_passthrough/"] = ([(west_inner, middle - passthrough_height // 2, west_inner + side_width,
                              middle + passthrough_height // 2),
                             (east_inner - side_width, middle - passthrough_height // 2, east_inner,
                              middle + passthrough_height // 2)],
                            [])
middle_low = middle - row_height // 2 - halo
middle_high = middle + row_height // 2 + halo

# Place the upper pairs at the north edge with their strips below them, and the lower pairs below the middle
# row with their strips above them
upper_row = die.yMax() - edge_north_south - sram_height
lower_row = middle_low - strip - 2 * halo - sram_height
row_low = {}
for adapter, pair in sorted(pairs.items()):
    pair.sort(key=lambda instance: instance.getName())
    column = adapter % 2
    row = adapter // 2
    left = west_inner + column * half + gap
    right = west_inner + (column + 1) * half - gap - sram_width
    place(pair[0], "MY", left, upper_row if row == 0 else lower_row)
    place(pair[1], "R0", right, upper_row if row == 0 else lower_row)
    print(f"macros_top: adapter {adapter} SRAMs {pair[0].getName()} and {pair[1].getName()}")
    placed_y = pair[0].getLocation()[1]
    row_low[row] = placed_y
    channel = (pair[0].getBBox().xMax() + halo, placed_y - halo, pair[1].getBBox().xMin() - halo,
               placed_y + sram_height + halo)
    if row == 0:
        strip_box = (west_inner + column * half, placed_y - halo - strip, west_inner + (column + 1) * half,
                     placed_y - halo)
    else:
        strip_box = (west_inner + column * half, placed_y + sram_height + halo, west_inner + (column + 1) * half,
                     placed_y + sram_height + halo + strip)
    fences[f"g_source[{adapter}].u_adapter/"] = ([channel, strip_box], pair)
upper_strip_low = row_low[0] - halo - strip
lower_strip_high = row_low[1] + sram_height + halo + strip
if upper_strip_low <= middle_high or lower_strip_high > middle_low:
    sys.exit("macros_top: the adapter strips overlap the middle row")

# Put the crossbar across the spine between the upper strips and the middle row, where the adapters' read
# streams, the allocator's grants and the session's headers meet, and where its sixteen lines lie nearest all
# four rows of partitions. Left alone, the placer spreads each line's registers along its partition's inner edge,
# and a source's select then fans out over 90 um. Its mux logic is dense in pins: at 50% in a 40 um band (run
# T16) its box held 46% of the detailed router's violations, so it takes all the height that is left.
crossbar_box = (west_inner, middle_high, east_inner, upper_strip_low - halo)
crossbar_density = unit_area("u_crossbar/") / ((crossbar_box[2] - crossbar_box[0]) *
                                                (crossbar_box[3] - crossbar_box[1]) / scale / scale)
if crossbar_density > 0.35:
    sys.exit(f"macros_top: the crossbar fence would be {crossbar_density:.0%} full, over 35%")
fences["u_crossbar/"] = ([crossbar_box], [])
print(f"macros_top: middle row at {middle / scale:.1f} um, {row_height / scale:.1f} um tall (allocator "
      f"{allocator_height / scale:.1f}, pass-through {passthrough_height / scale:.1f}), crossbar from "
      f"{crossbar_box[1] / scale:.1f} to {crossbar_box[3] / scale:.1f} um at {crossbar_density:.0%}, "
      f"lower SRAM row from {row_low[1] / scale:.1f} um")

# Put the register file in the south-west corner of the spine, beside the AHB pins
core_low = block.getCoreArea().yMin()
registers_width = dbu(50.0)
registers_height = dbu(unit_area("u_regs/") / fence_density / 50.0)
registers_box = (west_inner, core_low, west_inner + registers_width, core_low + registers_height)
fences["u_regs/"] = ([registers_box], [])

# Put the session SRAM in the south-east of the spine, pins towards the clock root and the session unit. At
# mid-height it stood over the crossbar (runs T8 and T12), and its 520 data wires ran through the crossbar
# to the session unit below it (2,964 global-route overflows on T12). Keep 6 um free to the east channel for
# the lines down to pipe 7.
session = session_srams[0]
session_width = session.getMaster().getWidth()
corridor = dbu(6.0)
place(session, "R0", east_inner - corridor - session_width, core_low + track)

# Put the session unit between the register file, the lower SRAM row and its SRAM's pin edge. Spread over the
# SRAM too (run T13), its cells there reached the pins round the SRAM's corner, and 2,800 overflows lay above it.
session_box = session.getBBox()
session_unit_boxes = [(west_inner, registers_box[3] + halo, session_box.xMin() - halo, row_low[1] - halo)]
session_unit_area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in session_unit_boxes) / scale / scale
if session_unit_area * fence_density < unit_area("u_session/"):
    sys.exit(f"macros_top: {session_unit_area:.0f} um2 for the session unit is under {fence_density:.0%} density")
fences["u_session/"] = (session_unit_boxes, [])

# Fence each unit: its cells stay inside, and every other cell stays out. An adapter's SRAM pair joins its
# group, because the global placer sees only the fixed cells of a group inside the fence's bounding box. The
# partition columns get no placement blockage, because the global placer counts every blockage against the
# free area of each fence.
for prefix, (boxes, srams) in fences.items():
    name = re.sub(r"[^A-Za-z0-9]+", "_", prefix).strip("_")
    region = odb.dbRegion_create(block, name)
    region.setRegionType("EXCLUSIVE")
    for box in boxes:
        odb.dbBox_create(region, *box)
    group = odb.dbGroup_create(region, name)
    members = [i for i in block.getInsts() if i.getName().replace("\\", "").startswith(prefix)]
    for instance in members + srams:
        group.addInst(instance)
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes) / scale / scale
    print(f"macros_top: fence {name}, {len(members)} cells in {area:.0f} um2")
odb.write_db(database, target_path)
