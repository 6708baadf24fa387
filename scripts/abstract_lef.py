#!/usr/bin/env python3
"""Hand-off LEF of pennon_hdr from OpenROAD's abstract: pins as written, obstructions redrawn."""

import argparse
import csv
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def layer_spacing(tech_lef, layer):
    with open(tech_lef) as source:
        text = source.read()
    match = re.search(rf"\nLAYER {layer}\n(.*?)\nEND {layer}\n", text, re.S)
    if not match:
        fail(f"{tech_lef} has no layer {layer}")
    spacing = re.search(r"\n\s*SPACING\s+([\d.]+)\s*;", match.group(1))
    if not spacing:
        fail(f"{tech_lef} gives {layer} no SPACING")
    return float(spacing.group(1))


def free_area(width, height, holes):
    """Rectangles that cover the die less the holes, merged across equal slabs."""
    xs = sorted({0.0, width} | {x for hole in holes for x in (hole[0], hole[2]) if 0 < x < width})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free, bottom = [], 0.0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="write_abstract_lef output")
    parser.add_argument("--pins", required=True, help="pin table of the database")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--blocked", nargs="+", required=True, help="layers blocked over the whole die")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.abstract) as source:
        text = source.read()
    obs = re.search(r"\n  OBS\n.*?\n  END\n", text, re.S)
    if not obs:
        fail(f"{args.abstract} has no OBS section")

    with open(args.pins) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        fail(f"{args.pins} lists no pins")
    width, height = float(rows[0]["die_x"]), float(rows[0]["die_y"])
    supply = [row for row in rows if row["use"] in ("power", "ground")]
    off_layer = [row["port"] for row in supply if row["layer"] != args.supply_layer]
    if not supply or off_layer:
        fail(f"supply pins missing or off {args.supply_layer}: {off_layer}")

    # The supply layer is kept for the block's stripes, which are pins, so its obstruction
    # covers only the space between them, one spacing clear of every stripe. This keeps
    # chip wiring off the layer right above the Metal5 clock trunk.
    spacing = layer_spacing(args.tech_lef, args.supply_layer)
    holes = [(max(0.0, float(row["x0"]) - spacing), max(0.0, float(row["y0"]) - spacing),
              min(width, float(row["x1"]) + spacing), min(height, float(row["y1"]) + spacing)) for row in supply]

    lines = ["  OBS"]
    for layer in args.blocked:
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {number(width)} {number(height)} ;"]
    lines.append(f"    LAYER {args.supply_layer} ;")
    for rect in free_area(width, height, holes):
        lines.append("     RECT  " + " ".join(number(value) for value in rect) + " ;")
    lines.append("  END")

    with open(args.out, "w") as out:
        out.write(text[:obs.start()] + "\n" + "\n".join(lines) + "\n" + text[obs.end():])
    print(f"{args.out}: {', '.join(args.blocked)} blocked over {number(width)} x {number(height)} um, "
          f"{args.supply_layer} free {number(spacing)} um around {len(supply)} supply pin shapes")


if __name__ == "__main__":
    main()
