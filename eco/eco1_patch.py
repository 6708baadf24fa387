#!/usr/bin/env python3
"""Reads the mapped patch of ECO 1 (eco/eco1_patch.sv through eco/eco1_patch.ys) and writes what
eco/eco1.tcl places: every cell with its connections, and for each patch port the 1.0 object
that it attaches to."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$.]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[^\s]")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def fail(message):
    print(f"eco1_patch: {message}", file=sys.stderr)
    sys.exit(1)


class Netlist:
    """One flat module: declarations, cells and assigns, all down to single bits."""

    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        words = TOKEN.findall(re.sub(r"//[^\n]*", " ", text))
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.parent = {}
        self.parse(words)

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def bits(self, words):
        """The single bits of a connection: a name, a bit, a range, a constant or a concatenation."""
        if not words:
            return []
        if words[0] == "{":
            result = []
            depth = 0
            part = []
            for word in words[1:-1] + [","]:
                if word == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                part.append(word)
            return result
        match = re.match(r"(\d+)'[bB]([01]+)$", words[0])
        if match:
            return [f"1'b{digit}" for digit in match.group(2).zfill(int(match.group(1)))]
        name = words[0].lstrip("\\")
        if len(words) == 1:
            low, high = self.widths.get(name, (None, None))
            if low is None:
                return [name]
            return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
        if words[1] == "[" and len(words) == 4:
            return [f"{name}[{words[2]}]"]
        if words[1] == "[" and len(words) == 6 and words[3] == ":":
            high, low = int(words[2]), int(words[4])
            return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
        fail(f"cannot read connection {' '.join(words)}")

    def parse(self, words):
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("input", "output", "wire"):
                end = words.index(";", index)
                body = words[index + 1:end]
                width = (None, None)
                if body and body[0] == "[":
                    high, low = int(body[1]), int(body[3])
                    width = (min(high, low), max(high, low))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    self.widths[name] = width
                    if word == "input":
                        self.inputs.append(name)
                    elif word == "output":
                        self.outputs.append(name)
                index = end + 1
            elif word == "assign":
                end = words.index(";", index)
                equals = words.index("=", index)
                left = self.bits(words[index + 1:equals])
                right = self.bits(words[equals + 1:end])
                if len(left) != len(right):
                    fail(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.parent[self.find(target)] = self.find(source)
                index = end + 1
            elif word.startswith("sg13g2_"):
                name = words[index + 1].lstrip("\\")
                end = words.index(";", index)
                pins = {}
                cursor = index + 3
                while cursor < end:
                    if words[cursor] == ".":
                        close = cursor + 3
                        depth = 1
                        while depth:
                            depth += (words[close] == "(") - (words[close] == ")")
                            close += 1
                        connection = self.bits(words[cursor + 3:close - 1])
                        if len(connection) > 1:
                            fail(f"pin {words[cursor + 1]} of {name} is wider than one bit")
                        if connection:
                            pins[words[cursor + 1]] = connection[0]
                        cursor = close
                    else:
                        cursor += 1
                self.cells[name] = {"master": word, "pins": pins}
                index = end + 1
            elif word in ("module", "endmodule"):
                index = words.index(";", index) + 1 if word == "module" else index + 1
            else:
                index += 1

    def port_bits(self, names):
        return [bit for name in names for bit in self.bits([name])]


def register_of(bit, prefix):
    """1.0 register name of a port bit: prefix.NAME[i] names register NAME[i]."""
    return bit[len(prefix):] if prefix else bit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="mapped patch netlist")
    parser.add_argument("--start", required=True, help="synthesized 1.0 netlist, for its ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patch = Netlist(args.patch)
    with open(args.start) as source:
        top_ports = set()
        for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", source.read(), re.M):
            high, low, name = match.groups()
            if high is None:
                top_ports.add(name)
            else:
                top_ports.update(f"{name}[{index}]" for index in range(int(low), int(high) + 1))

    # every patch input bit, by the 1.0 object that it attaches to
    leaves = {}
    for bit in patch.port_bits(patch.inputs):
        if bit in top_ports:
            leaves[bit] = {"kind": "port", "port": bit}
        elif bit.startswith("gclk."):
            leaves[bit] = {"kind": "register", "instance": register_of(bit, "gclk."), "pin": "GCLK", "clock": True}
        elif bit.startswith("d_in."):
            leaves[bit] = {"kind": "register", "instance": register_of(bit, "d_in."), "pin": "D", "clock": False}
        elif bit.startswith("u_"):
            leaves[bit] = {"kind": "register", "instance": bit, "pin": "Q", "clock": False}
        else:
            fail(f"patch input {bit} names nothing in the 1.0 design")

    # nets inside the patch get names of their own, flops are named after their outputs
    names = {}

    def net_name(bit):
        root = patch.find(bit)
        if root in leaves:
            return root
        if root in ("1'b0", "1'b1"):
            fail(f"constant {root} on a cell pin; the mapping should have tied it")
        return names.setdefault(root, f"eco1_n{len(names)}")

    # Tie outputs become constant inputs, so that eco/eco1.tcl can share each tie among at most
    # eight pins, as the flow does.
    for name, cell in patch.cells.items():
        if cell["master"] in ("sg13g2_tiehi", "sg13g2_tielo"):
            for pin in ("L_HI", "L_LO"):
                if pin in cell["pins"]:
                    root = patch.find(cell["pins"][pin])
                    leaves[root] = {"kind": "const", "value": int(pin == "L_HI")}

    cells = []
    for name, cell in sorted(patch.cells.items()):
        if cell["master"] in ("sg13g2_tiehi", "sg13g2_tielo"):
            continue
        pins = {pin: net_name(bit) for pin, bit in cell["pins"].items()}
        if not any(pin in OUTPUT_PINS for pin in pins):
            fail(f"cell {name} drives nothing")
        if cell["master"].startswith("sg13g2_df"):
            name = patch.find(cell["pins"]["Q"])
        elif cell["master"] != "sg13g2_slgcp_1":
            name = f"eco1_{name.strip('_')}"
        cells.append({"name": name, "master": cell["master"], "pins": pins})

    # outputs: a register's new D input, or the new driver of a register output's loads
    redrive = []
    takeover = []
    for bit in patch.port_bits(patch.outputs):
        root = patch.find(bit)
        if bit.startswith("d_out."):
            register = register_of(bit, "d_out.")
            if root == f"d_in.{register}":
                continue
            redrive.append({"instance": register, "pin": "D", "net": net_name(root)})
        elif bit.startswith("loads."):
            takeover.append({"instance": register_of(bit, "loads."), "net": net_name(root)})
        else:
            fail(f"patch output {bit} names nothing in the 1.0 design")

    used = {value for cell in cells for value in cell["pins"].values()}
    leaves = {key: leaf for key, leaf in leaves.items() if key in used}
    with open(args.out, "w") as handle:
        json.dump({"cells": cells, "redrive": redrive, "takeover": takeover, "leaves": leaves},
                  handle, indent=1, sort_keys=True)
    flops = sum(cell["master"].startswith("sg13g2_df") for cell in cells)
    print(f"eco1_patch: {len(cells)} cells ({flops} flops), {len(redrive)} register inputs and "
          f"{len(takeover)} register outputs rewired, {len(leaves)} inputs from the 1.0 design")


if __name__ == "__main__":
    main()
