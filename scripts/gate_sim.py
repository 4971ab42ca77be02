#!/usr/bin/env python3
"""Gate-level simulations of Norrislake-MMF"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
              "SIMPLE_RVT_TT_201020"]
SRAM_MODELS = ["rtl/models/fakeram_256x128.sv", "rtl/models/fakeram7_64x256.sv"]
TOP_CHAINS = 10
PIPE_CHAINS = 5
PIPES = 8
CHAIN_LIMIT = 2000
PHASE_LIMIT_PS = 500
RUN_TIMEOUT_S = 3600
TIMER = ["/usr/bin/time", "-v"] if Path("/usr/bin/time").exists() else []


def say(message):
    print(f"gate_sim: {message}", flush=True)


def fail(message):
    say(f"ERROR {message}")
    sys.exit(1)


# Cell models

def state_element(match):
    """A module instance of tb/gate/cell_state.v in place of one sequential UDP instance."""
    kind, ports = match.group(1), [port.strip() for port in match.group(2).split(",")]
    state_element.count += 1
    if kind.endswith("_err"):
        return f"assign {ports[0]} = 1'b0;"
    ports = ports[:1] + ports[2:]
    if kind.startswith("dff"):
        ports = ports[:-1]
    return f"mmf_cell_{kind} u_state_{state_element.count} ({', '.join(ports)});"


state_element.count = 0


def prepare_cells(cell_dir):
    """Copy the kit's models and give every LVT and SLVT cell the RVT cell's function."""
    cell_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for name in CELL_FILES + ["empty"]:
        source = KIT_MODELS / f"asap7sc7p5t_{name}.v" if name != "empty" else KIT_MODELS / "empty.v"
        if not source.exists():
            fail(f"cell model {source} is missing")
        text = re.sub(r"(?<!primitive )\baltos_(\w+)\s*\(([^;]*)\);", state_element, source.read_text())
        for threshold in ("R", "L", "SL"):
            target = cell_dir / f"{name}_{threshold}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            written.append(target)
    written.append(ROOT / "tb/gate/cell_state.v")
    return written


def output_pins(model_files):
    """Output pin names of every module in the model files."""
    outputs = {}
    for path in model_files:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            body = match.group(2)
            names = set()
            pattern = r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;)]"
            for declaration in re.finditer(pattern, body):
                names |= {name.strip() for name in declaration.group(1).split(",") if name.strip()}
            for declaration in re.finditer(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body):
                names.add(declaration.group(1))
            outputs[match.group(1)] = names
    return outputs


# Netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def net_list(expression):
    """Bit nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [net_name(part) for part in expression.strip("{}").split(",")]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", expression):
        return [f"const:{expression}"]
    return [net_name(expression)]


class Netlist:
    """One flat module of a gate-level netlist."""

    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.ports = {}
        self.instances = {}
        self.alias = {}
        text = strip_comments(Path(path).read_text())
        match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*(?:\([^;]*\))?\s*;(.*?)\bendmodule", text, re.S)
        if match is None:
            fail(f"{path} has no module {module}")
        for statement in match.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self.read_port(statement)
            elif head in ("wire", "reg", "tri", "supply0", "supply1") or statement.startswith(")"):
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for a, b in zip(net_list(left), net_list(right)):
                    self.join(a, b)
            else:
                self.read_instance(statement)
        self.build_index()

    def read_port(self, statement):
        direction, rest = statement.split(None, 1)
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
        if width:
            high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
        for name in (net_name(part) for part in rest.split(",")):
            if width:
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def read_instance(self, statement):
        match = re.match(r"(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if match is None:
            fail(f"{self.path}: cannot read the statement '{statement[:120]}'")
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.\s*(\\\S+|\w+)\s*\(([^()]*)\)", body):
            pin_name = net_name(pin.group(1))
            nets = net_list(pin.group(2))
            if len(nets) == 1:
                pins[pin_name] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin_name}[{bit}]"] = net
        self.instances[name] = (net_name(cell), pins)

    def join(self, a, b):
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            self.alias[root_a] = root_b

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def build_index(self):
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))
        self.port_nets = {}
        for port in self.ports:
            self.port_nets.setdefault(self.find(port), []).append(port)

    def cells(self, pattern):
        return [name for name, (cell, _) in self.instances.items() if re.match(pattern, cell)]


# Scan chain tracing

SCAN_FLOP = r"SDF[HL]x\d+_ASAP7_75t_"
INVERTER = r"(INV|CKINV)\w*_ASAP7_75t_"
BUFFER = r"(BUF|HB)\w*_ASAP7_75t_"


class ChainTracer:
    def __init__(self, netlist, outputs, block_chains=None):
        self.netlist = netlist
        self.outputs = outputs
        self.block_chains = block_chains or {}

    def is_output(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        if cell not in self.outputs:
            fail(f"no model of cell {cell} in {self.netlist.path}")
        return base in self.outputs[cell]

    def output_net(self, instance):
        cell, pins = self.netlist.instances[instance]
        nets = [net for pin, net in pins.items() if self.is_output(cell, pin)]
        return nets[0] if len(nets) == 1 else None

    def ends(self, net, inverted, visited):
        """Scan inputs, block pins and output ports that a net reaches through buffers and inverters."""
        net = self.netlist.find(net)
        found = []
        if net in visited:
            return found
        visited.add(net)
        for port in self.netlist.port_nets.get(net, []):
            if self.netlist.ports[port] == "output":
                found.append(("port", port, inverted))
        for instance, pin in self.netlist.loads.get(net, []):
            cell, _ = self.netlist.instances[instance]
            if self.is_output(cell, pin):
                continue
            if re.match(SCAN_FLOP, cell) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif cell in self.block_chains:
                if pin.startswith("scan_in"):
                    found.append(("block", instance, pin, inverted))
            elif re.match(INVERTER, cell) or re.match(BUFFER, cell):
                following = self.output_net(instance)
                if following is not None:
                    found += self.ends(following, inverted ^ bool(re.match(INVERTER, cell)), visited)
        return [end for end in found if end[0] != "port" or end[1].startswith("scan_out")]

    def trace(self, index):
        """Follow chain INDEX from its scan input to its scan output."""
        start = f"scan_in[{index}]"
        if start not in self.netlist.ports:
            return {"chain": index, "error": f"no port {start}"}
        net, inverted, flops = start, False, 0
        members = []
        segments = []
        visited = set()
        while True:
            ends = self.ends(net, inverted, visited)
            if len(ends) == 0:
                return {"chain": index,
                        "error": f"broken after {flops} flops: net {net} reaches no scan input or output"}
            if len(ends) > 1:
                return {"chain": index, "error": f"forks after {flops} flops at net {net} into {len(ends)} branches"}
            end = ends[0]
            inverted = end[-1]
            if end[0] == "port":
                if end[1] != f"scan_out[{index}]":
                    return {"chain": index, "error": f"ends at {end[1]} after {flops} flops"}
                return {"chain": index, "flops": flops, "inverting": (flops + int(inverted)) % 2, "members": members,
                        "segments": segments}
            if end[0] == "flop":
                members.append(end[1])
                flops += 1
                net = self.netlist.instances[end[1]][1].get("QN") or self.netlist.instances[end[1]][1].get("Q")
                if net is None:
                    return {"chain": index, "error": f"flop {end[1]} has no output"}
                continue
            instance, pin = end[1], end[2]
            cell = self.netlist.instances[instance][0]
            inner = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            chains = self.block_chains[cell]
            if inner is None or int(inner.group(1)) not in chains:
                return {"chain": index, "error": f"reaches pin {pin} of {instance}"}
            block = chains[int(inner.group(1))]
            if "error" in block:
                return {"chain": index, "error": f"through {instance}: {block['error']}"}
            flops += block["flops"]
            segments.append(f"{instance}.scan_in[{inner.group(1)}]")
            inverted = inverted ^ bool((block["inverting"] + block["flops"]) % 2)
            net = self.netlist.instances[instance][1].get(f"scan_out[{inner.group(1)}]")
            if net is None:
                return {"chain": index, "error": f"{instance} leaves scan_out[{inner.group(1)}] open"}


def trace_chains(netlist, outputs, count, block_chains=None):
    tracer = ChainTracer(netlist, outputs, block_chains)
    chains = {}
    for index in range(count):
        chains[index] = tracer.trace(index)
    scan_flops = set(netlist.cells(SCAN_FLOP))
    placed = {}
    for chain in chains.values():
        for member in chain.get("members", []):
            placed[member] = placed.get(member, 0) + 1
    off_chain = sorted(scan_flops - set(placed))
    twice = sorted(name for name, times in placed.items() if times > 1)
    return chains, len(scan_flops), off_chain, twice


def mux_net(netlist):
    """Net driven by the glitch-free mux's output gate in mmf_pipe_clock."""
    names = [name for name in netlist.instances if re.fullmatch(r"u_clock[/.]u_clock_or", name)]
    if len(names) != 1:
        fail(f"{netlist.path}: expected one instance u_clock/u_clock_or, found {names}")
    cell, pins = netlist.instances[names[0]]
    if "Y" not in pins:
        fail(f"{netlist.path}: {names[0]} ({cell}) has no Y connection")
    return names[0], cell, pins["Y"]


def verilog_name(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "


def describe_netlists(arguments, model_dir):
    """Trace the chains and find the mux nets of the netlists of a model."""
    outputs = output_pins(sorted((model_dir / "cells").glob("*.v")) + [ROOT / m for m in SRAM_MODELS])
    say(f"reading {arguments.pipe}")
    pipe = Netlist(arguments.pipe, "mmf_pipe")
    outputs["mmf_pipe"] = {port.split("[")[0] for port, way in pipe.ports.items() if way == "output"}
    pipe_chains, pipe_flops, pipe_off, pipe_twice = trace_chains(pipe, outputs, PIPE_CHAINS)
    mux_instance, mux_cell, mux = mux_net(pipe)
    say(f"mmf_pipe: {len(pipe.instances)} cells, {pipe_flops} scan flops, mux output {mux} of {mux_instance} "
        f"({mux_cell})")
    description = {"pipe_netlist": str(arguments.pipe), "pipe_sha": digest(arguments.pipe),
                   "pipe_chains": strip_members(pipe_chains), "pipe_scan_flops": pipe_flops,
                   "pipe_off_chain": pipe_off[:20], "pipe_off_chain_count": len(pipe_off),
                   "pipe_twice": pipe_twice[:20], "mux_instance": mux_instance, "mux_net": mux}
    if arguments.top:
        say(f"reading {arguments.top}")
        top = Netlist(arguments.top, "mmf_top")
        pipes = sorted(name for name, (cell, _) in top.instances.items() if cell == "mmf_pipe")
        if pipes != [f"u_pipe{index}" for index in range(PIPES)]:
            fail(f"{arguments.top}: partition instances are {pipes}")
        top_chains, top_flops, top_off, top_twice = trace_chains(top, outputs, TOP_CHAINS + PIPES * PIPE_CHAINS,
                                                                 {"mmf_pipe": pipe_chains})
        for index in range(TOP_CHAINS, TOP_CHAINS + PIPES * PIPE_CHAINS):
            chain = top_chains[index]
            want = f"u_pipe{(index - TOP_CHAINS) // PIPE_CHAINS}.scan_in[{(index - TOP_CHAINS) % PIPE_CHAINS}]"
            if "error" not in chain and chain["segments"] != [want]:
                chain["error"] = f"passes {chain['segments']} where {want} is expected"
        say(f"mmf_top: {len(top.instances)} cells, {top_flops} scan flops of its own")
        description.update({"top_netlist": str(arguments.top), "top_sha": digest(arguments.top),
                            "top_chains": strip_members(top_chains), "top_scan_flops": top_flops,
                            "top_off_chain": top_off[:20], "top_off_chain_count": len(top_off),
                            "top_twice": top_twice[:20]})
    return description


def strip_members(chains):
    return {index: {key: value for key, value in chain.items() if key != "members"} for index, chain in chains.items()}


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


# Model build

def build(arguments):
    model_dir = Path(arguments.dir)
    model_dir.mkdir(parents=True, exist_ok=True)
    for path in [arguments.pipe, arguments.top]:
        if path and not Path(path).exists():
            fail(f"netlist {path} does not exist")
    cells = prepare_cells(model_dir / "cells")
    description = describe_netlists(arguments, model_dir)
    level = "top" if arguments.top else "pipe"

    # Write the probes of the mux outputs
    net = verilog_name(description["mux_net"])
    lines = [f"// Generated by scripts/gate_sim.py from {arguments.pipe}"]
    if level == "top":
        for index in range(PIPES):
            lines.append(f"assign mux_clock[{index}] = dut.u_pipe{index}.{net};")
    else:
        lines.append(f"assign mux_clock[0] = dut.{net};")
    (model_dir / "gate_probes.svh").write_text("\n".join(lines) + "\n")
    (model_dir / "netlists.json").write_text(json.dumps(description, indent=1))

    # Keep the partition out of line, so that its code is made once for all eight copies
    (model_dir / "config.vlt").write_text("`verilator_config\nno_inline -module \"mmf_pipe\"\n")
    bench = ROOT / ("tb/gate/mmf_top_gate_tb.sv" if level == "top" else "tb/gate/mmf_pipe_gate_tb.sv")
    sources = [str(path) for path in cells] + [str(ROOT / m) for m in SRAM_MODELS] + [str(arguments.pipe)]
    if arguments.top:
        sources.append(str(arguments.top))
    sources += [str(model_dir / "config.vlt"), str(bench)]
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--output-groups",
               str(4 * arguments.jobs), "--threads", "1",
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN",
               "--top-module", bench.stem, "--Mdir", str(model_dir / "obj"), "-o", "sim",
               "-I" + str(model_dir), "-I" + str(ROOT / "tb/gate")] + sources
    say(f"building the {level} model in {model_dir}")
    start = time.time()
    with open(model_dir / "build.log", "w") as log:
        result = subprocess.run(TIMER + command, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    peak = peak_memory(model_dir / "build.log")
    if result.returncode != 0 or not (model_dir / "obj/sim").exists():
        fail(f"verilator failed after {minutes:.1f} min, see {model_dir / 'build.log'}")
    say(f"model built in {minutes:.1f} min, peak memory {peak}")


def peak_memory(log):
    sizes = re.findall(r"Maximum resident set size \(kbytes\): (\d+)", Path(log).read_text(errors="replace"))
    return f"{max(int(size) for size in sizes) / 1e6:.2f} GB" if sizes else "unknown"


# Runs

def run_model(model_dir, test, seed, extra, log):
    command = [str(model_dir / "obj/sim"), f"+test={test}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + extra
    say(f"run {test}, initial state seed {seed}: {' '.join(command)}")
    out = open(log, "w")
    return subprocess.Popen(TIMER + command, stdout=out, stderr=subprocess.STDOUT), out


def run_seeds(model_dir, test, seeds, extra):
    """Run the model once for each seed of the initial register state, side by side."""
    runs = []
    start = time.time()
    for seed in seeds:
        log = model_dir / f"{test}_seed{seed}.log"
        process, out = run_model(model_dir, test, seed, extra, log)
        runs.append((seed, process, out, log))
    results = []
    for seed, process, out, log in runs:
        try:
            code = process.wait(timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            code = "time-out"
        out.close()
        text = log.read_text(errors="replace")
        say(f"seed {seed}: exit {code} after {(time.time() - start) / 60:.1f} min, peak memory {peak_memory(log)}, "
            f"log {log}")
        results.append((seed, code, text))
    return results


def judge_initial_states(results, kind, problems):
    """The runs must start from different register states, or the unknown-value check proves nothing."""
    digests = {}
    for seed, _, text in results:
        match = re.search(rf"^{kind}: initial digest ([0-9a-f]+)", text, re.M)
        if match:
            digests[seed] = match.group(1)
    if len(digests) != len(results):
        problems.append("a run printed no initial digest")
    elif len(results) < 2 or len(set(digests.values())) != len(results):
        problems.append(f"the runs did not start from different register states: {digests}")
    else:
        say(f"{len(results)} runs started from different register states ({', '.join(digests.values())})")


def check_model(model_dir, level):
    description_path = model_dir / "netlists.json"
    if not (model_dir / "obj/sim").exists() or not description_path.exists():
        fail(f"no model in {model_dir}; build it first")
    built = json.loads(description_path.read_text())
    if level == "top" and "top_netlist" not in built:
        fail(f"the model in {model_dir} holds the partition only")

    # Trace the netlists again, which must be the ones the model was built from
    for key in ("pipe", "top"):
        if f"{key}_netlist" in built and digest(built[f"{key}_netlist"]) != built[f"{key}_sha"]:
            fail(f"{built[f'{key}_netlist']} has changed since the model in {model_dir} was built")
    netlists = argparse.Namespace(pipe=built["pipe_netlist"], top=built.get("top_netlist"))
    return describe_netlists(netlists, model_dir)


def scan(arguments):
    model_dir = Path(arguments.dir)
    description = check_model(model_dir, arguments.level)
    level = arguments.level
    if level == "top":
        expected = {int(index): chain for index, chain in description["top_chains"].items()}
        own = (description["top_scan_flops"], description["top_off_chain_count"], description["top_twice"])
    else:
        expected = {int(index): chain for index, chain in description["pipe_chains"].items()}
        own = (description["pipe_scan_flops"], description["pipe_off_chain_count"], description["pipe_twice"])
    partition = (description["pipe_scan_flops"], description["pipe_off_chain_count"], description["pipe_twice"])
    problems = []

    # Judge the netlists first
    for name, (flops, off, twice) in [("mmf_pipe", partition)] + ([("mmf_top", own)] if level == "top" else []):
        say(f"{name}: {flops} scan flops, {off} on no chain, {len(twice)} on two chains")
        if off:
            problems.append(f"{name}: {off} scan flops on no chain")
        if twice:
            problems.append(f"{name}: scan flops on two chains")

    # Shift every chain with two initial states
    results = run_seeds(model_dir, "scan", arguments.seeds, [])
    measured = {}
    for seed, code, text in results:
        if code != 0:
            problems.append(f"seed {seed}: simulation exit {code}")
        if "SCAN DONE" not in text:
            problems.append(f"seed {seed}: the run ended without its summary")
        for line in text.splitlines():
            match = re.match(r"scan: chain (\d+) (length .*)$", line)
            if match is None:
                continue
            fields = dict(re.findall(r"(\w+) (-?\d+)", match.group(2)))
            measured.setdefault(int(match.group(1)), {})[seed] = {key: int(value) for key, value in fields.items()}

    judge_initial_states(results, "scan", problems)

    # Compare every chain with the netlist
    count = len(expected)
    say(f"{'chain':>5} {'netlist':>8} {'measured':>8} {'inverts':>7}  result")
    passed = 0
    for index in range(count):
        chain = expected[index]
        runs = measured.get(index, {})
        verdict = []
        if "error" in chain:
            verdict.append(f"netlist: {chain['error']}")
        if len(runs) != len(arguments.seeds):
            verdict.append("missing from the run")
        lengths = {run.get("length", -1) for run in runs.values()}
        inversions = {run.get("inverts", -1) for run in runs.values()}
        length = lengths.pop() if len(lengths) == 1 else None
        inverts = inversions.pop() if len(inversions) == 1 else None
        if length is None or inverts is None:
            verdict.append("differs between initial states")
        elif length < 0:
            verdict.append("no marker came out")
        if "error" not in chain and length is not None and length >= 0 and length != chain["flops"]:
            verdict.append(f"length {length} where the netlist has {chain['flops']}")
        if "error" not in chain and inverts is not None and inverts >= 0 and inverts != chain["inverting"]:
            verdict.append(f"inversion {inverts} where the netlist gives {chain['inverting']}")
        for seed, run in runs.items():
            if run.get("mismatches", 0) > 0:
                verdict.append(f"{run['mismatches']} bits wrong with seed {seed}")
            elif run.get("mismatches", -1) < 0 and length is not None and length >= 0:
                verdict.append(f"pattern not judged with seed {seed}")
        if length is not None and length > CHAIN_LIMIT:
            verdict.append(f"over the limit of {CHAIN_LIMIT} flops")
        result = "pass" if not verdict else "FAIL " + "; ".join(verdict)
        if not verdict:
            passed += 1
        else:
            problems.append(f"chain {index}: {'; '.join(verdict)}")
        netlist_length = chain.get("flops", "-")
        say(f"{index:>5} {netlist_length:>8} {length if length is not None else '?':>8} "
            f"{inverts if inverts is not None else '?':>7}  {result}")
    extra = sorted(set(measured) - set(range(count)))
    if extra:
        problems.append(f"the run reports chains {extra} that the netlist does not have")
    lengths = [chain["flops"] for chain in expected.values() if "flops" in chain]
    if lengths:
        say(f"{passed} of {count} chains pass, {sum(lengths)} flops on the chains, longest {max(lengths)}")
    for problem in problems:
        say(f"FAIL {problem}")
    say("SCAN SHIFT PASS" if not problems else f"SCAN SHIFT FAIL, {len(problems)} problems")
    return 0 if not problems else 1


def rate(arguments):
    model_dir = Path(arguments.dir)
    description = check_model(model_dir, arguments.level)
    say(f"mux output net {description['mux_net']} of {description['mux_instance']} in every partition")
    extra = [f"+{option}" for option in arguments.plusargs]
    results = run_seeds(model_dir, "rate", arguments.seeds, extra)
    problems = []
    tables = {}
    digests = {}
    for seed, code, text in results:
        if code != 0:
            problems.append(f"seed {seed}: simulation exit {code}")
        if "RATE DONE" not in text:
            problems.append(f"seed {seed}: the run ended without its summary")
        for line in text.splitlines():
            if line.startswith("BENCH FAIL"):
                problems.append(f"seed {seed}: {line}")
            match = re.match(r"rate: pipe (\d+) (high .*)$", line)
            if match:
                fields = dict(re.findall(r"(\w+) (-?\d+)", match.group(2)))
                tables.setdefault(seed, {})[int(match.group(1))] = {key: int(value) for key, value in fields.items()}
            match = re.match(r"rate: control digest ([0-9a-f]+)", line)
            if match:
                digests[seed] = match.group(1)
    pipes = PIPES if arguments.level == "top" else 1
    shown = None
    for seed, _, _ in results:
        rows = [tables.get(seed, {}).get(pipe) for pipe in range(pipes)]
        for pipe, row in enumerate(rows):
            if row is None:
                problems.append(f"seed {seed}: no figures for pipe {pipe}")
                continue
            verdict = []
            if min(row["high"], row["low"]) < PHASE_LIMIT_PS:
                verdict.append(f"phase under {PHASE_LIMIT_PS} ps")
            if row["switches"] != row["requested"]:
                verdict.append(f"{row['switches']} of {row['requested']} switches done")
            if row["lost"] or row["bad"]:
                verdict.append(f"{row['lost']} lost, {row['bad']} wrong")
            if "sent" in row and row["delivered"] != row["sent"]:
                verdict.append(f"{row['delivered']} of {row['sent']} packets delivered")
            if "sent" in row and row["sent"] == 0:
                verdict.append("no traffic")
            row["verdict"] = "pass" if not verdict else "FAIL " + "; ".join(verdict)
            problems += [f"seed {seed}: pipe {pipe}: {item}" for item in verdict]

        # Print the table of the first run, and of any run whose figures differ from it
        if shown is not None and rows == shown:
            say(f"seed {seed}: the same figures as the first run")
            continue
        shown = rows
        say(f"seed {seed}: {'pipe':>4} {'min high ps':>11} {'min low ps':>10} {'switches':>8} {'packets':>7} "
            f"{'in switch':>9}")
        for pipe, row in enumerate(rows):
            if row is not None:
                say(f"seed {seed}: {pipe:>4} {row['high']:>11} {row['low']:>10} {row['switches']:>8} "
                    f"{row['delivered']:>7} {row.get('busy', 0):>9}  {row['verdict']}")
    judge_initial_states(results, "rate", problems)
    if len(digests) != len(results):
        problems.append("a run printed no control digest")
    elif len(set(digests.values())) != 1:
        checkpoints = {}
        for seed, _, text in results:
            for cycle, value in re.findall(r"^rate: checkpoint cycle (\d+) digest ([0-9a-f]+)", text, re.M):
                checkpoints.setdefault(int(cycle), set()).add(value)
        parted = [cycle for cycle, values in sorted(checkpoints.items()) if len(values) > 1]
        where = f", first seen by fabric cycle {parted[0]}" if parted else ""
        problems.append(f"control outputs depend on the initial register state{where}: {digests}")
    else:
        say(f"control outputs identical under {len(results)} initial states (digest {digests[results[0][0]]})")
    for problem in problems:
        say(f"FAIL {problem}")
    say("RATE SWITCH PASS" if not problems else f"RATE SWITCH FAIL, {len(problems)} problems")
    return 0 if not problems else 1


def netlist(arguments):
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, NETLIST_ODB=arguments.odb, NETLIST_OUT=arguments.out)
    result = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/gate_netlist.tcl")], env=environment)
    if result.returncode != 0 or not Path(arguments.out).exists():
        fail(f"openroad could not write {arguments.out}")
    return 0


def edit_pin(text, instance, pin, net):
    """Connect one pin of one instance to another net, in the netlist's text."""
    escaped = re.escape(verilog_name(instance).rstrip()) + r"\s+\("
    match = re.search(r"(?m)^\s*\S+\s+" + escaped, text)
    if match is None:
        fail(f"no instance {instance} in the netlist text")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    changed, count = re.subn(r"\.\s*" + pin + r"\s*\([^()]*\)", lambda _: f".{pin}({net})", statement)
    if count != 1:
        fail(f"instance {instance} has {count} pins {pin}")
    return text[:match.start()] + changed + text[end:]


def mutate(arguments):
    """Write a damaged copy of a netlist, to see a check fail."""
    model_dir = Path(arguments.out).parent
    prepare_cells(model_dir / "cells")
    outputs = output_pins(sorted((model_dir / "cells").glob("*.v")) + [ROOT / m for m in SRAM_MODELS])
    module = "mmf_top" if arguments.kind == "chain-break-top" else "mmf_pipe"
    netlist = Netlist(arguments.netlist, module)
    text = Path(arguments.netlist).read_text()
    if arguments.kind.startswith("chain-break"):
        if module == "mmf_top":
            outputs["mmf_pipe"] = set()
            tracer = ChainTracer(netlist, outputs, {"mmf_pipe": {}})
        else:
            tracer = ChainTracer(netlist, outputs)
        chain = tracer.trace(arguments.chain)
        if "error" in chain or not chain["members"]:
            fail(f"chain {arguments.chain} cannot be traced: {chain.get('error', 'no flops')}")
        victim = chain["members"][len(chain["members"]) // 2]
        text = edit_pin(text, victim, "SI", "1'b0")
        say(f"scan input of {victim}, flop {len(chain['members']) // 2} of {len(chain['members'])} on chain "
            f"{arguments.chain}, tied low")
    elif arguments.kind == "reset-cut":
        first = next(name for name in netlist.instances if re.fullmatch(r"u_pipe_reset[/.]u_first", name))
        second = next(name for name in netlist.instances if re.fullmatch(r"u_pipe_reset[/.]u_second", name))
        text = edit_pin(edit_pin(text, first, "RESETN", "1'b1"), second, "SETN", "1'b1")
        say(f"the pipe reset pin no longer reaches {first} and {second}, so the pipe side starts unreset")
    else:
        select = netlist.instances["u_clock/u_select"][1]["QN"]
        text = edit_pin(text, "u_clock/u_fast_gate", "B", "bypass_select_n")
        text = edit_pin(text, "u_clock/u_slow_gate", "B", verilog_name(select))
        cut = text.rindex("endmodule")
        text = (text[:cut] + f" wire bypass_select_n;\n INVx1_ASAP7_75t_R bypass_inverter (.A({verilog_name(select)}),"
                f"\n    .Y(bypass_select_n));\n" + text[cut:])
        say(f"both clock gates of the mux now take the select flop ({select}) directly, without the enable chains")
    Path(arguments.out).write_text(text)
    say(f"wrote {arguments.out}")
    return 0


def trace(arguments):
    model_dir = Path(arguments.dir)
    prepare_cells(model_dir / "cells")
    description = describe_netlists(arguments, model_dir)
    for level in ("pipe", "top"):
        for index, chain in description.get(f"{level}_chains", {}).items():
            say(f"{level} chain {index}: {chain.get('flops', '-')} flops, inverting {chain.get('inverting', '-')} "
                f"{chain.get('error', '')}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("netlist", help="write a netlist from a database")
    command.add_argument("odb")
    command.add_argument("out")
    for name in ("build", "trace"):
        command = commands.add_parser(name, help="build the model" if name == "build" else "trace the chains")
        command.add_argument("--pipe", required=True, help="partition netlist, module mmf_pipe")
        command.add_argument("--top", help="top netlist, module mmf_top; the partition alone if left out")
        command.add_argument("--dir", required=True, help="model folder")
        command.add_argument("--jobs", type=int, default=4)
    command = commands.add_parser("scan", help="shift every chain")
    command.add_argument("--dir", required=True)
    command.add_argument("--level", choices=["top", "pipe"], default="top")
    command.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    command = commands.add_parser("rate", help="switch every pipe clock under traffic")
    command.add_argument("--dir", required=True)
    command.add_argument("--level", choices=["top", "pipe"], default="top")
    command.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    command.add_argument("--plusargs", nargs="*", default=[], help="bench options, without the +")
    command = commands.add_parser("mutate", help="write a damaged netlist, to see a check fail")
    command.add_argument("kind", choices=["chain-break", "chain-break-top", "mux-bypass", "reset-cut"])
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--chain", type=int, default=2)
    arguments = parser.parse_args()
    handlers = {"netlist": netlist, "build": build, "trace": trace, "scan": scan, "rate": rate, "mutate": mutate}
    return handlers[arguments.command](arguments) or 0


if __name__ == "__main__":
    sys.exit(main())
