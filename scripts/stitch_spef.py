#!/usr/bin/env python3
"""Boundary nets of the flat top, stitched from the top's and the partition's parasitics"""

import argparse
import re
import sys
import time
from pathlib import Path

# OpenSTA joins a port net's parasitics across a hierarchical pin only while nothing has been timed since the
# top's SPEF was read. A later read, as after the SDC's port loads, drops the partition's side and leaves its load
# pins without wire delay, so every top net that touches a partition pin is written again here with the
# partition's port net joined at that pin.

UNIT_SCALE = {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "F": 1.0, "PF": 1e-12, "FF": 1e-15,
              "OHM": 1.0, "KOHM": 1e3, "H": 1.0, "MH": 1e-3, "UH": 1e-6, "HENRY": 1.0}


class SpefError(Exception):
    pass


def say(text):
    print(f"stitch_spef: {text}", flush=True)


class Spef:
    """The header, names, ports and nets of one SPEF file, with every name map entry resolved."""

    def __init__(self, path, keep_net=None):
        self.path = Path(path)
        if not self.path.is_file():
            raise SpefError(f"no SPEF file {self.path}")
        self.header = []
        self.settings = {}
        self.names = {}
        self.ports = {}
        self.nets = {}
        self.net_count = 0
        self.read(keep_net)

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        head, colon, tail = token.partition(self.settings.get("DELIMITER", ":"))
        if head not in self.names:
            raise SpefError(f"{self.path}: name map has no {head}")
        return self.names[head] + colon + tail

    def unit(self, key):
        value = self.settings.get(key)
        if value is None:
            raise SpefError(f"{self.path}: no *{key}")
        number, unit = value.split()
        if unit.upper() not in UNIT_SCALE:
            raise SpefError(f"{self.path}: unknown unit '{value}' in *{key}")
        return float(number) * UNIT_SCALE[unit.upper()]

    def read(self, keep_net):
        section = "header"
        net = None
        with open(self.path, errors="replace") as spef:
            for number, line in enumerate(spef, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                keyword = words[0]
                if keyword == "*NAME_MAP":
                    section = "names"
                    continue
                if keyword == "*PORTS":
                    section = "ports"
                    continue
                if keyword in ("*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE", "*VARIATION_PARAMETERS"):
                    section = "skip"
                    continue
                if keyword == "*D_NET":
                    self.net_count += 1
                    name = self.resolve(words[1])
                    net = {"name": name, "total": float(words[2]), "conn": [], "cap": [], "res": []}
                    section = "net"
                    continue
                if keyword == "*R_NET":
                    raise SpefError(f"{self.path}:{number}: reduced nets (*R_NET) are not handled")
                if section == "header":
                    self.header.append(line.rstrip("\n"))
                    if keyword.startswith("*") and len(words) > 1:
                        self.settings[keyword[1:]] = " ".join(words[1:]).strip('"')
                    continue
                if section == "names":
                    if not keyword.startswith("*") or len(words) != 2:
                        raise SpefError(f"{self.path}:{number}: unparsed name map line '{line.strip()}'")
                    self.names[keyword] = words[1]
                    continue
                if section == "ports":
                    if keyword.startswith("*") and keyword[1:].isdigit() or not keyword.startswith("*"):
                        self.ports[self.resolve(keyword)] = words[1] if len(words) > 1 else ""
                        continue
                    raise SpefError(f"{self.path}:{number}: unparsed port line '{line.strip()}'")
                if section == "skip":
                    continue
                if section in ("net", "conn", "cap", "res", "induc"):
                    if keyword == "*CONN":
                        section = "conn"
                    elif keyword == "*CAP":
                        section = "cap"
                    elif keyword == "*RES":
                        section = "res"
                    elif keyword == "*INDUC":
                        section = "induc"
                    elif keyword == "*END":
                        if keep_net is None or keep_net(net):
                            self.nets[net["name"]] = net
                        net = None
                        section = "between"
                    elif section == "conn" and keyword in ("*P", "*I"):
                        net["conn"].append([keyword, self.resolve(words[1])] + words[2:])
                    elif section == "cap" and len(words) in (3, 4):
                        nodes = [self.resolve(word) for word in words[1:-1]]
                        net["cap"].append((nodes, float(words[-1])))
                    elif section == "res" and len(words) == 4:
                        net["res"].append((self.resolve(words[1]), self.resolve(words[2]), float(words[3])))
                    elif section == "induc":
                        continue
                    else:
                        raise SpefError(f"{self.path}:{number}: unparsed line in *D_NET {net['name']}: "
                                        f"'{line.strip()}'")
                    continue
                if section == "between":
                    raise SpefError(f"{self.path}:{number}: unparsed line between nets: '{line.strip()}'")
                raise SpefError(f"{self.path}:{number}: unparsed line '{line.strip()}'")
        if section != "between":
            raise SpefError(f"{self.path}: ends {'inside a net' if net else 'before its first net'}, so it is cut short")


def plain(name):
    return name.replace("\\", "")


def local(name):
    """A partition name seen from the top: a divider inside a flat instance name must be escaped."""
    return re.sub(r"(?<!\\)/", r"\\/", name)


def own_node(net, nodes):
    """The node of a capacitor that lies on this net: a coupling capacitor names the other net's node too."""
    if len(nodes) == 1:
        return nodes[0]
    pins = {plain(entry[1]) for entry in net["conn"]}
    for node in nodes:
        owner, colon, tail = node.rpartition(":")
        if plain(node) in pins or (colon and plain(owner) == plain(net["name"]) and tail.isdigit()):
            return node
    raise SpefError(f"net {net['name']}: coupling capacitor between {nodes[0]} and {nodes[1]} touches neither "
                    "its pins nor its own nodes")


def main():
    parser = argparse.ArgumentParser(description="Stitch the partition's port nets into the top's boundary nets")
    parser.add_argument("top_spef")
    parser.add_argument("partition_spef")
    parser.add_argument("output")
    parser.add_argument("--instances", default=",".join(f"u_pipe{index}" for index in range(8)),
                        help="partition instances, comma-separated (default u_pipe0 to u_pipe7)")
    args = parser.parse_args()
    instances = [name for name in args.instances.split(",") if name]
    start = time.time()

    # Read the partition's port nets
    say(f"reading {args.partition_spef}")
    partition = Spef(args.partition_spef, keep_net=lambda net: any(c[0] == "*P" for c in net["conn"]))
    port_nets = {}
    for net in partition.nets.values():
        ports = [plain(c[1]) for c in net["conn"] if c[0] == "*P"]
        if len(ports) > 1:
            raise SpefError(f"partition net {net['name']} reaches ports {ports}, a feedthrough this stitch can't join")
        port_nets[ports[0]] = net
    say(f"partition: {partition.net_count} nets, {len(partition.ports)} ports, {len(port_nets)} port nets")

    # Read the top's nets that touch a partition pin
    say(f"reading {args.top_spef}")
    delimiter = ":"

    def partition_pins(net):
        found = []
        for entry in net["conn"]:
            if entry[0] != "*I":
                continue
            instance, _, pin = entry[1].rpartition(delimiter)
            if plain(instance) in instances:
                found.append((plain(instance), pin))
        return found

    top = Spef(args.top_spef, keep_net=lambda net: bool(partition_pins(net)))
    for spef in (top, partition):
        for key in ("DIVIDER", "DELIMITER"):
            expected = "/" if key == "DIVIDER" else ":"
            if spef.settings.get(key, expected) != expected:
                raise SpefError(f"{spef.path}: *{key} {spef.settings[key]} (only {expected} is handled)")
    say(f"top: {top.net_count} nets, {len(top.nets)} touch a partition pin")
    if not top.nets:
        raise SpefError(f"no net of {args.top_spef} touches a pin of {', '.join(instances)}")

    # Scale the partition's values to the top's units
    cap_scale = partition.unit("C_UNIT") / top.unit("C_UNIT")
    res_scale = partition.unit("R_UNIT") / top.unit("R_UNIT")
    if cap_scale != 1 or res_scale != 1:
        say(f"partition values scaled to the top's units: capacitance x{cap_scale:g}, resistance x{res_scale:g}")

    # Join each partition pin's port net at the top's node for that pin
    stitched = 0
    joined = 0
    unmatched = []
    with open(args.output, "w") as out:
        out.write("\n".join(top.header) + "\n\n")
        for net in top.nets.values():
            name = net["name"]
            used = [int(m.group(1)) for nodes, _ in net["cap"] for node in nodes
                    if (m := re.fullmatch(re.escape(name) + r":(\d+)", node))]
            next_id = max(used, default=0) + 1
            conn = [list(entry) for entry in net["conn"]]
            caps = [(own_node(net, nodes), value) for nodes, value in net["cap"]]
            resistors = list(net["res"])
            total = net["total"]
            for instance, pin in partition_pins(net):
                port = port_nets.get(plain(pin))
                if port is None:
                    direction = partition.ports.get(plain(pin), partition.ports.get(pin))
                    if direction != "I":
                        raise SpefError(f"{instance}/{plain(pin)}: the partition's SPEF has no net for it and "
                                        f"{'lists it as ' + direction if direction else 'does not list it'}")
                    unmatched.append(f"{instance}/{plain(pin)}")
                    continue
                joined += 1
                top_node = f"{instance}{delimiter}{pin}"
                renamed = {}

                def node_of(node):
                    if plain(node) == plain(port["name"]) or plain(node) == plain(pin):
                        return top_node
                    owner, colon, tail = node.rpartition(delimiter)
                    if colon and plain(owner) == plain(port["name"]) and tail.isdigit():
                        nonlocal next_id
                        if node not in renamed:
                            renamed[node] = f"{name}{delimiter}{next_id}"
                            next_id += 1
                        return renamed[node]
                    if colon:
                        return f"{instance}/{local(node)}"
                    raise SpefError(f"partition net {port['name']}: node '{node}' is neither a pin nor its own node")

                for entry in port["conn"]:
                    if entry[0] == "*I":
                        conn.append(["*I", f"{instance}/{local(entry[1])}"] + entry[2:])
                # Ground the coupling capacitance, as read_spef does without -keep_capacitive_coupling
                for nodes, value in port["cap"]:
                    caps.append((node_of(own_node(port, nodes)), value * cap_scale))
                for first, second, value in port["res"]:
                    resistors.append((node_of(first), node_of(second), value * res_scale))
                total += port["total"] * cap_scale
            out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            for entry in conn:
                out.write(" ".join(entry) + "\n")
            out.write("*CAP\n")
            for index, (node, value) in enumerate(caps, 1):
                out.write(f"{index} {node} {value:.6g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(resistors, 1):
                out.write(f"{index} {first} {second} {value:.6g}\n")
            out.write("*END\n\n")
            stitched += 1

    # Partition inputs that no cell reads have no port net, so they can't be joined
    say(f"wrote {stitched} boundary nets to {args.output}, {joined} partition pins joined, "
        f"{len(unmatched)} unread partition inputs left as they are, in {time.time() - start:.0f} s")
    if unmatched:
        say(f"unread partition inputs: {' '.join(sorted(set(unmatched))[:16])}"
            f"{' ...' if len(set(unmatched)) > 16 else ''}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SpefError, OSError, ValueError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
