#!/usr/bin/env python3
"""Plans the spare cells from a query of the repaired routed database.

Writes flow/spare_plan.json, which flow/spares.tcl places and scripts/check_spares.py checks.
"""
import argparse
import json
import math
import sys
from collections import Counter, defaultdict

# spare kinds, in the order a set is listed, with the inputs held high
KINDS = [
    ("sdfrbpq", "sg13g2_sdfrbpq_1", {"RESET_B"}),
    ("nand2", "sg13g2_nand2_1", set()),
    ("nor2", "sg13g2_nor2_1", set()),
    ("inv", "sg13g2_inv_1", set()),
    ("mux2", "sg13g2_mux2_1", set()),
    ("a21oi", "sg13g2_a21oi_1", set()),
    ("o21ai", "sg13g2_o21ai_1", set()),
    ("xor2", "sg13g2_xor2_1", set()),
    ("xnor2", "sg13g2_xnor2_1", set()),
    ("buf", "sg13g2_buf_2", set()),
]
INPUTS = {
    "sg13g2_sdfrbpq_1": ["D", "SCD", "SCE", "CLK", "RESET_B"],
    "sg13g2_nand2_1": ["A", "B"],
    "sg13g2_nor2_1": ["A", "B"],
    "sg13g2_inv_1": ["A"],
    "sg13g2_mux2_1": ["A0", "A1", "S"],
    "sg13g2_a21oi_1": ["A1", "A2", "B1"],
    "sg13g2_o21ai_1": ["A1", "A2", "B1"],
    "sg13g2_xor2_1": ["A", "B"],
    "sg13g2_xnor2_1": ["A", "B"],
    "sg13g2_buf_2": ["A"],
}
TIES = {"low": ("tielo", "sg13g2_tielo", "L_LO"), "high": ("tiehi", "sg13g2_tiehi", "L_HI")}

REACH_UM = 150.0
# Cluster centres cover every cell within this radius, which leaves 20 um for the cluster's
# own spread around its centre.
PLAN_RADIUS_UM = 130.0
AREA_SHARE = 0.02
TIE_FANOUT = 8
BIN_UM = 10.0
CANDIDATE_UM = 20.0
# a centre needs this much room held only by fillers within 30 um, and a free span for a flop
# within FLOP_SLOT_UM
FREE_UM2 = 1200.0
FLOP_SLOT_UM = 10.0

UNITS = {
    "u_csr": "cfg",
    "u_ingress": "ingress",
    "u_linebuf": "window",
    "u_filter_bank": "filter",
    "u_alias": "recursion",
    "u_luma_blend": "blend",
    "u_chroma": "chroma",
    "u_align": "align",
    "u_merge": "merge",
    "u_egress": "output",
}


def read_query(path):
    query = {"rows": [], "regions": [], "blockages": [], "cells": [], "macros": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "dbu":
                query["dbu"] = int(fields[1])
            elif kind in ("die", "core"):
                query[kind] = [int(value) for value in fields[1:5]]
            elif kind == "row":
                query["rows"].append([int(value) for value in fields[2:6]])
            elif kind == "region":
                query["regions"].append({"name": fields[1], "type": fields[2],
                                         "box": [int(value) for value in fields[3:7]]})
            elif kind == "blockage":
                query["blockages"].append({"soft": fields[1] == "1",
                                           "box": [int(value) for value in fields[2:6]]})
            elif kind == "inst":
                name, master, kind_of = fields[1], fields[2], fields[3]
                box = [int(value) for value in fields[4:8]]
                cell = {"name": name, "master": master, "type": kind_of, "box": box,
                        "group": fields[10], "halo": fields[11]}
                if kind_of == "BLOCK":
                    query["macros"].append(cell)
                else:
                    query["cells"].append(cell)
    if "dbu" not in query or not query["rows"] or not query["cells"]:
        sys.exit("spare_plan: the query has no rows or cells")
    return query


def obstacles(query):
    """Boxes where no spare may sit: macros with their halos and placement blockages."""
    boxes = [blockage["box"] for blockage in query["blockages"]]
    for macro in query["macros"]:
        x0, y0, x1, y1 = macro["box"]
        if macro["halo"] != "-":
            left, bottom, right, top = (int(value) for value in macro["halo"].split(","))
            x0, y0, x1, y1 = x0 - left, y0 - bottom, x1 + right, y1 + top
        boxes.append([x0, y0, x1, y1])
    return boxes


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--query", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    query = read_query(args.query)
    dbu = query["dbu"]
    core = [value / dbu for value in query["core"]]
    blocked = [[value / dbu for value in box] for box in obstacles(query)]

    # standard cells and their area
    cells = []
    master_area = {}
    for cell in query["cells"]:
        x0, y0, x1, y1 = (value / dbu for value in cell["box"])
        area = (x1 - x0) * (y1 - y0)
        master_area[cell["master"]] = area
        cells.append(((x0 + x1) / 2, (y0 + y1) / 2, area, cell["name"]))
    cell_area = sum(cell[2] for cell in cells)
    for _, master, _ in KINDS:
        if master not in master_area:
            sys.exit(f"spare_plan: the design has no {master}, so its area is unknown")
    for _, master, _ in TIES.values():
        if master not in master_area:
            sys.exit(f"spare_plan: the design has no {master}")

    # room held only by fillers, in bins
    columns = int(math.ceil((core[2] - core[0]) / BIN_UM))
    rows = int(math.ceil((core[3] - core[1]) / BIN_UM))
    free = defaultdict(float)
    for row in query["rows"]:
        x0, y0, x1, y1 = (value / dbu for value in row)
        for column in range(columns):
            left = max(x0, core[0] + column * BIN_UM)
            right = min(x1, core[0] + (column + 1) * BIN_UM)
            if right > left:
                free[(column, int(((y0 + y1) / 2 - core[1]) // BIN_UM))] += (right - left) * (y1 - y0)
    for x, y, area, _ in cells:
        free[(int((x - core[0]) // BIN_UM), int((y - core[1]) // BIN_UM))] -= area
    for key in list(free):
        centre = (core[0] + (key[0] + 0.5) * BIN_UM, core[1] + (key[1] + 0.5) * BIN_UM)
        if any(inside(*centre, box) for box in blocked):
            free[key] = 0.0

    # Free row spans, cut at the fence edges. In run O4 the flops, the widest spares, landed up
    # to 65 um from their centres for want of a long enough span nearer, so a centre needs room
    # for a flop close by, on its own side of any fence.
    fences = [[value / dbu for value in region["box"]] for region in query["regions"]]
    flop_width = master_area[KINDS[0][1]] / ((query["rows"][0][3] - query["rows"][0][1]) / dbu)
    taken = defaultdict(list)
    row_spans = []
    for row in query["rows"]:
        x0, y0, x1, y1 = (value / dbu for value in row)
        row_spans.append((x0, y0, x1, y1))
    for cell in query["cells"]:
        x0, y0, x1, y1 = (value / dbu for value in cell["box"])
        taken[round(y0, 3)].append((x0, x1))
    for x0, y0, x1, y1 in blocked:
        for rx0, ry0, rx1, ry1 in row_spans:
            if ry0 < y1 and ry1 > y0:
                taken[round(ry0, 3)].append((x0, x1))
    # A fence edge need not fall on a row boundary, and a cell in a row that the edge cuts lies
    # neither inside nor outside the fence, so such spans are dropped (align0 in run S4).
    spans = []
    for rx0, ry0, rx1, ry1 in row_spans:
        cuts = sorted(taken[round(ry0, 3)] + [(edge, edge) for fence in fences
                                               if ry0 < fence[3] and ry1 > fence[1] for edge in (fence[0], fence[2])])
        position = rx0
        for x0, x1 in cuts + [(rx1, rx1)]:
            if x0 - position >= flop_width:
                middle = ((position + x0) / 2, (ry0 + ry1) / 2)
                straddled = any(fence[0] <= middle[0] < fence[2] and ry0 < fence[3] and ry1 > fence[1]
                                and not (fence[1] <= ry0 and ry1 <= fence[3]) for fence in fences)
                if not straddled:
                    spans.append((position, x0, (ry0 + ry1) / 2, tuple(inside(*middle, fence) for fence in fences)))
            position = max(position, x1)

    def flop_slot(x, y):
        side = tuple(inside(x, y, fence) for fence in fences)
        for x0, x1, row_y, span_side in spans:
            if abs(row_y - y) <= FLOP_SLOT_UM and span_side == side:
                left, right = x0 + flop_width / 2, x1 - flop_width / 2
                if math.hypot(max(left - x, 0.0, x - right), row_y - y) <= FLOP_SLOT_UM:
                    return True
        return False

    # candidate centres: outside obstacles and with room
    candidates = []
    reach_bins = int(30 // BIN_UM)
    y = core[1] + CANDIDATE_UM / 2
    while y < core[3]:
        x = core[0] + CANDIDATE_UM / 2
        while x < core[2]:
            if not any(inside(x, y, box) for box in blocked):
                column, row = int((x - core[0]) // BIN_UM), int((y - core[1]) // BIN_UM)
                room = sum(max(free[(column + i, row + j)], 0.0)
                           for i in range(-reach_bins, reach_bins + 1)
                           for j in range(-reach_bins, reach_bins + 1))
                if room >= FREE_UM2 and flop_slot(x, y):
                    candidates.append((x, y))
            x += CANDIDATE_UM
        y += CANDIDATE_UM

    # greedy cover: each new centre takes the most cells not yet within the radius
    uncovered = set(range(len(cells)))
    by_bin = defaultdict(list)
    for index, (x, y, _, _) in enumerate(cells):
        by_bin[(int((x - core[0]) // BIN_UM), int((y - core[1]) // BIN_UM))].append(index)
    radius_bins = int(PLAN_RADIUS_UM // BIN_UM) + 1

    def near(x, y):
        column, row = int((x - core[0]) // BIN_UM), int((y - core[1]) // BIN_UM)
        for i in range(column - radius_bins, column + radius_bins + 1):
            for j in range(row - radius_bins, row + radius_bins + 1):
                for index in by_bin.get((i, j), ()):
                    cx, cy = cells[index][0], cells[index][1]
                    if math.hypot(cx - x, cy - y) <= PLAN_RADIUS_UM:
                        yield index

    cover = [set(near(x, y)) for x, y in candidates]
    score = [len(members) for members in cover]
    centres = []
    while uncovered:
        best = max(range(len(candidates)), key=lambda index: (score[index], -index))
        if score[best] == 0:
            sys.exit(f"spare_plan: {len(uncovered)} cells are beyond every candidate centre")
        taken = cover[best] & uncovered
        uncovered -= taken
        centres.append(candidates[best])
        for index in range(len(candidates)):
            if score[index] and math.hypot(candidates[index][0] - candidates[best][0],
                                           candidates[index][1] - candidates[best][1]) <= 2 * PLAN_RADIUS_UM:
                cover[index] -= taken
                score[index] = len(cover[index])

    # centres whose cells all lie within another's radius go, the smallest first
    members = [set(near(x, y)) for x, y in centres]
    keep = list(range(len(centres)))
    for index in sorted(keep, key=lambda index: (len(members[index]), index)):
        others = set().union(*(members[other] for other in keep if other != index))
        if members[index] <= others:
            keep.remove(index)
    centres = [centres[index] for index in keep]

    # Greedy cover leaves pairs of close centres, each with a few cells of its own. A pair
    # goes to one candidate wherever a single one covers what only the pair covers.
    merged = True
    while merged:
        merged = False
        members = [set(near(x, y)) for x, y in centres]
        count = Counter(index for group in members for index in group)
        pairs = sorted((math.dist(centres[i], centres[j]), i, j) for i in range(len(centres))
                       for j in range(i + 1, len(centres)) if math.dist(centres[i], centres[j]) < 2 * PLAN_RADIUS_UM)
        for _, i, j in pairs:
            both = members[i] | members[j]
            alone = {index for index in both
                     if count[index] - (index in members[i]) - (index in members[j]) == 0}
            middle = ((centres[i][0] + centres[j][0]) / 2, (centres[i][1] + centres[j][1]) / 2)
            options = sorted((math.dist(candidate, middle), candidate) for candidate in candidates
                             if math.dist(candidate, middle) < PLAN_RADIUS_UM)
            for _, candidate in options:
                if all(math.hypot(cells[index][0] - candidate[0], cells[index][1] - candidate[1]) <= PLAN_RADIUS_UM
                       for index in alone):
                    centres = [centre for index, centre in enumerate(centres) if index not in (i, j)] + [candidate]
                    merged = True
                    break
            if merged:
                break

    for index, (x, y, _, name) in enumerate(cells):
        if min(math.hypot(x - cx, y - cy) for cx, cy in centres) > PLAN_RADIUS_UM:
            sys.exit(f"spare_plan: {name} is beyond the radius of every centre")

    # sets of spares by the logic area nearest each centre, at least one each
    served = [0.0] * len(centres)
    for x, y, area, _ in cells:
        nearest = min(range(len(centres)), key=lambda index: math.hypot(centres[index][0] - x, centres[index][1] - y))
        served[nearest] += area
    set_area = sum(master_area[master] for _, master, _ in KINDS)
    low_inputs = sum(len(INPUTS[master]) - len(high) for _, master, high in KINDS)
    high_inputs = sum(len(high) for _, _, high in KINDS)
    set_with_ties = set_area + (low_inputs / TIE_FANOUT) * master_area["sg13g2_tielo"] \
        + (high_inputs / TIE_FANOUT) * master_area["sg13g2_tiehi"]
    total_sets = max(len(centres), round(AREA_SHARE * cell_area / set_with_ties))
    shares = [total_sets * area / cell_area for area in served]
    sets = [max(1, int(share)) for share in shares]
    order = sorted(range(len(centres)), key=lambda index: (-(shares[index] - int(shares[index])), index))
    for index in order:
        if sum(sets) >= total_sets:
            break
        sets[index] += 1

    # names by the unit with the most named cells near each centre, numbered west to east
    units = []
    for x, y in centres:
        counts = Counter()
        for index in near(x, y):
            name = cells[index][3]
            prefix = name.split(".")[0]
            if prefix in UNITS:
                counts[UNITS[prefix]] += 1
        if counts:
            units.append(counts.most_common(1)[0][0])
        else:
            # no unit's named cells nearby: the die's corner or edge
            third_x = min(2, int(3 * (x - core[0]) / (core[2] - core[0])))
            third_y = min(2, int(3 * (y - core[1]) / (core[3] - core[1])))
            units.append(["south", "", "north"][third_y] + ["west", "", "east"][third_x] or "centre")
    order = sorted(range(len(centres)), key=lambda index: (units[index], centres[index][0], centres[index][1]))
    numbers = Counter()
    names = [""] * len(centres)
    for index in order:
        names[index] = f"{units[index]}{numbers[units[index]]}"
        numbers[units[index]] += 1

    # cells of each cluster, a tie ahead of the inputs it holds
    clusters = []
    totals = Counter()
    for index in sorted(range(len(centres)), key=lambda index: names[index]):
        name = names[index]
        spares = []
        for _ in range(sets[index]):
            for kind, master, high in KINDS:
                spares.append({"kind": kind, "master": master, "high": sorted(high)})
        kind_count = Counter()
        listed = []
        ties = {"low": None, "high": None}
        tie_load = {"low": TIE_FANOUT, "high": TIE_FANOUT}
        tie_count = Counter()
        for spare in spares:
            cell_name = f"spare_{name}_{spare['kind']}_{kind_count[spare['kind']]}"
            kind_count[spare["kind"]] += 1
            pins = {}
            for pin in INPUTS[spare["master"]]:
                level = "high" if pin in spare["high"] else "low"
                if tie_load[level] == TIE_FANOUT:
                    tie_kind, tie_master, tie_pin = TIES[level]
                    ties[level] = f"spare_{name}_{tie_kind}_{tie_count[level]}"
                    tie_count[level] += 1
                    tie_load[level] = 0
                    listed.append({"name": ties[level], "master": tie_master, "kind": tie_kind,
                                   "output": tie_pin, "pins": {}})
                    totals[tie_master] += 1
                pins[pin] = ties[level]
                tie_load[level] += 1
            listed.append({"name": cell_name, "master": spare["master"], "kind": spare["kind"], "pins": pins})
            totals[spare["master"]] += 1
        area = sum(master_area[cell["master"]] for cell in listed)
        clusters.append({"name": name, "x_um": round(centres[index][0], 3), "y_um": round(centres[index][1], 3),
                         "sets": sets[index], "served_area_um2": round(served[index], 1),
                         "area_um2": round(area, 2), "cells": listed})

    spare_area = sum(cluster["area_um2"] for cluster in clusters)
    plan = {
        "generated_by": "flow/spare_plan.py from a query (scripts/spare_query.tcl) of the repaired routed database",
        "reach_um": REACH_UM,
        "plan_radius_um": PLAN_RADIUS_UM,
        "tie_fanout": TIE_FANOUT,
        "cell_area_um2": round(cell_area, 1),
        "spare_area_um2": round(spare_area, 1),
        "spare_area_pct": round(100 * spare_area / cell_area, 3),
        "kinds": [{"kind": kind, "master": master, "area_um2": master_area[master]} for kind, master, _ in KINDS]
        + [{"kind": kind, "master": master, "area_um2": master_area[master]} for kind, master, _ in TIES.values()],
        "counts": {master: totals[master] for master in sorted(totals)},
        "cells": sum(totals.values()),
        "tie_nets": totals["sg13g2_tielo"] + totals["sg13g2_tiehi"],
        "clusters": clusters,
    }
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    print(f"{len(clusters)} clusters, {plan['cells']} cells, {spare_area:.0f} um2 "
          f"({plan['spare_area_pct']:.2f}% of {cell_area:.0f} um2)")
    for cluster in clusters:
        print(f"  {cluster['name']:12s} ({cluster['x_um']:7.1f}, {cluster['y_um']:7.1f}) "
              f"{cluster['sets']} sets, {len(cluster['cells'])} cells, serves {cluster['served_area_um2']:.0f} um2")


if __name__ == "__main__":
    main()
