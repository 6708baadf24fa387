#!/usr/bin/env python3
"""Checks the hand-off LEF of pennon_hdr against the pin table of its database."""

import argparse
import csv
import re
import sys

TOLERANCE = 0.0005
problems = []


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def problem(message):
    problems.append(message)
    print(f"FAIL  {message}")


def parse(path):
    """Macro size, pins and obstructions; every statement must be one that is known."""
    macro = {"pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    with open(path) as source:
        statements = [line.strip() for line in source if line.strip() and not line.strip().startswith("#")]
    for number, line in enumerate(statements, 1):
        words = line.rstrip(";").split()
        head = words[0]
        if "name" not in macro and head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE"):
            continue
        if "name" not in macro and words == ["END", "UNITS"]:
            continue
        if head == "MACRO" and "name" not in macro:
            macro["name"] = words[1]
        elif head in ("CLASS", "FOREIGN", "SIZE", "SYMMETRY", "ORIGIN") and pin is None and section is None:
            if head == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN" and pin is None and section is None:
            pin = {"name": words[1], "ports": []}
            macro["pins"][words[1]] = pin
        elif head in ("DIRECTION", "USE", "SHAPE") and pin is not None and section is None:
            pin[head.lower()] = words[1]
        elif head == "PORT" and pin is not None and section is None:
            section = "port"
        elif head == "OBS" and pin is None and section is None:
            section = "obs"
        elif head == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif head == "RECT" and section == "port" and len(words) == 5:
            pin["ports"].append((layer, tuple(float(value) for value in words[1:5])))
        elif head == "RECT" and section == "obs" and len(words) == 5:
            macro["obs"].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif words == ["END"] and section in ("port", "obs"):
            section = None
        elif head == "END" and pin is not None and section is None and words[1:] == [pin["name"]]:
            pin = None
        elif head == "END" and pin is None and section is None and words[1:] == [macro.get("name")]:
            section = "done"
        elif words == ["END", "LIBRARY"] and section == "done":
            macro["complete"] = True
        else:
            fail(f"{path}: statement {number} not understood: {line}")
    if not macro.get("complete"):
        fail(f"{path} ends before END LIBRARY")
    return macro


def area(rects):
    """Area of a union of rectangles, on compressed coordinates."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    overlapping = first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]
    return -1.0 if overlapping else (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--pins", required=True, help="pin table written from the database")
    parser.add_argument("--macro", default="pennon_hdr")
    parser.add_argument("--blocked", nargs="+", required=True, help="layers that must be blocked over the die")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--supply-spacing", type=float, required=True)
    parser.add_argument("--free", nargs="+", required=True, help="layers that must carry nothing")
    args = parser.parse_args()

    lef = parse(args.lef)
    with open(args.pins) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        fail(f"{args.pins} lists no pins")
    width, height = float(rows[0]["die_x"]), float(rows[0]["die_y"])
    die = (0.0, 0.0, width, height)

    # macro
    if lef.get("name") != args.macro:
        problem(f"macro is {lef.get('name')}, not {args.macro}")
    if lef.get("class") != "BLOCK":
        problem(f"class is {lef.get('class')}, not BLOCK")
    size = lef.get("size", (0.0, 0.0))
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        problem(f"size {size[0]} x {size[1]} differs from the die, {width} x {height}")

    # pins as placed
    expected = {}
    for row in rows:
        rect = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        expected.setdefault(row["port"], {"use": row["use"], "direction": row["direction"], "ports": []})
        expected[row["port"]]["ports"].append((row["layer"], rect))
    for name in sorted(set(expected) - set(lef["pins"])):
        problem(f"pin {name} of the database is missing")
    for name in sorted(set(lef["pins"]) - set(expected)):
        problem(f"pin {name} is not in the database")
    signals = supplies = 0
    for name in sorted(set(expected) & set(lef["pins"])):
        pin, want = lef["pins"][name], expected[name]
        got = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in pin["ports"])
        placed = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in want["ports"])
        if got != placed:
            problem(f"pin {name}: shapes {got[:2]} differ from the database's {placed[:2]}")
        use = pin.get("use", "").lower()
        if use != want["use"]:
            problem(f"pin {name}: USE {use} differs from the database's {want['use']}")
        if want["use"] in ("power", "ground"):
            supplies += 1
            if any(layer != args.supply_layer for layer, _ in pin["ports"]):
                problem(f"supply pin {name} has shapes off {args.supply_layer}")
        else:
            signals += 1
            if not any(min(rect[0], rect[1]) <= TOLERANCE or rect[2] >= width - TOLERANCE or rect[3] >= height - TOLERANCE
                       for _, rect in pin["ports"]):
                problem(f"signal pin {name} does not reach the die edge")
    for use in ("power", "ground"):
        if not any(pin.get("use", "").lower() == use for pin in lef["pins"].values()):
            problem(f"no {use} pin")

    # obstructions
    die_area = width * height
    for layer in args.blocked:
        covered = area([clip(rect, die) for rect in lef["obs"].get(layer, [])])
        if covered < die_area - 1e-6 * die_area:
            problem(f"{layer} is blocked over {covered:.1f} of {die_area:.1f} um2 of the die")
    supply_shapes = [rect for pin in lef["pins"].values() if pin.get("use", "").lower() in ("power", "ground")
                     for layer, rect in pin["ports"] if layer == args.supply_layer]
    for rect in lef["obs"].get(args.supply_layer, []):
        nearest = min((gap(rect, shape) for shape in supply_shapes), default=None)
        if nearest is not None and nearest < args.supply_spacing - TOLERANCE:
            problem(f"{args.supply_layer} obstruction {rect} lies {max(nearest, 0):.3f} um from a supply pin, "
                    f"under the spacing of {args.supply_spacing}")
            break
    for layer in args.free:
        shapes = len(lef["obs"].get(layer, [])) + sum(1 for pin in lef["pins"].values()
                                                      for pin_layer, _ in pin["ports"] if pin_layer == layer)
        if shapes:
            problem(f"{layer} carries {shapes} shapes")

    print(f"{args.lef}: {signals} signal and {supplies} supply pins, {', '.join(args.blocked)} checked for blockage, "
          f"{', '.join(args.free)} checked free")
    if problems:
        print(f"check_lef: {len(problems)} problems")
        sys.exit(1)
    print("check_lef: 0 problems")


if __name__ == "__main__":
    main()
