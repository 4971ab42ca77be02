# Floorplan and scan checks
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Run under OpenROAD's Python, the one that has the database module
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", "4", "-exit",
               str(Path(__file__).resolve()), *sys.argv[1:]]
    os.execvp(command[0], command)

# Targets of the specification
UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 0.5
CHANNEL_MAX = 12.0
CHAIN_MAX = 2000
PARTITION_PIN_LAYER = "M4"
# The via stacks from the M2 rails to the M5 straps leave small M3 and M4 pads on the supply nets
PARTITION_POWER_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
PARTITION_STRAP_LAYERS = {"M1", "M2", "M5"}
TOP_POWER_LAYERS = {"M8", "M9"}

LEVELS = {
    "mmf_pipe": {"route_target": "groute-pipe", "top_layer": "M5", "chain_limit": "PIPE_CHAIN_LIMIT"},
    "mmf_top": {"route_target": "groute-top", "top_layer": "M7", "chain_limit": "TOP_CHAIN_LIMIT"},
}

# Port groups and their edges
PARTITION_EDGES = {
    "inner": (r"fab_clk|fab_rst_n|line[01]_\w+|ctl_\w+|cnt_\w+|scan_\w+", "west"),
    "outer": (r"pipe_clk_fast|pipe_clk_slow|pipe_rst_n|pipe_clk_out|bus_\w+", "east"),
}
TOP_EDGES = {
    "sources": (r"src[0-3]_\w+", "north"),
    "traffic manager in": (r"tm_in_\w+", "north"),
    "traffic manager out": (r"tm_out_\w+", "south"),
    "AHB": (r"ahb_\w+", "south"),
    "clock, reset and test": (r"fab_clk|fab_rst_n|scan_\w+", "south"),
    "pipes 0 to 3": (r"pipe[0-3]_\w+", "west"),
    "pipes 4 to 7": (r"pipe[4-7]_\w+", "east"),
}

parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed level")
parser.add_argument("level", choices=sorted(LEVELS))
parser.add_argument("--odb", help="placed database (default build/LEVEL/4_place.odb)")
parser.add_argument("--floorplan", help="floorplan database (default build/LEVEL/2_floorplan.odb)")
parser.add_argument("--settings", default="mk/flow.mk", help="make fragment with the flow's settings")
parser.add_argument("--taps", default="flow/taps.tcl", help="script that sets the macro halo")
parser.add_argument("--package", default="rtl/mmf_pkg.sv", help="package with the chain counts")
parser.add_argument("--only", help="comma-separated checks to run (default all)")
args = parser.parse_args()
level = args.level
settings = LEVELS[level]
placed_path = ROOT / (args.odb or f"build/{level}/4_place.odb")
floorplan_path = ROOT / (args.floorplan or f"build/{level}/2_floorplan.odb")
results = []


class Unevaluable(Exception):
    pass


def report(name, passed, figure):
    results.append(passed)
    print(f"check_floorplan: {level} {name:<22} {'PASS' if passed else 'FAIL'}  {figure}", flush=True)


def run(name, check):
    """Run one check; a check that cannot finish fails."""
    try:
        passed, figure = check()
    except Exception as error:
        passed, figure = False, f"cannot be evaluated: {error}"
    report(name, passed, figure)


def plain(name):
    return name.replace("\\", "")


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# Load a database once, and refuse a missing one
databases = {}


def load(path):
    if path not in databases:
        if not path.is_file():
            raise Unevaluable(f"no database {path}")
        database = odb.dbDatabase.create()
        odb.read_db(database, str(path))
        chip = database.getChip()
        if chip is None or chip.getBlock() is None:
            raise Unevaluable(f"{path} holds no block")
        databases[path] = database
    return databases[path].getChip().getBlock()


def placed():
    return load(placed_path)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def macros_of(block, master_name=None):
    found = [i for i in block.getInsts() if i.getMaster().isBlock()]
    if master_name is not None:
        found = [i for i in found if i.getMaster().getName() == master_name]
    return found


def partitions_by_column(block):
    partitions = macros_of(block, "mmf_pipe")
    if len(partitions) != 8:
        raise Unevaluable(f"{len(partitions)} mmf_pipe instances, not 8")
    middle = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
    west = [p for p in partitions if (p.getBBox().xMin() + p.getBBox().xMax()) / 2 < middle]
    east = [p for p in partitions if p not in west]
    if len(west) != 4 or len(east) != 4:
        raise Unevaluable(f"{len(west)} partitions west and {len(east)} east, not two columns of four")
    return west, east


def spine(block):
    west, east = partitions_by_column(block)
    return max(p.getBBox().xMax() for p in west), min(p.getBBox().xMin() for p in east)


def edge_of(block, box):
    """The die edge that a pin shape touches, or None."""
    die = block.getDieArea()
    touching = []
    if box.xMin() <= die.xMin():
        touching.append("west")
    if box.xMax() >= die.xMax():
        touching.append("east")
    if box.yMin() <= die.yMin():
        touching.append("south")
    if box.yMax() >= die.yMax():
        touching.append("north")
    return touching[0] if len(touching) == 1 else None


def signal_ports(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def make_settings(*make_arguments):
    command = ["make", "--no-print-directory", "-f", args.settings, *make_arguments]
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise Unevaluable(f"'{' '.join(command)}' failed: {result.stderr.strip()[-200:]}")
    return result.stdout


def make_variable(name):
    value = make_settings("-s", "--eval", f"print-setting: ; @echo '$({name})'", "print-setting").strip()
    if not value:
        raise Unevaluable(f"{args.settings} sets no {name}")
    return value


# Utilization of the partition at floorplan and after placement
def cell_area(block):
    area = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        area += master.getWidth() * master.getHeight()
    return area


def cell_and_tap_area(block):
    return sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
               if not i.getMaster().isBlock())


def core_area(block):
    core = block.getCoreArea()
    area = core.dx() * core.dy()
    if area <= 0:
        raise Unevaluable("the core is empty")
    return area


def floorplan_setting(name):
    """A number that flow/floorplan_pipe.tcl sets, for example its growth and utilization."""
    text = (ROOT / "flow" / "floorplan_pipe.tcl").read_text()
    match = re.search(rf"^set {name} ([\d.]+)$", text, re.M)
    if not match:
        raise Unevaluable(f"flow/floorplan_pipe.tcl sets no {name}")
    return float(match.group(1))


def check_utilization():
    growth = floorplan_setting("growth")
    planned = 100 * floorplan_setting("utilization")
    expected = planned / growth
    floorplan = load(floorplan_path)
    at_floorplan = 100 * cell_area(floorplan) / core_area(floorplan)
    block = placed()
    after_placement = 100 * cell_area(block) / core_area(block)
    with_taps = 100 * cell_and_tap_area(block) / core_area(block)
    passed = planned <= UTILIZATION and abs(at_floorplan - expected) <= UTILIZATION_TOLERANCE
    return passed, (f"{at_floorplan:.1f}% at floorplan, {expected:.1f} +/- {UTILIZATION_TOLERANCE} expected for "
                    f"{planned:.0f}% of the final cells (growth {growth}, at most {UTILIZATION:.0f}%), "
                    f"{after_placement:.1f}% placed, {with_taps:.1f}% with taps")


# Macro counts
def check_macros():
    block = placed()
    found = {}
    for macro in macros_of(block):
        found[macro.getMaster().getName()] = found.get(macro.getMaster().getName(), 0) + 1
    expected = {} if level == "mmf_pipe" else {"mmf_pipe": 8, "fakeram_256x128": 8, "fakeram7_64x256": 1}
    text = ", ".join(f"{count} {name}" for name, count in sorted(found.items())) or "none"
    return found == expected, f"{text} (planned: {', '.join(f'{c} {n}' for n, c in sorted(expected.items())) or 'none'})"


# Channels between partitions
def check_channels():
    block = placed()
    west, east = partitions_by_column(block)
    gaps = []
    aligned = True
    for column in (west, east):
        column.sort(key=lambda p: p.getBBox().yMin())
        aligned &= len({p.getBBox().xMin() for p in column}) == 1
        for lower, upper in zip(column, column[1:]):
            gaps.append(microns(block, upper.getBBox().yMin() - lower.getBBox().yMax()))
    passed = aligned and max(gaps) <= CHANNEL_MAX and min(gaps) >= 0
    return passed, (f"{len(gaps)} channels of {min(gaps):.2f} to {max(gaps):.2f} um (at most {CHANNEL_MAX:.0f}), "
                    f"columns {'aligned' if aligned else 'NOT aligned'}")


# Macro keep-outs
def halo_setting():
    text = (ROOT / args.taps).read_text()
    match_x = re.search(r"-halo_width_x\s+([\d.]+)", text)
    match_y = re.search(r"-halo_width_y\s+([\d.]+)", text)
    if not match_x or not match_y:
        raise Unevaluable(f"{args.taps} sets no macro halo")
    return float(match_x.group(1)), float(match_y.group(1))


def check_keep_outs():
    block = placed()
    halo_x, halo_y = halo_setting()
    scale = block.getDbUnitsPerMicron()
    macros = [m.getBBox() for m in macros_of(block)]
    if not macros:
        raise Unevaluable("no macros")
    boxes = [(m.xMin(), m.yMin(), m.xMax(), m.yMax()) for m in macros]
    inside = []
    closest = None
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            continue
        cell = instance.getBBox()
        for x_low, y_low, x_high, y_high in boxes:
            gap_x = max(x_low - cell.xMax(), cell.xMin() - x_high, 0)
            gap_y = max(y_low - cell.yMax(), cell.yMin() - y_high, 0)
            if gap_x < halo_x * scale and gap_y < halo_y * scale and plain(instance.getName()) not in inside:
                inside.append(plain(instance.getName()))
            clearance = max(gap_x, gap_y) / scale
            if clearance < 10 and (closest is None or clearance < closest):
                closest = clearance
    figure = (f"{len(inside)} cells within the {halo_x:g} x {halo_y:g} um halo of {len(macros)} macros"
              f"{' (' + ', '.join(inside[:3]) + ')' if inside else ''}, closest cell "
              f"{'beyond 10' if closest is None else f'{closest:.2f}'} um")
    return not inside, figure


# Pin sides and layers
def group_of(name, groups):
    matches = [group for group, (pattern, _) in groups.items() if re.fullmatch(pattern, base_name(name))]
    return matches[0] if len(matches) == 1 else None


def check_pin_sides():
    block = placed()
    groups = PARTITION_EDGES if level == "mmf_pipe" else TOP_EDGES
    counts = {group: 0 for group in groups}
    wrong = []
    for bterm in signal_ports(block):
        group = group_of(bterm.getName(), groups)
        boxes = pin_boxes(bterm)
        if group is None:
            wrong.append(f"{bterm.getName()} (no group)")
            continue
        if not boxes:
            wrong.append(f"{bterm.getName()} (no pin)")
            continue
        edges = {edge_of(block, box) for box in boxes}
        if edges != {groups[group][1]}:
            wrong.append(f"{bterm.getName()} on {'/'.join(sorted(str(e) for e in edges))}")
            continue
        counts[group] += 1
    text = ", ".join(f"{group} {counts[group]} {groups[group][1]}" for group in groups)
    return not wrong and all(counts.values()), f"{text}; {len(wrong)} wrong{': ' + ', '.join(wrong[:4]) if wrong else ''}"


def check_pin_layer():
    block = placed()
    layers = {}
    for bterm in signal_ports(block):
        for box in pin_boxes(bterm):
            name = box.getTechLayer().getName()
            layers[name] = layers.get(name, 0) + 1
    text = ", ".join(f"{count} on {name}" for name, count in sorted(layers.items())) or "no pins"
    return set(layers) == {PARTITION_PIN_LAYER}, f"{text} (all on {PARTITION_PIN_LAYER})"


def partition_pin_edge(instance, iterm):
    """inner or outer: the partition edge that a pin sits on, facing the spine or the die edge."""
    box = iterm.getBBox()
    cell = instance.getBBox()
    die = instance.getBlock().getDieArea()
    spine_side_is_east = (cell.xMin() + cell.xMax()) / 2 < (die.xMin() + die.xMax()) / 2
    if box.xMin() <= cell.xMin():
        return "outer" if spine_side_is_east else "inner"
    if box.xMax() >= cell.xMax():
        return "inner" if spine_side_is_east else "outer"
    return None


def check_partition_pins():
    block = placed()
    west, east = partitions_by_column(block)
    wrong = []
    checked = 0
    for instance in west + east:
        for iterm in instance.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = iterm.getMTerm().getName()
            group = group_of(name, PARTITION_EDGES)
            layers = {box.getTechLayer().getName() for pin in iterm.getMTerm().getMPins() for box in pin.getGeometry()}
            edge = partition_pin_edge(instance, iterm)
            if group is None or edge != group or layers != {PARTITION_PIN_LAYER}:
                wrong.append(f"{instance.getName()}/{name} {edge} {'/'.join(sorted(layers))}")
            checked += 1
    return not wrong and checked > 0, (f"{checked} pins of 8 partitions on {PARTITION_PIN_LAYER}, inner pins facing the "
                                       f"spine; {len(wrong)} wrong{': ' + ', '.join(wrong[:4]) if wrong else ''}")


def source_of(instance):
    match = re.search(r"g_source\[(\d+)\]", plain(instance.getName()))
    return int(match.group(1)) if match else None


def check_pin_places():
    block = placed()
    scale = block.getDbUnitsPerMicron()
    spine_low, spine_high = spine(block)
    spine_middle = (spine_low + spine_high) / 2
    problems = []

    # Hold the source ports above their adapter's SRAM pair
    pairs = {}
    for sram in macros_of(block, "fakeram_256x128"):
        pairs.setdefault(source_of(sram), []).append(sram.getBBox())
    for source in range(4):
        if len(pairs.get(source, [])) != 2:
            raise Unevaluable(f"source {source} has {len(pairs.get(source, []))} SRAMs")
        low = min(b.xMin() for b in pairs[source])
        high = max(b.xMax() for b in pairs[source])
        ports = [b for b in signal_ports(block) if b.getName().startswith(f"src{source}_")]
        boxes = [box for b in ports for box in pin_boxes(b)]
        if not boxes:
            raise Unevaluable(f"no src{source}_* pins")
        outside = [box for box in boxes if not low <= box.xMin() <= box.xMax() <= high]
        if outside:
            problems.append(f"src{source} {len(outside)} of {len(boxes)} pins beyond its SRAM pair "
                            f"(pins {min(b.xMin() for b in boxes) / scale:.1f} to {max(b.xMax() for b in boxes) / scale:.1f} um, "
                            f"pair {low / scale:.1f} to {high / scale:.1f} um)")

    # Centre the traffic manager's buses over the spine
    for prefix in ("tm_in_", "tm_out_"):
        boxes = [box for b in signal_ports(block) if b.getName().startswith(prefix) for box in pin_boxes(b)]
        if not boxes:
            raise Unevaluable(f"no {prefix}* ports")
        centre = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
        offset = (centre - spine_middle) / scale
        beyond = [box for box in boxes if not spine_low <= box.xMin() <= box.xMax() <= spine_high]
        if beyond or abs(offset) > 0.05 * (spine_high - spine_low) / scale:
            problems.append(f"{prefix}* centre {offset:+.1f} um off the spine centre, {len(beyond)} beyond the spine")

    # Hold each pipe's ports beside its partition
    for partition in macros_of(block, "mmf_pipe"):
        index = int(re.search(r"(\d+)$", partition.getName()).group(1))
        box = partition.getBBox()
        ports = [b for b in signal_ports(block) if b.getName().startswith(f"pipe{index}_")]
        outside = [b.getName() for b in ports for pin in pin_boxes(b) if not box.yMin() <= pin.yMin() <= pin.yMax() <= box.yMax()]
        if not ports or outside:
            problems.append(f"pipe{index} {len(outside)} of {len(ports)} beside another partition")
    figure = "sources over their SRAM pairs, traffic manager over the spine centre, pipes beside their partitions"
    return not problems, figure if not problems else "; ".join(problems)


# Macro orientation
def check_partition_orientation():
    block = placed()
    west, east = partitions_by_column(block)
    wrong = [f"{p.getName()} {p.getOrient()}" for p in west if p.getOrient() != "MY"]
    wrong += [f"{p.getName()} {p.getOrient()}" for p in east if p.getOrient() != "R0"]
    misplaced = [p.getName() for p in west if int(p.getName()[-1]) > 3]
    misplaced += [p.getName() for p in east if int(p.getName()[-1]) < 4]
    figure = f"west column {' '.join(sorted(p.getOrient() for p in west))}, east {' '.join(sorted(p.getOrient() for p in east))}"
    if misplaced:
        figure += f"; in the wrong column: {', '.join(misplaced)}"
    return not wrong and not misplaced, figure + (f"; wrong: {', '.join(wrong)}" if wrong else "")


def pin_side(instance):
    """west or east: the side of an SRAM that its signal pins lie on."""
    box = instance.getBBox()
    middle = (box.xMin() + box.xMax()) / 2
    sides = set()
    for iterm in instance.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        sides.add("west" if (pin.xMin() + pin.xMax()) / 2 < middle else "east")
    if len(sides) != 1:
        raise Unevaluable(f"{plain(instance.getName())} has pins on sides {sorted(sides)}")
    return sides.pop()


def check_sram_orientation():
    block = placed()
    pairs = {}
    for sram in macros_of(block, "fakeram_256x128"):
        pairs.setdefault(source_of(sram), []).append(sram)
    wrong = []
    for source, pair in sorted(pairs.items(), key=lambda item: str(item[0])):
        if source is None or len(pair) != 2:
            raise Unevaluable(f"SRAM pair of source {source} has {len(pair)} SRAMs")
        left, right = sorted(pair, key=lambda s: s.getBBox().xMin())
        if left.getOrient() != "MY" or right.getOrient() != "R0":
            wrong.append(f"source {source} {left.getOrient()}/{right.getOrient()}")
        if pin_side(left) != "east" or pin_side(right) != "west":
            wrong.append(f"source {source} pins {pin_side(left)}/{pin_side(right)}")
    if len(pairs) != 4:
        raise Unevaluable(f"{len(pairs)} SRAM pairs, not 4")
    figure = "4 pairs, left MY and right R0, pins facing the adapter between them"
    return not wrong, figure if not wrong else f"wrong: {', '.join(wrong)}"


# Scan chains
masters = {}


def master_kind(master):
    """scan, clock gate, buffer or other, from the master's pins."""
    name = master.getName()
    if name not in masters:
        pins = {m.getName(): m for m in master.getMTerms() if m.getSigType() in ("SIGNAL", "CLOCK")}
        inputs = [m for m in pins.values() if m.getIoType() == "INPUT"]
        outputs = [m for m in pins.values() if m.getIoType() == "OUTPUT"]
        if master.isBlock():
            kind = "block"
        elif "SI" in pins and "SE" in pins and master.isSequential():
            kind = "scan"
        elif "GCLK" in pins and "CLK" in pins:
            kind = "clock gate"
        elif not master.isSequential() and len(inputs) == 1 and len(outputs) == 1:
            kind = "buffer"
        elif master.isSequential():
            kind = "register"
        else:
            kind = "other"
        masters[name] = kind
    return masters[name]


def output_net(instance):
    outputs = [i for i in instance.getITerms() if i.isOutputSignal() and i.getNet() is not None]
    return outputs[0].getNet() if len(outputs) == 1 else None


def input_net(instance):
    inputs = [i for i in instance.getITerms() if i.isInputSignal()]
    return inputs[0].getNet() if len(inputs) == 1 else None


clock_roots = {}


def clock_root(net):
    """The port or cell output at the root of a clock net, through buffers and clock gates."""
    path = []
    while net is not None and net.getId() not in clock_roots:
        path.append(net.getId())
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        ports = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports and not drivers:
            root = ports[0].getName()
            break
        if len(drivers) != 1:
            raise Unevaluable(f"clock net {plain(net.getName())} has {len(drivers)} drivers")
        driver = drivers[0].getInst()
        kind = master_kind(driver.getMaster())
        if kind == "buffer":
            net = input_net(driver)
        elif kind == "clock gate":
            net = driver.findITerm("CLK").getNet()
        else:
            root = f"{plain(driver.getName())}/{drivers[0].getMTerm().getName()}"
            break
    else:
        root = clock_roots[net.getId()] if net is not None else "unconnected"
    for key in path:
        clock_roots[key] = root
    return root


def tree_of(flop):
    return clock_root(flop.findITerm("CLK").getNet())


def reach(net):
    """Scan inputs, partition pins and output ports that a net reaches through buffers."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            instance = iterm.getInst()
            kind = master_kind(instance.getMaster())
            if kind == "block":
                found.append(("partition", iterm))
            elif kind == "scan" and iterm.getMTerm().getName() == "SI":
                found.append(("flop", instance))
            elif kind == "buffer":
                stack.append(output_net(instance))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm))
    return found


def driver_through_buffers(net):
    while net is not None:
        drivers = [i.getInst() for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None
        if master_kind(drivers[0].getMaster()) != "buffer":
            return drivers[0]
        net = input_net(drivers[0])
    return None


def first_stage(flop):
    """A synchronizer's first flop: by its name, or by data from a register on another clock tree."""
    if re.search(r"_sync\.stage\[0\]", plain(flop.getName())):
        return True
    driver = driver_through_buffers(flop.findITerm("D").getNet())
    if driver is None or master_kind(driver.getMaster()) not in ("scan", "register") or driver.findITerm("CLK") is None:
        return False
    return tree_of(driver) != tree_of(flop)


chains_cache = {}


def chains():
    """Trace every chain from its scan input, once."""
    if "result" in chains_cache:
        return chains_cache["result"]
    block = placed()
    scan_flops = [i for i in block.getInsts() if master_kind(i.getMaster()) == "scan"]
    if not scan_flops:
        raise Unevaluable("no scan flops")
    scan_inputs = sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())), key=lambda b: bus_index(b.getName()))
    scan_outputs = [b for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName())]
    if not scan_inputs or len(scan_inputs) != len(scan_outputs):
        raise Unevaluable(f"{len(scan_inputs)} scan_in and {len(scan_outputs)} scan_out ports")
    traced = []
    partition_inputs = []
    unused = []
    for port in scan_inputs:
        targets = reach(port.getNet()) if port.getNet() is not None else []
        targets = [t for t in targets if t[0] in ("flop", "partition")]
        if not targets:
            unused.append(port.getName())
            continue
        if len(targets) > 1:
            traced.append({"input": port.getName(), "flops": [], "end": None, "error": f"reaches {len(targets)} chain starts"})
            continue
        if targets[0][0] == "partition":
            partition_inputs.append((port.getName(), targets[0][1]))
            continue
        flops = [targets[0][1]]
        chain = {"input": port.getName(), "flops": flops, "end": None, "error": None}
        while True:
            following = [t for t in reach(output_net(flops[-1])) if t[0] == "flop"
                         or (t[0] == "port" and t[1].getName().startswith("scan_out"))]
            if len(following) != 1:
                chain["error"] = f"flop {plain(flops[-1].getName())} leads to {len(following)} chain elements"
                break
            if following[0][0] == "port":
                chain["end"] = following[0][1].getName()
                break
            flops.append(following[0][1])
            if len(flops) > len(scan_flops):
                chain["error"] = "the chain loops"
                break
        traced.append(chain)

    # Follow each partition's scan outputs to the top's ports
    partition_outputs = []
    for partition in macros_of(block, "mmf_pipe"):
        for iterm in partition.getITerms():
            if re.fullmatch(r"scan_out\[\d+\]", iterm.getMTerm().getName()):
                ports = [t[1].getName() for t in reach(iterm.getNet()) if t[0] == "port" and t[1].getName().startswith("scan_out")]
                partition_outputs.append(ports[0] if len(ports) == 1 else None)
    if not traced:
        raise Unevaluable("no scan input reaches a flop")
    result = {"scan_flops": scan_flops, "chains": traced, "ports": len(scan_inputs), "unused": unused,
              "partition_inputs": partition_inputs, "partition_outputs": partition_outputs}
    chains_cache["result"] = result
    return result


def chain_errors(result):
    return [f"{c['input']}: {c['error']}" for c in result["chains"] if c["error"]]


def check_chain_length():
    result = chains()
    limit = int(make_variable(settings["chain_limit"]))
    lengths = [len(c["flops"]) for c in result["chains"]]
    errors = chain_errors(result)
    passed = not errors and max(lengths) <= CHAIN_MAX and limit <= CHAIN_MAX
    figure = (f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops (at most {CHAIN_MAX}), "
              f"flow setting {settings['chain_limit']} {limit}")
    return passed, figure + (f"; {'; '.join(errors[:2])}" if errors else "")


def check_chain_tree():
    result = chains()
    per_tree = {}
    mixed = []
    for chain in result["chains"]:
        trees = {tree_of(flop) for flop in chain["flops"]}
        if len(trees) != 1:
            mixed.append(f"{chain['input']} on {len(trees)} trees")
            continue
        tree = trees.pop()
        per_tree[tree] = per_tree.get(tree, 0) + 1
    text = ", ".join(f"{count} on {tree}" for tree, count in sorted(per_tree.items()))
    return not mixed and bool(per_tree), f"chains by clock tree: {text}" + (f"; {', '.join(mixed)}" if mixed else "")


def check_chain_end():
    result = chains()
    stages = sum(1 for flop in result["scan_flops"] if first_stage(flop))
    ends = [c for c in result["chains"] if c["flops"] and first_stage(c["flops"][-1])]
    figure = (f"{stages} synchronizer first stages among the scan flops, {len(ends)} at a chain end"
              + (f": {', '.join(plain(c['flops'][-1].getName()) for c in ends[:3])}" if ends else ""))
    errors = chain_errors(result)
    return not ends and not errors, figure + (f"; {'; '.join(errors[:2])}" if errors else "")


def check_chain_coverage():
    result = chains()
    counts = {}
    for chain in result["chains"]:
        for flop in chain["flops"]:
            counts[flop.getId()] = counts.get(flop.getId(), 0) + 1
    missing = [plain(f.getName()) for f in result["scan_flops"] if f.getId() not in counts]
    twice = sum(1 for count in counts.values() if count > 1)
    figure = (f"{len(result['scan_flops'])} scan flops, {len(counts)} on chains, {len(missing)} on none, {twice} on two"
              + (f": {', '.join(missing[:3])}" if missing else ""))
    return not missing and not twice and not chain_errors(result), figure


def package_parameter(name):
    text = (ROOT / args.package).read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise Unevaluable(f"{args.package} gives no number for {name}")
    return int(match.group(1))


def check_chain_count():
    result = chains()
    complete = [c for c in result["chains"] if c["flops"] and not c["error"]]
    own = len(complete)
    if len({c["end"] for c in complete}) != own:
        raise Unevaluable("two chains end on one scan output")
    unused = f", unused {', '.join(result['unused'])}" if result["unused"] else ""
    if level == "mmf_pipe":
        expected = package_parameter("PIPE_SCAN_CHAINS")
        passed = own == result["ports"] == expected
        return passed, f"{own} chains, {result['ports']} scan port pairs, PIPE_SCAN_CHAINS {expected}{unused}"
    expected = package_parameter("TOP_SCAN_CHAINS")
    partition_chains = package_parameter("NUM_PIPES") * package_parameter("PIPE_SCAN_CHAINS")
    inputs = len(result["partition_inputs"])
    outputs = len({port for port in result["partition_outputs"] if port})
    passed = (own == expected and inputs == outputs == partition_chains == len(result["partition_outputs"])
              and own + inputs == result["ports"])
    return passed, (f"{own} top chains (TOP_SCAN_CHAINS {expected}), {inputs} in and {outputs} out to partition "
                    f"chains (planned {partition_chains}), {result['ports']} scan port pairs{unused}")


# Routing and power layers
def check_routing_layer():
    target = settings["route_target"]
    commands = make_settings("-n", "-o", f"build/{level}/4_place.odb", target)
    layers = re.findall(r"\b(?:TOP|MAX)_ROUTING_LAYER=(\S+)", commands)
    if not layers:
        raise Unevaluable(f"{args.settings} target {target} sets no routing layer")
    passed = set(layers) == {settings["top_layer"]}
    return passed, f"{target} routes signals up to {', '.join(sorted(set(layers)))} (target {settings['top_layer']})"


def supply_layers(block):
    found = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = set()
        for special in net.getSWires():
            for wire in special.getWires():
                if not wire.isVia():
                    layers.add(wire.getTechLayer().getName())
        found[net.getName()] = layers
    if not found:
        raise Unevaluable("no supply nets")
    return found


def check_power_layers():
    block = placed()
    nets = supply_layers(block)
    pin_layers = {box.getTechLayer().getName() for b in block.getBTerms()
                  if b.getSigType() in ("POWER", "GROUND") for box in pin_boxes(b)}
    problems = []
    if level == "mmf_pipe":
        for name, layers in sorted(nets.items()):
            if not layers <= PARTITION_POWER_LAYERS or not PARTITION_STRAP_LAYERS <= layers:
                problems.append(f"{name} on {' '.join(sorted(layers))}")
        if pin_layers != {"M5"}:
            problems.append(f"supply pins on {' '.join(sorted(pin_layers))}")
        figure = (f"{', '.join(f'{n} on ' + ' '.join(sorted(l)) for n, l in sorted(nets.items()))}; supply pins on "
                  f"{' '.join(sorted(pin_layers))} (rails M1 M2, straps M5, nothing above M5)")
        return not problems, figure if not problems else "; ".join(problems)
    for name, layers in sorted(nets.items()):
        if not TOP_POWER_LAYERS <= layers:
            problems.append(f"{name} without {' '.join(sorted(TOP_POWER_LAYERS - layers))}")
    if pin_layers != {"M9"}:
        problems.append(f"supply pins on {' '.join(sorted(pin_layers))}")
    high_signals = [b.getName() for b in signal_ports(block) for box in pin_boxes(b)
                    if box.getTechLayer().getName() in TOP_POWER_LAYERS]
    if high_signals:
        problems.append(f"{len(high_signals)} signal pins on M8 or M9")
    figure = f"{' and '.join(sorted(nets))} on M8 and M9, supply pins on M9, no signal pin on M8 or M9"
    return not problems, figure if not problems else "; ".join(problems)


# Run the checks of the level
checks = [("macros", check_macros), ("pin_sides", check_pin_sides)]
if level == "mmf_pipe":
    checks = [("utilization", check_utilization)] + checks + [("pin_layer", check_pin_layer)]
else:
    checks += [("channels", check_channels), ("keep_outs", check_keep_outs), ("pin_places", check_pin_places),
               ("partition_pins", check_partition_pins), ("partition_orientation", check_partition_orientation),
               ("sram_orientation", check_sram_orientation)]
checks += [("chain_length", check_chain_length), ("chain_tree", check_chain_tree), ("chain_end", check_chain_end),
           ("chain_coverage", check_chain_coverage), ("chain_count", check_chain_count),
           ("routing_layer", check_routing_layer), ("power_layers", check_power_layers)]
if args.only:
    selected = args.only.split(",")
    unknown = sorted(set(selected) - {name for name, _ in checks})
    if unknown:
        parser.error(f"{level} has no check {', '.join(unknown)}")
    checks = [(name, check) for name, check in checks if name in selected]
print(f"check_floorplan: {level} from {placed_path}", flush=True)
for name, check in checks:
    run(name, check)

failed = results.count(False)
print(f"check_floorplan: {level} {len(results)} checks, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
