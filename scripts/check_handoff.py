#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")

parser = argparse.ArgumentParser(description="Check that every hand-off view of a level is there and not empty")
parser.add_argument("level")
parser.add_argument("directory")
parser.add_argument("--modes", nargs="+", required=True)
args = parser.parse_args()
level = args.level
folder = Path(args.directory)
failures = []


def report(name, passed, figure):
    print(f"check_handoff: {level} {name:<30} {'PASS' if passed else 'FAIL'}  {figure}", flush=True)
    if not passed:
        failures.append(name)


# Read at most the head of a large view, enough for its header and first records
def head(path, size=4 << 20):
    with open(path, "rb") as stream:
        return stream.read(size).decode("latin-1")


# Search a whole view in pieces, for records that come after a long name map
def contains(path, pattern):
    expression = re.compile(pattern.encode())
    tail = b""
    with open(path, "rb") as stream:
        while piece := stream.read(16 << 20):
            if expression.search(tail + piece):
                return True
            tail = piece[-4096:]
    return False


def check(name, relative, test):
    path = folder / relative
    if not path.is_file():
        report(name, False, f"{path} missing")
        return
    size = path.stat().st_size
    if size == 0:
        report(name, False, f"{path} empty")
        return
    try:
        passed, figure = test(path)
    except Exception as error:
        passed, figure = False, f"cannot be read: {error}"
    report(name, passed, f"{relative}, {size / 1e6:.1f} MB, {figure}")


# Layout and abstract
def gds(path):
    start = open(path, "rb").read(4)
    return start == b"\x00\x06\x00\x02", "stream header" if start == b"\x00\x06\x00\x02" else "no stream header"


def lef(path):
    text = path.read_text(errors="replace")
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    size = re.search(rf"MACRO {level}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    passed = size is not None and re.search(rf"^END {level}\b", text, re.M) is not None and len(pins) > 2
    return passed, f"{len(pins)} pins, {size.group(1)} x {size.group(2)} um" if size else "no MACRO of the level"


check("gds", f"{level}.gds", gds)
check("lef", f"{level}.lef", lef)


# Timing views, one library a corner
def liberty(corner):
    def test(path):
        text = path.read_text(errors="replace")
        library = re.search(r"^\s*library\s*\(\s*\"?(\w+)", text, re.M)
        cell = re.search(rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)", text, re.M)
        arcs = len(re.findall(r"^\s*timing\s*\(", text, re.M))
        passed = library is not None and library.group(1) == f"{level}_{corner}" and cell is not None and arcs > 0
        return passed, f"library {library.group(1) if library else 'none'}, {arcs} timing groups"
    return test


for corner in CORNERS:
    check(f"liberty {corner}", f"{level}_{corner}.lib", liberty(corner))


# Netlists with and without taps, fillers and decaps
def netlist(physical):
    def test(path):
        found = contains(path, r"\b(TAPCELL|FILLER|DECAP)\w*_ASAP7")
        module = re.search(rf"^module {level}\b", head(path), re.M) is not None
        ends = contains(path, r"endmodule")
        passed = module and ends and found == physical
        return passed, f"module {'found' if module else 'missing'}, physical cells {'present' if found else 'absent'}"
    return test


check("netlist", f"{level}.v", netlist(False))
check("netlist with physical cells", f"{level}_physical.v", netlist(True))


# Parasitics, one file a corner
def parasitics(path):
    design = re.search(r"^\*DESIGN\s+\"?(\w+)", head(path, 1 << 16), re.M)
    nets = contains(path, r"\n\*D_NET ")
    passed = design is not None and design.group(1) == level and nets
    return passed, f"design {design.group(1) if design else 'none'}, nets {'found' if nets else 'missing'}"


for corner in CORNERS:
    check(f"spef {corner}", f"{level}_{corner}.spef", parasitics)


# Constraints of each mode, as written from the final layout at each corner and as committed
def constraints(path):
    text = path.read_text(errors="replace")
    clocks = len(re.findall(r"^\s*create_clock\b", text, re.M))
    return clocks > 0, f"{clocks} create_clock lines"


for mode in args.modes:
    for corner in CORNERS:
        check(f"sdc {mode} {corner}", f"sdc/{mode}_{corner}.sdc", constraints)
    check(f"sdc {mode} as committed", f"sdc/{mode}_source.sdc", constraints)

if failures:
    print(f"check_handoff: {level} FAIL: {len(failures)} views missing, empty or unreadable: {', '.join(failures)}")
    sys.exit(1)
print(f"check_handoff: {level} PASS: every view is in {folder}")
