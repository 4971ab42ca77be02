# Scan flop replacement
import os
import re
import sys

import odb

source_path, target_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source_path)
block = database.getChip().getBlock()

# Find the scan enable and the scan twins of the plain flops
scan_enable = block.findNet("scan_en")
if scan_enable is None:
    sys.exit("scan_replace: the netlist has no scan_en net")
masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}
plain_flop = re.compile(r"^DFFHQNx([123])_ASAP7_75t_([LRS]+)$")


def scan_twin(name):
    match = plain_flop.match(name)
    if match is None:
        return None
    return masters[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"]


# Swap each rising-edge flop for its scan twin, keeping its name
swapped = 0
kept = {}
for instance in list(block.getInsts()):
    master_name = instance.getMaster().getName()
    twin = scan_twin(master_name)
    if twin is None:
        if instance.getMaster().isSequential() and not instance.getMaster().isBlock():
            kept[master_name] = kept.get(master_name, 0) + 1
        continue
    name = instance.getName()
    nets = {pin: instance.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    instance.destroy(instance)
    scan_flop = odb.dbInst.create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

print(f"scan_replace: {swapped} flops swapped for SDFH")
for master_name, count in sorted(kept.items()):
    print(f"scan_replace: {count} {master_name} left as they are")
odb.write_db(database, target_path)
