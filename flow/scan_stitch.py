# Scan chain stitching by location
import re
import sys

import odb

source_path, target_path, chain_limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
database = odb.dbDatabase.create()
odb.read_db(database, source_path)
block = database.getChip().getBlock()
clock_ports = {"fab_clk", "pipe_clk_fast", "pipe_clk_slow", "scan_clk"}
clock_ports |= {bterm.getName() for bterm in block.getBTerms() if re.fullmatch(r"pipe\d_clk_(fast|slow)", bterm.getName())}

# Trace each clock net back to the clock ports that reach it
roots = {}


def clock_roots(net):
    key = net.getId()
    if key in roots:
        return roots[key]
    roots[key] = set()
    found = {bterm.getName() for bterm in net.getBTerms() if bterm.getName() in clock_ports}
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        driver = iterm.getInst()
        if driver.getMaster().isSequential() and not driver.getMaster().getName().startswith("ICG"):
            continue
        for pin in driver.getITerms():
            if pin.isInputSignal() and pin.getNet() is not None:
                if driver.getMaster().getName().startswith("ICG") and pin.getMTerm().getName() != "CLK":
                    continue
                found |= clock_roots(pin.getNet())
    roots[key] = found
    return found


def tree_of(instance):
    sources = clock_roots(instance.findITerm("CLK").getNet())
    pipe = any(name.startswith("pipe") for name in sources)
    return "pipe" if pipe else "fabric"


# Group the scan flops by clock tree
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
trees = {"fabric": [], "pipe": []}
for flop in scan_flops:
    trees[tree_of(flop)].append(flop)
tree_names = [name for name in ("fabric", "pipe") if trees[name]]


# Mark first synchronizer stages: the first flop of an mmf_sync, or a flop whose data comes from a register of
# the other tree through buffers. A synchronizer fed by logic, such as the drained level, has only its name.
def driver_through_buffers(net):
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        instance = drivers[0].getInst()
        if not instance.getMaster().getName().startswith("BUF"):
            return instance
        net = instance.findITerm("A").getNet()
    return None


def first_stage(flop):
    if re.search(r"_sync\.stage\[0\]", flop.getName().replace("\\", "")):
        return True
    driver = driver_through_buffers(flop.findITerm("D").getNet())
    if driver is None or not driver.getMaster().getName().startswith("SDFH"):
        return False
    return tree_of(driver) != tree_of(flop)


# Take the chain ports that the RTL leaves to the flow: a scan input that drives nothing yet, and the scan
# output of the same index, driven by a constant
def index_of(bterm):
    return int(re.search(r"\d+", bterm.getName()).group())


def constant_driver(net):
    """The tie cell behind a net, through buffers, or None."""
    while net is not None:
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None
        cell = drivers[0].getInst()
        if cell.getMaster().getName().startswith("TIE"):
            return cell
        if not cell.getMaster().getName().startswith("BUF"):
            return None
        net = cell.findITerm("A").getNet()
    return None


scan_outputs = {index_of(b): b for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName())}
scan_inputs = []
for bterm in sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())), key=index_of):
    net = bterm.getNet()
    free_input = net is None or not any(i.isInputSignal() for i in net.getITerms())
    output = scan_outputs.get(index_of(bterm))
    if free_input and output is not None and (output.getNet() is None or constant_driver(output.getNet())):
        scan_inputs.append(bterm)
print(f"scan_stitch: {len(scan_inputs)} free chain ports, scan_in[{', '.join(str(index_of(b)) for b in scan_inputs)}]")

# Share the chains between the trees so that the longest chain is shortest, at least one a tree
chain_count = len(scan_inputs)
best = None
for fabric_chains in range(1, chain_count + 1):
    counts = {"fabric": fabric_chains, "pipe": chain_count - fabric_chains}
    if any(counts[name] == 0 for name in tree_names):
        continue
    longest = max(-(-len(trees[name]) // counts[name]) for name in tree_names)
    if best is None or longest < best[0]:
        best = (longest, counts)
if best is None:
    sys.exit(f"scan_stitch: {chain_count} chain ports for the trees {tree_names}")
longest, counts = best
if longest > chain_limit:
    sys.exit(f"scan_stitch: the longest chain has {longest} flops, over the limit of {chain_limit}")


def center(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pin_center(bterm):
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Order each band of flops from its scan input to the nearest next flop
def order_chain(flops, start):
    remaining = {flop.getId(): flop for flop in flops}
    places = {flop.getId(): center(flop) for flop in flops}
    order = []
    x, y = start
    while remaining:
        nearest = min(remaining, key=lambda key: abs(places[key][0] - x) + abs(places[key][1] - y))
        order.append(remaining.pop(nearest))
        x, y = places[nearest]
    return order


def net_of(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        iterm.connect(net)
    return net


scan_input_index = 0
for tree in tree_names:
    flops = sorted(trees[tree], key=lambda flop: (center(flop)[1], center(flop)[0]))
    bands = counts[tree]
    for band in range(bands):
        members = flops[band * len(flops) // bands:(band + 1) * len(flops) // bands]
        scan_input = scan_inputs[scan_input_index]
        index = index_of(scan_input)
        scan_output = scan_outputs[index]
        chain = order_chain(members, pin_center(scan_input))

        # Move a plain flop to the end so that no chain ends on a synchronizer
        if first_stage(chain[-1]):
            plain = next(position for position in range(len(chain) - 1, -1, -1) if not first_stage(chain[position]))
            chain.append(chain.pop(plain))

        # Connect scan input, flop to flop, and scan output
        if scan_input.getNet() is None:
            scan_input.connect(odb.dbNet.create(block, scan_input.getName()))
        chain[0].findITerm("SI").connect(scan_input.getNet())
        for previous, flop in zip(chain, chain[1:]):
            flop.findITerm("SI").connect(net_of(previous.findITerm("QN"), f"scan_net_{previous.getId()}"))
        old_net = scan_output.getNet()
        scan_output.disconnect()
        scan_output.connect(net_of(chain[-1].findITerm("QN"), f"scan_net_{chain[-1].getId()}"))

        # Remove the constant that drove the scan output in the RTL, with its buffers
        tie = constant_driver(old_net) if old_net is not None else None
        net = old_net
        while net is not None and not any(i.isInputSignal() for i in net.getITerms()) and net.getBTermCount() == 0:
            drivers = [i.getInst() for i in net.getITerms() if i.isOutputSignal()]
            if not drivers:
                odb.dbNet.destroy(net)
                break
            driver = drivers[0]
            upstream = None if tie is None or driver.getId() == tie.getId() else driver.findITerm("A").getNet()
            odb.dbInst.destroy(driver)
            odb.dbNet.destroy(net)
            net = upstream
        print(f"scan_stitch: chain {index} on the {tree} tree, {len(chain)} flops")
        scan_input_index += 1

odb.write_db(database, target_path)
