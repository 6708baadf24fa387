#!/usr/bin/env python3
"""Frozen die and core outline of pennon_hdr, with the starting utilization that the netlist gives."""

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CORE_LEFT = 18.24
CORE_BOTTOM = 11.34
MARGIN_X = 18.0
MARGIN_Y = 12.0
GRID = 0.02

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def lef_size(path):
    with open(path) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(match.group(1)), float(match.group(2))


def cell_counts(path):
    counts = {}
    with open(path) as stat:
        for line in stat:
            match = re.match(r"\s*(\d+)\s+[\d.]+(?:E[+-]?\d+)?\s+(\w+)\s*$", line)
            if match and match.group(2) != "cells":
                counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        sys.exit(f"floorplan.py: no cell counts in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="Yosys synth_stat.txt")
    parser.add_argument("--out", required=True, help="make fragment to write")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die outline in um")
    parser.add_argument("--keep-buffers", action="store_true",
                        help="count synthesis buffers, which the floorplan normally removes")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
    parser.add_argument("--liberty", default=f"{platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    parser.add_argument("--macro-lef", default=f"{platform}/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    macro_name = os.path.basename(args.macro_lef)[:-4]
    macro_width, macro_height = lef_size(args.macro_lef)
    counts = cell_counts(args.stat)

    # standard cells as they stand after the floorplan: buffers removed, flops scanned
    cell_area = 0.0
    macro_area = 0.0
    for cell, count in counts.items():
        if cell == macro_name:
            macro_area += count * macro_width * macro_height
            continue
        if cell not in areas:
            sys.exit(f"floorplan.py: {cell} is neither in {args.liberty} nor the macro")
        if cell.startswith("sg13g2_buf_") and not args.keep_buffers:
            continue
        cell_area += count * areas[SCAN_TWINS.get(cell, cell)]
    if macro_area == 0:
        sys.exit(f"floorplan.py: no {macro_name} in {args.stat}")

    # The outline was fixed at RTL freeze, so the core follows from the die and the margins
    # and only the utilization moves with the netlist.
    die_width, die_height = args.die
    sites = math.floor((die_width - MARGIN_X - CORE_LEFT) / SITE_WIDTH + 1e-6)
    rows = math.floor((die_height - MARGIN_Y - CORE_BOTTOM) / ROW_HEIGHT + 1e-6)
    core_right = CORE_LEFT + sites * SITE_WIDTH
    core_top = CORE_BOTTOM + rows * ROW_HEIGHT
    utilization = (cell_area + macro_area) / ((core_right - CORE_LEFT) * (core_top - CORE_BOTTOM))

    text = (
        f"# from {args.stat}: standard cells {cell_area:.0f} um2, macros {macro_area:.0f} um2,"
        f" utilization {100 * utilization:.2f}%\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {CORE_LEFT:.3f} {CORE_BOTTOM:.3f} {core_right:.3f} {core_top:.3f}\n"
    )
    print(text, end="")
    if os.path.exists(args.out) and open(args.out).read() == text:
        return
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
