#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist and judges a shift simulation of them."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[^\s]")
HELD_PORTS = {"pix_clk", "cfg_clk", "pix_rst_n", "cfg_rst_n", "scan_en", "test_mode", "scan_in"}
PROLOGUE = "00110101"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path):
        self.ports = []
        self.instances = {}
        self.parent = {}
        self.module = None
        try:
            with open(path) as source:
                words = tokens(source.read())
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        self.parse(words)
        if self.module is None:
            fail(f"{path} holds no module")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    @staticmethod
    def reference(words, index):
        """Net name of a plain, escaped or bit-selected reference, and the index after it."""
        name = words[index]
        index += 1
        if index + 2 < len(words) and words[index] == "[" and words[index + 2] == "]" and not name.startswith("\\"):
            name += f"[{words[index + 1]}]"
            index += 3
        return name, index

    def parse(self, words):
        index = 0
        while index < len(words):
            word = words[index]
            if word == "module":
                self.module = words[index + 1].lstrip("\\")
                index = words.index(";", index) + 1
            elif word in ("input", "output", "inout"):
                index = self.declaration(words, index)
            elif word in ("wire", "reg", "supply0", "supply1", "endmodule"):
                index = words.index(";", index) + 1 if word != "endmodule" else index + 1
            elif word == "assign":
                left, after = self.reference(words, index + 1)
                right, after = self.reference(words, after + 1)
                self.join(left, right)
                index = words.index(";", after) + 1
            else:
                index = self.instance(words, index)

    def declaration(self, words, index):
        direction = words[index]
        index += 1
        width = None
        if words[index] == "[":
            width = (int(words[index + 1]), int(words[index + 3]))
            index += 5
        while words[index] != ";":
            if words[index] != ",":
                self.ports.append((direction, words[index].lstrip("\\"), width))
            index += 1
        return index + 1

    def instance(self, words, index):
        master, name = words[index], words[index + 1]
        index += 2
        if words[index] != "(":
            fail(f"cannot parse the netlist near '{master} {name}'")
        pins = {}
        depth = 0
        while True:
            word = words[index]
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    break
            elif word == "." and depth == 1:
                pin = words[index + 1]
                if words[index + 3] != ")" and words[index + 3] != "{":
                    net, _ = self.reference(words, index + 3)
                    pins[pin] = net
            index += 1
        self.instances[name] = (master, pins)
        return words.index(";", index) + 1

    def build(self):
        """Load pins of every net, under its merged name."""
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                self.loads.setdefault(net, []).append((name, pin))


def role(master):
    if re.match(r"sg13g2_sdf", master):
        return "flop"
    if re.match(r"sg13g2_(buf_|dlygate)", master):
        return "buffer"
    if re.match(r"sg13g2_dl", master):
        return "latch"
    if re.match(r"sg13g2_inv_", master):
        return "inverter"
    return None


def onward(netlist, net, polarity):
    """Nets reached through buffers and inverters, each with its polarity against net."""
    reached = {net: polarity}
    pending = [net]
    while pending:
        current = pending.pop()
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.instances[name]
            kind = role(master)
            if pin != "A" or kind not in ("buffer", "inverter"):
                continue
            output = pins.get("X" if kind == "buffer" else "Y")
            if output is not None and output not in reached:
                reached[output] = reached[current] ^ (kind == "inverter")
                pending.append(output)
    return reached


def trace(netlist, index):
    start = netlist.find(f"scan_in[{index}]")
    end = netlist.find(f"scan_out[{index}]")
    net, polarity = start, 0
    flops, lockups, seen, lockup_after = [], 0, set(), []
    while True:
        reached = onward(netlist, net, polarity)
        if end in reached:
            return {"flops": flops, "lockups": lockups, "lockup_after": lockup_after, "inverted": reached[end]}
        successors = []
        for candidate, candidate_polarity in reached.items():
            for name, pin in netlist.loads.get(candidate, []):
                kind = role(netlist.instances[name][0])
                if (kind == "flop" and pin == "SCD") or (kind == "latch" and pin == "D"):
                    successors.append((name, kind, candidate_polarity))
        after = flops[-1] if flops else f"scan_in[{index}]"
        if len(successors) != 1:
            return {"broken": f"{len(successors)} scan successors after {after}", "flops": flops}
        name, kind, polarity = successors[0]
        if name in seen:
            return {"broken": f"{name} is reached twice", "flops": flops}
        seen.add(name)
        if kind == "latch":
            lockups += 1
            lockup_after.append(len(flops))
        else:
            flops.append(name)
        net = netlist.instances[name][1].get("Q")
        if net is None:
            return {"broken": f"{name} drives no Q net", "flops": flops}


def prbs(seed, count):
    state = seed & 0x7FFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def clock_period(sdc_path, names):
    periods = {}
    with open(sdc_path) as sdc:
        for line in sdc:
            match = re.match(r"\s*create_clock\s+.*-period\s+([\d.]+).*get_ports\s+\{?(\w+)", line)
            if match:
                periods[match.group(2)] = float(match.group(1))
    missing = [name for name in names if name not in periods]
    if missing:
        fail(f"{sdc_path} creates no clock on {' '.join(missing)}")
    if len({periods[name] for name in names}) != 1:
        fail(f"{sdc_path} gives the shift clocks different periods: {periods}")
    return periods[names[0]]


def prepare(args):
    netlist = Netlist(args.netlist)
    netlist.build()
    widths = {name: width for _, name, width in netlist.ports}
    for name in HELD_PORTS | {"scan_out"}:
        if name not in widths:
            fail(f"{args.netlist} has no port {name}")
    if widths["scan_in"] is None or widths["scan_in"] != widths["scan_out"]:
        fail("scan_in and scan_out must be buses of equal width")
    high, low = widths["scan_in"]
    if low != 0:
        fail("scan_in must count from bit 0")
    count = high + 1

    chains = [trace(netlist, index) for index in range(count)]
    scan_flops = sum(1 for master, _ in netlist.instances.values() if role(master) == "flop")
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 32
    patterns = [[int(bit) for bit in PROLOGUE] + prbs(0x2A5B + 977 * index, cycles - len(PROLOGUE))
                for index in range(count)]
    period = clock_period(args.sdc, ["pix_clk", "cfg_clk"])

    with open(f"{args.dir}/chains.json", "w") as out:
        json.dump({"netlist": args.netlist, "cycles": cycles, "period": period, "scan_flops": scan_flops,
                   "chains": chains, "patterns": patterns}, out)
    with open(f"{args.dir}/stimulus.mem", "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(patterns[index][cycle]) for index in reversed(range(count))) + "\n")
    with open(f"{args.dir}/scan_dut.svh", "w") as out:
        for direction, name, width in netlist.ports:
            vector = f" [{width[0]}:{width[1]}]" if width else ""
            if direction == "output":
                out.write(f"wire{vector} {name};\n")
            elif name in HELD_PORTS:
                out.write(f"logic{vector} {name};\n")
            else:
                out.write(f"logic{vector} {name} = '0;\n")
        out.write(f"{netlist.module} dut (.*);\n")
    print(f"cycles={cycles} half_period_ps={round(period * 500)} chains={count}")


def observed(bits, expected, inverted):
    """The first delay at which a response repeats the pattern, for the failure message."""
    for delay in range(len(bits) - 16):
        if all(bits[cycle] in "01" and int(bits[cycle]) == expected[cycle - delay] ^ inverted
               for cycle in range(delay, len(bits))):
            return f"output shows a delay of {delay}"
    return "output matches no delay"


def check(args):
    with open(args.chains) as source:
        plan = json.load(source)
    cycles = plan["cycles"]
    patterns = plan["patterns"]
    responses = {}
    for path in args.response:
        try:
            with open(path) as source:
                lines = [line.strip() for line in source if line.strip()]
        except OSError:
            lines = []
        responses[path] = lines

    failures = 0
    chained = 0
    for index, chain in enumerate(plan["chains"]):
        label = f"chain {index}  scan_in[{index}] -> scan_out[{index}]"
        length = len(chain["flops"])
        inverted = chain.get("inverted", 0)
        expected = patterns[index]
        problems = []
        compared = 0
        for path, lines in responses.items():
            run = path.rsplit("/", 1)[-1]
            if len(lines) != cycles:
                problems.append(f"{run} has {len(lines)} of {cycles} cycles")
                continue
            bits = [line[len(line) - 1 - index] for line in lines]
            if "broken" in chain:
                problems.append(f"{run} {observed(bits, expected, inverted)}")
                continue
            unknown = sum(1 for bit in bits[length:] if bit not in "01")
            wrong = sum(1 for cycle in range(length, cycles)
                        if bits[cycle] in "01" and int(bits[cycle]) != expected[cycle - length] ^ inverted)
            compared += cycles - length
            if unknown:
                problems.append(f"{unknown} unknown bits in {run}")
            if wrong:
                problems.append(f"{wrong} wrong bits in {run}, {observed(bits, expected, inverted)}")
        if "broken" in chain:
            failures += 1
            print(f"FAIL  {label}  broken after {length} flops: {chain['broken']}; {'; '.join(problems)}")
            continue
        chained += length
        polarity = ", inverted" if inverted else ""
        summary = f"{label}  {length} flops, {chain['lockups']} lockup latches, delay {length}{polarity}"
        if problems:
            failures += 1
            print(f"FAIL  {summary}: {'; '.join(problems)}")
        else:
            print(f"ok    {summary}, {compared} bits in {len(responses)} runs")

    if chained != plan["scan_flops"]:
        print(f"note  chains hold {chained} of {plan['scan_flops']} scan flops")
    if failures:
        print(f"scan shift FAIL: {failures} of {len(plan['chains'])} chains")
        sys.exit(1)
    print(f"scan shift PASS: {len(plan['chains'])} chains, {chained} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write the bench inputs")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--sdc", required=True, help="shift-mode constraints, for the clock period")
    setup.add_argument("--dir", required=True)
    judge = commands.add_parser("check", help="compare simulated scan_out with the traced chains")
    judge.add_argument("--chains", required=True)
    judge.add_argument("--response", action="append", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
