#!/usr/bin/env python3
"""Finds registers with an asynchronous reset whose outputs reach the other clock domain or a handshake port."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

HANDSHAKE_PORTS = ("s_axis_tready", "m_axis_tvalid", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                   "s_axil_arready", "s_axil_rvalid")

# Yosys flops and latches: clock (or latch enable), sampled inputs, asynchronous controls
SEQUENTIAL = {
    "$dff": ("CLK", ("D",), ()),
    "$dffe": ("CLK", ("D", "EN"), ()),
    "$sdff": ("CLK", ("D", "SRST"), ()),
    "$sdffe": ("CLK", ("D", "EN", "SRST"), ()),
    "$sdffce": ("CLK", ("D", "EN", "SRST"), ()),
    "$adff": ("CLK", ("D",), ("ARST",)),
    "$adffe": ("CLK", ("D", "EN"), ("ARST",)),
    "$aldff": ("CLK", ("D", "AD"), ("ALOAD",)),
    "$aldffe": ("CLK", ("D", "EN", "AD"), ("ALOAD",)),
    "$dffsr": ("CLK", ("D",), ("SET", "CLR")),
    "$dffsre": ("CLK", ("D", "EN"), ("SET", "CLR")),
    "$dlatch": ("EN", ("D",), ()),
    "$adlatch": ("EN", ("D",), ("ARST",)),
    "$dlatchsr": ("EN", ("D",), ("SET", "CLR")),
    "$sr": (None, (), ("SET", "CLR")),
    "$ff": (None, ("D",), ()),
}

# combinational cells whose output bit i depends only on bit i of these inputs
BITWISE = {
    "$not": ("A",), "$pos": ("A",), "$buf": ("A",),
    "$and": ("A", "B"), "$or": ("A", "B"), "$xor": ("A", "B"), "$xnor": ("A", "B"),
    "$mux": ("A", "B"), "$bwmux": ("A", "B", "S"), "$tribuf": ("A",),
}

COMBINATIONAL = set(BITWISE) | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod",
    "$divfloor", "$modfloor", "$pow", "$pmux", "$bmux", "$demux", "$concat", "$slice", "$lut", "$sop",
    "$alu", "$lcu", "$macc", "$macc_v2", "$fa", "$bweqx", "$anyconst", "$anyseq", "$allconst",
    "$allseq", "$initstate",
}

IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair",
           "$specify2", "$specify3", "$specrule"}

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "memory", "statetable"}


class CheckError(Exception):
    pass


def shown(path):
    path = Path(path).resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# liberty cells
def read_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    cells = {}
    cell = None
    stack = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if word == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
        elif following == ":":
            # some libraries end a simple attribute at the line break, without a semicolon
            if stack and stack[-1][1] is not None and index + 2 < len(tokens):
                stack[-1][1][word] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(":
            close = tokens.index(")", index)
            name = tokens[index + 2].strip('"') if close > index + 2 else ""
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                kinds = [entry[0] for entry in stack]
                record = None
                if kinds == ["library"] and word == "cell":
                    cell = {"attributes": {}, "pins": {}, "sequential": []}
                    cells[name] = cell
                    record = cell["attributes"]
                elif kinds == ["library", "cell"] and word in ("pin", "bus"):
                    record = cell["pins"].setdefault(name, {})
                elif kinds == ["library", "cell"] and word in SEQUENTIAL_GROUPS:
                    record = {}
                    cell["sequential"].append(record)
                stack.append((word, record))
                index = close + 2
            else:
                index = close + 1
        else:
            index += 1
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    return cells


def library_cell(name, cell):
    pins = cell["pins"]

    def flagged(flag):
        return [pin for pin, attributes in pins.items() if attributes.get(flag, "").lower() == "true"]

    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    if cell["attributes"].get("clock_gating_integrated_cell"):
        clocks = flagged("clock_gate_clock_pin")
        gated = flagged("clock_gate_out_pin")
        if len(clocks) != 1 or len(gated) != 1:
            raise CheckError(f"clock gate {name} has no single clock and gated clock pin")
        return {"kind": "clock gate", "clock": clocks[0], "gated": gated[0],
                "enables": [pin for pin in inputs if pin != clocks[0]]}
    clocks = flagged("clock")
    if cell["sequential"] or clocks:
        controls = set()
        for group in cell["sequential"]:
            for attribute in ("clear", "preset"):
                controls.update(re.findall(r"[A-Za-z_]\w*", group.get(attribute, "")))
        return {"kind": "sequential", "clocks": clocks, "async": sorted(controls & set(inputs)),
                "inputs": [pin for pin in inputs if pin not in clocks], "outputs": outputs}
    if outputs and all("function" in pins[pin] for pin in outputs):
        return {"kind": "combinational", "inputs": inputs, "outputs": outputs}
    return {"kind": "unknown"}


def default_liberty(design):
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / design.get("platform", "") / "lib"
    found = sorted(glob.glob(str(folder / "*_stdcell_typ_*.lib")))[:1]
    for macro in design.get("macros", []):
        found += sorted(glob.glob(str(folder / f"{macro}_typ_*.lib")))[:1]
    return found


# netlist
def elaborate(files, top, liberty, out, yosys):
    if shutil.which(yosys) is None:
        raise CheckError(f"{yosys} is not on PATH")
    netlist = out / f"{top}.json"
    log = out / "yosys.log"
    if netlist.exists():
        netlist.unlink()
    environment = dict(os.environ, CROSSING_FILES=" ".join(files), CROSSING_TOP=top,
                       CROSSING_LIBERTY=" ".join(liberty), CROSSING_JSON=str(netlist))
    result = subprocess.run([yosys, "-q", "-l", str(log), "-c", str(ROOT / "scripts" / "reset_crossings.tcl")],
                            cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        try:
            lines = log.read_text().splitlines()
        except OSError:
            lines = result.stdout.splitlines()
        errors = [line for line in lines if re.search(r"error", line, re.I)][:8]
        raise CheckError(f"yosys failed with exit {result.returncode}, log {shown(log)}\n" + "\n".join(errors))
    try:
        with open(netlist) as source:
            return netlist, json.load(source)["modules"][top]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read {shown(netlist)}: {error}")


def register_name(cell_name, cell, netnames):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    match = re.match(r"\$memory\\(.+)\$\d+$", cell_name)
    if match:
        return match.group(1)
    outputs = [bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int)]
    candidates = netnames.get(outputs[0], []) if outputs else []
    if not cell_name.startswith("$") or not candidates:
        return cell_name
    return min(candidates, key=lambda name: (not re.search(r"_q(\[\d+\])?$", name), -name.count("."), name))


def integers(bits):
    return [bit for bit in bits if isinstance(bit, int)]


class Netlist:
    def __init__(self, module, library, clock_ports, reset_ports):
        self.ports = module["ports"]
        self.clock_ports = clock_ports
        self.drivers = {}
        self.fanout = defaultdict(list)
        self.fanin = None
        self.sinks = defaultdict(list)
        self.registers = []
        self.gates = {}
        self.domain_cache = {}

        netnames = defaultdict(list)
        for name, net in module["netnames"].items():
            if not net.get("hide_name"):
                for bit in integers(net["bits"]):
                    netnames[bit].append(name)
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in integers(port["bits"]):
                    self.drivers[bit] = ("port", name)
        for name in HANDSHAKE_PORTS:
            if name not in self.ports:
                raise CheckError(f"the top has no port {name}")
            for bit in integers(self.ports[name]["bits"]):
                self.sinks[bit].append(("port", name))

        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in SEQUENTIAL:
                self.add_flop(name, cell, netnames)
            elif kind in COMBINATIONAL:
                self.add_combinational(name, cell)
            elif kind in IGNORED:
                continue
            elif kind.startswith("$"):
                raise CheckError(f"cell {name} is of type {kind}, which the check does not know")
            else:
                model = library.get(kind)
                if model is None or model["kind"] == "unknown":
                    raise CheckError(f"cell {name} of type {kind} has no usable liberty model")
                self.add_library_cell(name, cell, model)

        reset_bits = [bit for port in reset_ports for bit in integers(self.ports[port]["bits"])]
        self.reset_reach = self.reach(reset_bits)
        for register in self.registers:
            register["domain"] = self.domain(register["clock"], register["name"])
            register["reset"] = self.reset_kind(register)

    # cells
    def add_flop(self, name, cell, netnames):
        clock_pin, data_pins, control_pins = SEQUENTIAL[cell["type"]]
        connections = cell["connections"]
        async_kind = None
        if integers(bit for pin in control_pins for bit in connections.get(pin, [])):
            levels = None
            if "ARST" in control_pins:
                levels = set(cell["parameters"].get("ARST_VALUE", "x"))
            elif "ALOAD" in control_pins:
                # read_slang writes every asynchronous reset as a load of a constant
                levels = {bit if isinstance(bit, str) else "signal" for bit in connections.get("AD", [])}
            if levels is None:
                async_kind = "set/clear"
            else:
                names = {"0": "clear", "1": "preset", "01": "clear and preset"}
                async_kind = names.get("".join(sorted(levels)), "load")
        self.add_register({
            "name": register_name(name, cell, netnames),
            "clock": connections.get(clock_pin, []) if clock_pin else [],
            "data": [bit for pin in data_pins for bit in connections.get(pin, [])],
            "outputs": integers(connections.get("Q", [])),
            "async": async_kind,
        })

    def add_library_cell(self, name, cell, model):
        connections = cell["connections"]
        if model["kind"] == "clock gate":
            clock = tuple(connections.get(model["clock"], []))
            self.gates[name] = clock
            for bit in integers(connections.get(model["gated"], [])):
                self.drivers[bit] = ("gate", name, clock)
            for pin in model["enables"]:
                for bit in integers(connections.get(pin, [])):
                    self.sinks[bit].append(("gate", name, clock))
        elif model["kind"] == "sequential":
            controls = integers(bit for pin in model["async"] for bit in connections.get(pin, []))
            self.add_register({
                "name": name,
                "clock": integers(bit for pin in model["clocks"] for bit in connections.get(pin, [])),
                "data": [bit for pin in model["inputs"] if pin not in model["async"]
                         for bit in connections.get(pin, [])],
                "outputs": integers(bit for pin in model["outputs"] for bit in connections.get(pin, [])),
                "async": "clear/preset" if controls else None,
            })
        else:
            inputs = [bit for pin in model["inputs"] for bit in connections.get(pin, [])]
            outputs = [bit for pin in model["outputs"] for bit in connections.get(pin, [])]
            self.connect_all(name, inputs, outputs)

    def add_register(self, register):
        index = len(self.registers)
        self.registers.append(register)
        for bit in register["outputs"]:
            self.drivers[bit] = ("register", index)
        for bit in integers(register["data"]):
            self.sinks[bit].append(("register", index))

    def add_combinational(self, name, cell):
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        outputs = [bit for pin, bits in connections.items() if directions.get(pin) == "output" for bit in bits]
        inputs = {pin: bits for pin, bits in connections.items() if directions.get(pin) == "input"}
        pmux = cell["type"] == "$pmux"
        lanes = ("A",) if pmux else BITWISE.get(cell["type"])
        if lanes is None:
            self.connect_all(name, [bit for bits in inputs.values() for bit in bits], outputs)
            return
        cases = inputs.get("B", []) if pmux else []
        shared = [bit for pin, bits in inputs.items() if pin not in lanes and not (pmux and pin == "B")
                  for bit in bits]
        for position, output in enumerate(outputs):
            if not isinstance(output, int):
                continue
            self.drivers[output] = ("cell", name)
            for pin in lanes:
                bits = inputs.get(pin, [])
                if bits:
                    self.link(bits[min(position, len(bits) - 1)], output)
            for bit in cases[position::len(outputs)]:
                self.link(bit, output)
            for bit in shared:
                self.link(bit, output)

    def connect_all(self, name, inputs, outputs):
        for output in integers(outputs):
            self.drivers[output] = ("cell", name)
            for bit in inputs:
                self.link(bit, output)

    def link(self, source, target):
        if isinstance(source, int):
            self.fanout[source].append(target)

    def reach(self, bits):
        seen = set(bits)
        pending = list(seen)
        while pending:
            for target in self.fanout.get(pending.pop(), ()):
                if target not in seen:
                    seen.add(target)
                    pending.append(target)
        return seen

    # clock domains
    def inputs_of(self, bit):
        if self.fanin is None:
            self.fanin = defaultdict(list)
            for source, targets in self.fanout.items():
                for target in targets:
                    self.fanin[target].append(source)
        return self.fanin.get(bit, [])

    # A clock is traced back through clock-gate cells (clock pin only) and combinational cells.
    # Ports that are not clocks (scan_en, test_mode) and register outputs (the latch of an RTL
    # clock gate) add nothing, so a clock that reaches no clock port stays undetermined.
    def clock_sources(self, bit, trail):
        if not isinstance(bit, int) or bit in trail:
            return set(), []
        if bit in self.domain_cache:
            return self.domain_cache[bit]
        trail.add(bit)
        driver = self.drivers.get(bit)
        clocks, notes = set(), []
        if driver is None:
            notes.append(f"undriven net bit {bit}")
        elif driver[0] == "port":
            if driver[1] in self.clock_ports:
                clocks.add(driver[1])
            else:
                notes.append(f"port {driver[1]}")
        elif driver[0] == "register":
            notes.append(f"register {self.registers[driver[1]]['name']}")
        else:
            for source in driver[2] if driver[0] == "gate" else self.inputs_of(bit):
                found, more = self.clock_sources(source, trail)
                clocks |= found
                notes += more
        trail.discard(bit)
        self.domain_cache[bit] = (clocks, notes)
        return clocks, notes

    def domain(self, clock_bits, name):
        clocks, notes = set(), []
        for bit in clock_bits:
            found, more = self.clock_sources(bit, set())
            clocks |= found
            notes += more
        if len(clocks) == 1:
            return next(iter(clocks))
        if clocks:
            return {"undetermined": f"{name}: clocked by {' and '.join(sorted(clocks))}"}
        return {"undetermined": f"{name}: clock reaches no clock port, only "
                                + (", ".join(sorted(set(notes))[:3]) or "a constant")}

    # resets and crossings
    def reset_kind(self, register):
        if register["async"]:
            return "async"
        if any(bit in self.reset_reach for bit in integers(register["data"])):
            return "data"
        return "none"

    def reached_sinks(self, register):
        found = set()
        for bit in self.reach(register["outputs"]):
            found.update(self.sinks.get(bit, ()))
        return found

    def sink_domain(self, sink):
        if sink[0] == "register":
            return self.registers[sink[1]]["domain"]
        return self.domain(sink[2], sink[1])

    def sink_name(self, sink):
        if sink[0] == "register":
            return self.registers[sink[1]]["name"]
        if sink[0] == "gate":
            return f"{sink[1]} (clock gate)"
        return f"port {sink[1]}"


# report
def reach_text(reached, limit=None):
    parts = []
    for domain in sorted(reached):
        names = sorted(reached[domain])
        text = ", ".join(names[:limit])
        if limit and len(names) > limit:
            text += f" and {len(names) - limit} more"
        parts.append(text if domain == "port" else f"{domain} {text}")
    return "; ".join(parts)


def check(arguments):
    started = time.monotonic()
    design_path = Path(arguments.design).resolve()
    try:
        with open(design_path) as source:
            design = json.load(source)
        files = [str(ROOT / name) for name in design["files"]]
        top = design["top"]
        clock_ports = [clock["port"] for clock in design["clocks"]]
        reset_ports = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read {design_path}: {error}")
    if not files:
        raise CheckError(f"{design_path} lists no RTL")

    # library cells
    liberty = arguments.liberty or default_liberty(design)
    if not liberty:
        raise CheckError("no liberty files found, give them with --liberty")
    library = {}
    for path in liberty:
        try:
            cells = read_liberty(path)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        library.update({name: library_cell(name, cell) for name, cell in cells.items()})

    # elaboration
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    yosys_started = time.monotonic()
    netlist_path, module = elaborate(files, top, [str(Path(path).resolve()) for path in liberty], out,
                                     arguments.yosys)
    yosys_seconds = time.monotonic() - yosys_started
    for port in clock_ports + reset_ports:
        if port not in module.get("ports", {}):
            raise CheckError(f"the top has no port {port}")

    # domains
    netlist = Netlist(module, library, clock_ports, reset_ports)
    registers = netlist.registers
    if not registers:
        raise CheckError("the netlist holds no flops")
    unknown = [register["domain"]["undetermined"] for register in registers
               if isinstance(register["domain"], dict)]
    for gate, clock in netlist.gates.items():
        domain = netlist.domain(clock, gate)
        if isinstance(domain, dict):
            unknown.append(domain["undetermined"])
    if unknown:
        for line in unknown:
            print(f"UNDETERMINED {line}")
        raise CheckError(f"{len(unknown)} flops or clock gates have no single clock domain")

    # crossings, merged by register name
    crossings = {}
    for register in registers:
        reached = defaultdict(set)
        for sink in netlist.reached_sinks(register):
            domain = "port" if sink[0] == "port" else netlist.sink_domain(sink)
            if domain != register["domain"]:
                reached[domain].add(netlist.sink_name(sink))
        if not reached:
            continue
        entry = crossings.setdefault(register["name"], {"domain": register["domain"], "reset": register["reset"],
                                                        "async": register["async"], "reached": defaultdict(set)})
        if register["async"]:
            entry["reset"], entry["async"] = "async", register["async"]
        for domain, names in reached.items():
            entry["reached"][domain] |= names

    counts = defaultdict(int)
    for register in registers:
        counts[register["domain"]] += 1
    asynchronous = sum(1 for register in registers if register["async"])
    print(f"design   {shown(design_path)}, top {top}, {len(files)} RTL files")
    print(f"netlist  {shown(netlist_path)}")
    print(f"flops    {len(registers)}: " + ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items()))
          + f", {asynchronous} with an asynchronous reset; {len(netlist.gates)} clock gates")
    print()
    print("Crossing registers")
    width = max([len(name) for name in crossings] + [8])
    print(f"  {'register':<{width}}  {'domain':<8}  {'reset':<5}  reaches")
    for name in sorted(crossings):
        entry = crossings[name]
        print(f"  {name:<{width}}  {entry['domain']:<8}  {entry['reset']:<5}  {reach_text(entry['reached'], 4)}")
    print()

    violations = [name for name in sorted(crossings) if crossings[name]["reset"] == "async"]
    for name in violations:
        entry = crossings[name]
        print(f"VIOLATION {name} ({entry['domain']}, asynchronous {entry['async']}) reaches "
              f"{reach_text(entry['reached'])}")
    timing = f"in {time.monotonic() - started:.1f} s (yosys {yosys_seconds:.1f} s)"
    if violations:
        print(f"RESET CROSSINGS FAIL {len(violations)} of {len(crossings)} crossing registers take an asynchronous "
              f"reset, {len(registers)} flops checked {timing}")
        return 1
    print(f"RESET CROSSINGS PASS none of {len(crossings)} crossing registers takes an asynchronous reset, "
          f"{len(registers)} flops checked {timing}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design file (files, top, clocks, resets)")
    parser.add_argument("--out", default=str(ROOT / "build" / "reset_crossings"), help="build folder")
    parser.add_argument("--liberty", action="append", help="liberty file of the library cells, repeatable")
    parser.add_argument("--yosys", default="yosys", help="Yosys with read_slang built in")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"RESET CROSSINGS ERROR {error}")
        return 2
    except Exception as error:
        # a crash must never read as a finding or a pass
        print(f"RESET CROSSINGS ERROR {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
