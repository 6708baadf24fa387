"""Reader for the Liberty timing models that write_timing_model gives, enough for the views' checks and tables."""

import bisect
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?\d+\.?\d*(?:[eE][-+]?\d+)?|[(){}:;,]|\\\n')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(path):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
    position = 0
    tokens = []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise ValueError(f"{path}: cannot read '{skipped.strip()[:40]}'")
        position = match.end()
        if match.group() != "\\\n":
            tokens.append(match.group())
    if text[position:].strip():
        raise ValueError(f"{path}: cannot read the end of the file")
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            index += 1
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[word] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            close = tokens.index(")", index)
            args = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(args)
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            raise ValueError(f"{path}: unexpected '{word}'")
    if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise ValueError(f"{path}: not one library")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group):
        self.index = numbers(group.attributes["index_1"][0][0]) if "index_1" in group.attributes else None
        self.values = numbers(" ".join(args[0] for args in group.attributes["values"]))

    def at(self, load):
        if self.index is None:
            return self.values[0]
        if load <= self.index[0]:
            position = 1
        else:
            position = min(bisect.bisect_left(self.index, load), len(self.index) - 1)
        low, high = self.index[position - 1], self.index[position]
        share = (load - low) / (high - low)
        return self.values[position - 1] + share * (self.values[position] - self.values[position - 1])


def arcs(library, cell_name):
    """{(pin, timing_type, related_pin): {table kind: Table}} of one cell, with bus bits flattened."""
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"library {library.args} has {len(cells)} cells named {cell_name}")
    found = {}
    pins = {}

    def visit(group):
        for pin in group.find("pin"):
            pins[pin.args[0]] = pin
            for timing in pin.find("timing"):
                key = (pin.args[0], timing.attributes.get("timing_type", "combinational"),
                       timing.attributes.get("related_pin", ""))
                found[key] = {table.kind: Table(table) for table in timing.groups}
        for bus in group.find("bus"):
            visit(bus)

    visit(cells[0])
    return pins, found
