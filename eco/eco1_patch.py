#!/usr/bin/env python3
"""Gate-level patch of ECO 1: the fan-in cones of the changed and new registers, taken from the
resynthesized 1.1 netlist, with every cone input named as it is found in the 1.0 design."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$.]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[^\s]")


def fail(message):
    print(f"eco1_patch: {message}", file=sys.stderr)
    sys.exit(1)


def base_name(instance):
    return instance.split("$")[0]


def read_liberty(path):
    """Output pins and kind (comb, flop, latch, gate) of every cell."""
    cells = {}
    cell = None
    pin = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {"outputs": set(), "kind": "comb"}
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*direction\s*:\s*\"?output", line) and pin:
                cells[cell]["outputs"].add(pin)
            if re.match(r"\s*ff\s*\(", line):
                cells[cell]["kind"] = "flop"
            elif re.match(r"\s*latch\s*\(", line):
                cells[cell]["kind"] = "latch"
            elif re.search(r"clock_gating_integrated_cell", line):
                cells[cell]["kind"] = "gate"
    return cells


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = {}
        self.parse(TOKEN.findall(text))

    def parse(self, words):
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("input", "output", "wire", "inout"):
                end = words.index(";", index)
                body = words[index + 1:end]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    names = [name] if width is None else [
                        f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    if word == "input":
                        self.inputs.update(names)
                    elif word == "output":
                        self.outputs.update(names)
                index = end + 1
            elif word == "assign":
                end = words.index(";", index)
                left, right = self.signal(words[index + 1:words.index("=", index)]), \
                    self.signal(words[words.index("=", index) + 1:end])
                self.assigns[left] = right
                index = end + 1
            elif word.startswith("sg13g2_") or word.startswith("RM_IHPSG13"):
                master = word
                name = words[index + 1].lstrip("\\")
                end = words.index(";", index)
                pins = {}
                cursor = index + 3
                while cursor < end:
                    if words[cursor] == ".":
                        pin = words[cursor + 1]
                        close = cursor + 3
                        depth = 1
                        while depth:
                            if words[close] == "(":
                                depth += 1
                            elif words[close] == ")":
                                depth -= 1
                            close += 1
                        pins[pin] = self.signal(words[cursor + 3:close - 1])
                        cursor = close
                    else:
                        cursor += 1
                self.instances[name] = {"master": master, "pins": pins}
                index = end + 1
            else:
                index += 1

    @staticmethod
    def signal(words):
        if not words:
            return None
        if len(words) == 1:
            word = words[0]
            if re.match(r"\d*'[bh]", word):
                return "1'b" + ("1" if word.endswith("1") else "0")
            return word.lstrip("\\")
        if len(words) == 4 and words[1] == "[":
            return f"{words[0].lstrip(chr(92))}[{words[2]}]"
        if words[0] == "{" and words[-1] == "}":
            parts = []
            current = []
            for word in words[1:-1] + [","]:
                if word == ",":
                    parts.append(Netlist.signal(current))
                    current = []
                else:
                    current.append(word)
            return parts
        fail(f"cannot read connection {' '.join(words)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized 1.1 netlist")
    parser.add_argument("--start", required=True, help="synthesized 1.0 netlist, for the register names")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--changed", required=True, help="patterns of 1.0 registers whose next state changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    new = Netlist(args.netlist)
    start = Netlist(args.start)
    patterns = []
    aliases = {}
    with open(args.changed) as source:
        for line in source:
            line = line.split("#")[0].strip()
            if "=" in line:
                new_name, start_name = (part.strip() for part in line.split("="))
                aliases[new_name] = start_name
            elif line:
                patterns.append(re.compile(re.escape(line).replace(r"\*", ".*") + "$"))

    def start_name(name):
        return aliases.get(base_name(name), base_name(name))

    def kind(instance):
        master = instance["master"]
        if master.startswith("RM_IHPSG13"):
            return "macro"
        if master not in cells:
            fail(f"{master} is not in the Liberty")
        return cells[master]["kind"]

    sequential = ("flop", "latch", "gate")
    start_registers = {base_name(name) for name, inst in start.instances.items() if kind(inst) in sequential}
    new_registers = {start_name(name): name for name, inst in new.instances.items() if kind(inst) in sequential}
    added = sorted(name for base, name in new_registers.items() if base not in start_registers)
    lost = sorted(start_registers - set(new_registers))
    # Synthesis may merge equal registers differently. The patch leaves such registers alone,
    # and the equivalence check judges them.
    for name in lost:
        print(f"eco1_patch: 1.0 register {name} is merged away in the 1.1 netlist")
    changed = sorted(name for base, name in new_registers.items()
                     if base in start_registers and any(p.match(base) for p in patterns))
    for pattern in patterns:
        if not any(pattern.match(base_name(name)) for name in changed):
            fail(f"pattern {pattern.pattern} matches no register")

    drivers = {}
    for name, inst in new.instances.items():
        if kind(inst) == "macro":
            for pin, nets in inst["pins"].items():
                if pin.endswith("DOUT") and isinstance(nets, list):
                    for bit, net in enumerate(reversed(nets)):
                        drivers[net] = (name, f"{pin}[{bit}]")
            continue
        outputs = cells[inst["master"]]["outputs"]
        for pin, net in inst["pins"].items():
            if pin in outputs and net:
                drivers[net] = (name, pin)

    def resolve(net):
        """Follows assigns and buffers back to the net's real driver."""
        seen = set()
        while True:
            if net in seen:
                fail(f"loop of assigns at {net}")
            seen.add(net)
            if net in new.assigns:
                net = new.assigns[net]
                continue
            if net in drivers:
                name, pin = drivers[net]
                inst = new.instances[name]
                if inst["master"].startswith("sg13g2_buf_"):
                    net = inst["pins"]["A"]
                    continue
            return net

    leaves = {}
    patch = {}
    nets = {}

    def leaf_of(net):
        if net in ("1'b0", "1'b1"):
            return {"kind": "const", "value": int(net[-1])}
        if net in new.inputs:
            return {"kind": "port", "port": net}
        if net not in drivers:
            fail(f"net {net} has no driver")
        name, pin = drivers[net]
        inst = new.instances[name]
        if inst["master"] in ("sg13g2_tiehi", "sg13g2_tielo"):
            return {"kind": "const", "value": 1 if inst["master"] == "sg13g2_tiehi" else 0}
        if kind(inst) in sequential and name not in added:
            return {"kind": "register", "instance": start_name(name), "pin": pin,
                    "clock": kind(inst) == "gate"}
        if kind(inst) == "macro":
            return {"kind": "register", "instance": name, "pin": pin, "clock": False}
        return None

    def patch_net(net):
        """Name of the patch's copy of a 1.1 net, copying its cone on the way."""
        net = resolve(net)
        if net in nets:
            return nets[net]
        leaf = leaf_of(net)
        if leaf is not None:
            key = f"leaf{len(leaves)}"
            leaves[key] = leaf
            nets[net] = key
            return key
        name, pin = drivers[net]
        copy = f"eco1_n{len(nets)}"
        nets[net] = copy
        add_cell(name)
        return copy

    def add_cell(name):
        if name in patch:
            return
        inst = new.instances[name]
        entry = {"master": inst["master"], "pins": {}}
        patch[name] = entry
        outputs = cells[inst["master"]]["outputs"]
        for pin, net in inst["pins"].items():
            if pin in outputs:
                if net:
                    entry["pins"][pin] = nets.setdefault(net, f"eco1_n{len(nets)}")
            elif net is not None:
                entry["pins"][pin] = patch_net(net)

    # new registers and their cones
    for name in added:
        add_cell(name)

    # changed registers keep their cells, and get new cones on their data inputs
    redrive = []
    for name in changed:
        inst = new.instances[name]
        data_pins = {"flop": ["D"], "gate": ["GATE"], "latch": ["D"]}[kind(inst)]
        for pin in data_pins:
            redrive.append({"instance": start_name(name), "pin": pin, "net": patch_net(inst["pins"][pin])})

    # every output of a patch cell gets a net, used or not
    for name, entry in patch.items():
        for pin in cells[entry["master"]]["outputs"]:
            entry["pins"].setdefault(pin, None)

    # loads of the patch's nets that lie outside it: the new registers' outputs feed the 1.0 logic
    # through the changed cones only, so nothing outside reads a patch net
    result = {
        "added_registers": [base_name(name) for name in added],
        "changed_registers": [start_name(name) for name in changed],
        "cells": [{"name": name, "base": base_name(name), **entry} for name, entry in sorted(patch.items())],
        "redrive": redrive,
        "leaves": leaves,
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    logic = sum(1 for entry in patch.values() if cells[entry["master"]]["kind"] == "comb")
    print(f"eco1_patch: {len(added)} new registers and gates, {len(changed)} changed registers, "
          f"{logic} logic cells, {len(leaves)} inputs from the 1.0 design")


if __name__ == "__main__":
    main()
