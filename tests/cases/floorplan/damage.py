# Damaged copies of the placed levels
import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[3]
level, out_dir = sys.argv[1], Path(sys.argv[2])
out_dir.mkdir(parents=True, exist_ok=True)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(ROOT / path))
    if database.getChip() is None:
        sys.exit(f"damage: cannot read {path}")
    return database, database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def find_instance(block, name):
    for instance in block.getInsts():
        if plain(instance.getName()) == name:
            return instance
    sys.exit(f"damage: no instance {name}")


def move_pin(block, name, layer, box):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"damage: no port {name}")
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def first_box(block, name):
    return [box for pin in block.findBTerm(name).getBPins() for box in pin.getBoxes()][0]


# Walk the chains of a partition, which the flow stitches flop QN to flop SI
def chain_of(block, index):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    buffer = [i.getInst() for i in net.getITerms() if i.isInputSignal()][0]
    net = buffer.findITerm("Y").getNet()
    flops = []
    while True:
        following = [i.getInst() for i in net.getITerms() if i.isInputSignal() and i.getMTerm().getName() == "SI"]
        if not following:
            break
        flops.append(following[0])
        net = following[0].findITerm("QN").getNet()
    return flops


def scan_out_sink(flop):
    """The output buffer pin that takes a chain's last flop to its scan output."""
    for iterm in flop.findITerm("QN").getNet().getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            output = iterm.getInst().findITerm("Y").getNet()
            if any(b.getName().startswith("scan_out") for b in output.getBTerms()):
                return iterm
    sys.exit(f"damage: {flop.getName()} drives no scan output")


def reconnect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


def clock_port(flop):
    """fabric or pipe, from the root of the flop's clock through clock gates and buffers."""
    net = flop.findITerm("CLK").getNet()
    while not net.getBTerms():
        driver = [i.getInst() for i in net.getITerms() if i.isOutputSignal()][0]
        if driver.getName().startswith("u_clock"):
            return "pipe"
        net = driver.findITerm("CLK" if driver.getMaster().getName().startswith("ICG") else "A").getNet()
    return "fabric"


def chains_by_tree(block):
    found = {"fabric": [], "pipe": []}
    for index in range(5):
        chain = chain_of(block, index)
        found[clock_port(chain[0])].append(chain)
    return found


def pipe_cases():
    cases = {}

    # Move bus_valid from the outer edge to the inner one
    def pin_wrong_edge(block):
        box = first_box(block, "bus_valid")
        die = block.getDieArea()
        move_pin(block, "bus_valid", box.getTechLayer(), (die.xMin(), box.yMin(), die.xMin() + box.getDX(), box.yMax()))
    cases["pin_wrong_edge"] = pin_wrong_edge

    # Put scan_en on M6 in its place
    def pin_wrong_layer(block):
        box = first_box(block, "scan_en")
        layer = block.getDataBase().getTech().findLayer("M6")
        move_pin(block, "scan_en", layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    cases["pin_wrong_layer"] = pin_wrong_layer

    # Join two fabric chains into one of over 3,000 flops
    def chain_too_long(block):
        first, second = chains_by_tree(block)["fabric"][:2]
        scan_out_sink(first[-1]).disconnect()
        reconnect(second[0].findITerm("SI"), first[-1].findITerm("QN").getNet())
    cases["chain_too_long"] = chain_too_long

    # Swap a fabric flop and a pipe flop between their chains
    def chain_two_trees(block):
        trees = chains_by_tree(block)
        fabric, pipe = trees["fabric"][0], trees["pipe"][0]
        f, p = 100, 100
        fabric_in = fabric[f].findITerm("SI").getNet()
        pipe_in = pipe[p].findITerm("SI").getNet()
        reconnect(fabric[f + 1].findITerm("SI"), pipe[p].findITerm("QN").getNet())
        reconnect(pipe[p + 1].findITerm("SI"), fabric[f].findITerm("QN").getNet())
        reconnect(fabric[f].findITerm("SI"), pipe_in)
        reconnect(pipe[p].findITerm("SI"), fabric_in)
    cases["chain_two_trees"] = chain_two_trees

    # Take a synchronizer's first stage out of its chain and put it at the chain's end
    def chain_ends_on_sync(block):
        for index in range(5):
            chain = chain_of(block, index)
            stages = [k for k, flop in enumerate(chain[:-2]) if re.search(r"_sync\.stage\[0\]", plain(flop.getName()))]
            if stages:
                break
        else:
            sys.exit("damage: no synchronizer first stage on a chain")
        position = stages[0]
        stage = chain[position]
        reconnect(chain[position + 1].findITerm("SI"), stage.findITerm("SI").getNet())
        sink = scan_out_sink(chain[-1])
        reconnect(stage.findITerm("SI"), chain[-1].findITerm("QN").getNet())
        reconnect(sink, stage.findITerm("QN").getNet())
    cases["chain_ends_on_sync"] = chain_ends_on_sync

    # Leave one flop off its chain
    def flop_off_chain(block):
        chain = chain_of(block, 0)
        reconnect(chain[501].findITerm("SI"), chain[500].findITerm("SI").getNet())
        chain[500].findITerm("SI").disconnect()
    cases["flop_off_chain"] = flop_off_chain

    # Add a sixth scan port pair that no chain uses
    def extra_scan_port(block):
        for name, direction in (("scan_in[5]", "INPUT"), ("scan_out[5]", "OUTPUT")):
            bterm = odb.dbBTerm.create(odb.dbNet.create(block, name), name)
            bterm.setIoType(direction)
    cases["extra_scan_port"] = extra_scan_port

    # Lay a VDD strap on M6, above the partition's layers
    def power_on_m6(block):
        net = block.findNet("VDD")
        wire = odb.dbSWire.create(net, "ROUTED")
        core = block.getCoreArea()
        layer = block.getDataBase().getTech().findLayer("M6")
        odb.dbSBox.create(wire, layer, core.xMin(), core.yMin() + 10000, core.xMax(), core.yMin() + 10288, "STRIPE")
    cases["power_on_m6"] = power_on_m6

    # Break the placement checks: a stray SRAM across the core's edge and off the tracks, a cell without its
    # supplies, and a piece of VDD that touches nothing
    def place_faults(block):
        database = block.getDataBase()
        odb.read_lef(database, f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/lef/fakeram_256x128.lef")
        sram = odb.dbInst.create(block, database.findMaster("fakeram_256x128"), "u_stray_sram")
        sram.setLocation(block.getCoreArea().xMax() - 10005, 40003)
        sram.setPlacementStatus("FIRM")
        cell = next(iter(block.getInsts()))
        for pin in ("VDD", "VSS"):
            cell.findITerm(pin).disconnect()
        wire = odb.dbSWire.create(block.findNet("VDD"), "ROUTED")
        layer = database.getTech().findLayer("M5")
        odb.dbSBox.create(wire, layer, 20000, 30000, 20120, 32000, "STRIPE")
        print(f"damage: {plain(cell.getName())} loses its supplies")
    cases["place_faults"] = place_faults
    return cases


def turn_in_place(instance, orient):
    box = instance.getBBox()
    corner = (box.xMin(), box.yMin())
    instance.setPlacementStatus("PLACED")
    instance.setOrient(orient)
    moved = instance.getBBox()
    x, y = instance.getLocation()
    instance.setLocation(x + corner[0] - moved.xMin(), y + corner[1] - moved.yMin())
    instance.setPlacementStatus("FIRM")


def top_cases():
    cases = {}

    # Move the second west partition 4 um down, which widens a channel to 14 um
    def partition_moved(block):
        partition = find_instance(block, "u_pipe1")
        x, y = partition.getLocation()
        partition.setPlacementStatus("PLACED")
        partition.setLocation(x, y - 4000)
        partition.setPlacementStatus("FIRM")
    cases["partition_moved"] = partition_moved

    # Turn an east partition to MY in its place
    def partition_flipped(block):
        turn_in_place(find_instance(block, "u_pipe5"), "MY")
    cases["partition_flipped"] = partition_flipped

    # Turn the right SRAM of source 1 to MY, so its pins face away from the adapter
    def sram_flipped(block):
        turn_in_place(find_instance(block, "g_source[1].u_sram_odd.u_macro"), "MY")
    cases["sram_flipped"] = sram_flipped

    # Move a cell of the first adapter to 1 um from an SRAM's pin edge
    def cell_in_halo(block):
        sram = find_instance(block, "g_source[0].u_sram_odd.u_macro").getBBox()
        cell = next(i for i in block.getInsts() if plain(i.getName()).startswith("g_source[0].u_adapter/"))
        cell.setLocation(sram.xMin() - 1000 - cell.getMaster().getWidth(), sram.yMin() + 20250)
    cases["cell_in_halo"] = cell_in_halo

    # Move src2_tvalid from the north edge to the south edge
    def pin_wrong_edge(block):
        box = first_box(block, "src2_tvalid")
        die = block.getDieArea()
        move_pin(block, "src2_tvalid", box.getTechLayer(), (box.xMin(), die.yMin(), box.xMax(), die.yMin() + box.getDY()))
    cases["pin_wrong_edge"] = pin_wrong_edge

    # Move pipe5_bus_valid along the east edge to beside partition 4
    def pin_beside_other_partition(block):
        box = first_box(block, "pipe5_bus_valid")
        target = find_instance(block, "u_pipe4").getBBox()
        y = (target.yMin() + target.yMax()) // 2
        move_pin(block, "pipe5_bus_valid", box.getTechLayer(), (box.xMin(), y, box.xMax(), y + box.getDY()))
    cases["pin_beside_other_partition"] = pin_beside_other_partition
    return cases


# Write each damaged copy of the placed database
source = f"build/{level}/4_place.odb"
for name, damage in (pipe_cases() if level == "mmf_pipe" else top_cases()).items():
    database, block = read(source)
    damage(block)
    odb.write_db(database, str(out_dir / f"{name}.odb"))
    print(f"damage: {level} {name} written", flush=True)

# Write a floorplan with an eighth of its cells removed
if level == "mmf_pipe":
    database, block = read(f"build/{level}/2_floorplan.odb")
    cells = [i for i in block.getInsts() if i.getMaster().getType() == "CORE"]
    for instance in cells[::8]:
        odb.dbInst.destroy(instance)
    odb.write_db(database, str(out_dir / "sparse_floorplan.odb"))
    print(f"damage: {level} sparse_floorplan written, {len(cells[::8])} of {len(cells)} cells removed", flush=True)

# Write flow settings with a wrong routing layer and a chain limit over the target
settings = (ROOT / "mk/flow.mk").read_text()
changes = {
    "wrong_layer.mk": (r"(groute-pipe:.*?TOP_ROUTING_LAYER=)M5", r"\1M6"),
    "long_chains.mk": (r"^(PIPE_CHAIN_LIMIT\s*:=\s*)2000$", r"\g<1>2500"),
}
if level == "mmf_pipe":
    for name, (pattern, replacement) in changes.items():
        changed, count = re.subn(pattern, replacement, settings, flags=re.S | re.M)
        if count != 1:
            sys.exit(f"damage: mk/flow.mk has {count} places for {name}")
        (out_dir / name).write_text(changed)
        print(f"damage: {name} written", flush=True)
