#!/usr/bin/env python3
"""Spare coverage: checks the spare cells of a final database against the plan.

Reads a query by scripts/spare_query.tcl and the spare plan, prints a line for each check
and a table for each kind, and exits 1 on any failure. With --used, the spares that a later ECO
connects (every spare_* instance of its change list) are listed and left out of the tie, open
output, clock and coverage checks, and the farthest distance of the remaining spares of each
kind is a figure, not a bar.
"""
import argparse
import json
import math
import os
import sys
from collections import Counter, defaultdict


def read_query(path):
    query = {"cells": {}, "pins": defaultdict(dict), "nets": {}, "terms": defaultdict(list),
             "blockages": [], "macros": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "dbu":
                query["dbu"] = int(fields[1])
            elif kind in ("die", "core", "row", "region"):
                continue
            elif kind == "blockage":
                query["blockages"].append([int(value) for value in fields[2:6]])
            elif kind == "inst" and len(fields) == 12:
                cell = {"master": fields[2], "type": fields[3], "box": [int(value) for value in fields[4:8]],
                        "status": fields[8], "halo": fields[11]}
                query["cells"][fields[1]] = cell
                if fields[3] == "BLOCK":
                    query["macros"].append(cell)
            elif kind == "pin" and len(fields) == 6:
                query["pins"][fields[1]][fields[2]] = {"io": fields[3], "sig": fields[4], "net": fields[5]}
            elif kind == "net" and len(fields) == 5:
                query["nets"][fields[1]] = {"sig": fields[2], "ports": int(fields[3]), "routed": fields[4] == "1"}
            elif kind == "term" and len(fields) == 6:
                query["terms"][fields[1]].append({"inst": fields[2], "master": fields[3], "pin": fields[4],
                                                  "io": fields[5]})
            else:
                sys.exit(f"check_spares: line {number} of {path} is not understood: {line.strip()}")
    if "dbu" not in query or not query["cells"]:
        sys.exit(f"check_spares: {path} holds no cells")
    return query


def centre(box, dbu):
    return ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def write_tables(path, run, plan, rows, spares, dbu):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import integration_tables
    kinds = [[f"``{kind}``", f"``{master}``", str(count), f"{total:.1f}",
              "tie" if farthest is None else f"{farthest:.1f}"] for kind, master, count, total, farthest in rows]
    kinds.append(["total", "", str(sum(row[2] for row in rows)), f"{sum(row[3] for row in rows):.1f}", ""])
    kinds_table = integration_tables.table(
        f"Spare kinds of run {run}, and the farthest standard cell from a spare of each kind",
        ["kind", "master", "count", "area (um2)", "farthest (um)"], kinds)
    clusters = []
    for cluster in plan["clusters"]:
        members = [centre(cell["box"], dbu) for name, cell in spares.items()
                   if name.startswith(f"spare_{cluster['name']}_")]
        spread = max(math.hypot(x - cluster["x_um"], y - cluster["y_um"]) for x, y in members)
        clusters.append([f"``{cluster['name']}``", f"{cluster['x_um']:.0f}, {cluster['y_um']:.0f}",
                         str(cluster["sets"]), str(len(cluster["cells"])), f"{spread:.0f}"])
    clusters_table = integration_tables.table(
        f"Spare clusters of run {run}: centre, sets, cells, and the farthest cell from the centre",
        ["cluster", "centre (um)", "sets", "cells", "spread (um)"], clusters)
    with open(path) as source:
        text = source.read()
    text = integration_tables.replace(text, "spare_kinds", kinds_table)
    text = integration_tables.replace(text, "spare_clusters", clusters_table)
    with open(path, "w") as out:
        out.write(text)
    print(f"spare tables: {path} refreshed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--query", required=True)
    parser.add_argument("--doc", help="rewrite the spare tables of this document, named after RUN")
    parser.add_argument("--run", default="", help="the run named in the tables' titles")
    parser.add_argument("--used", help="an ECO change list: its spare_* instances are in use")
    args = parser.parse_args()
    with open(args.plan) as handle:
        plan = json.load(handle)
    query = read_query(args.query)
    dbu = query["dbu"]
    reach = plan["reach_um"]
    failures = []

    def check(name, problems):
        if problems:
            failures.append(name)
            print(f"FAIL {name}: {len(problems)}")
            for problem in problems[:20]:
                print(f"    {problem}")
        else:
            print(f"ok   {name}")

    planned = {}
    for cluster in plan["clusters"]:
        for cell in cluster["cells"]:
            planned[cell["name"]] = dict(cell, cluster=cluster["name"])
    spares = {name: cell for name, cell in query["cells"].items() if name.startswith("spare_")}
    used = set()
    if args.used:
        with open(args.used) as listing:
            for line in listing:
                words = line.split("#")[0].split()
                if words and words[0].startswith("spare_"):
                    used.add(words[0])

    # counts and names
    problems = [f"{name} of the plan is missing" for name in sorted(set(planned) - set(spares))]
    problems += [f"{name} is not in the plan" for name in sorted(set(spares) - set(planned))]
    problems += [f"{name} is {spares[name]['master']}, planned {planned[name]['master']}"
                 for name in sorted(set(spares) & set(planned)) if spares[name]["master"] != planned[name]["master"]]
    counts = Counter(cell["master"] for cell in spares.values())
    problems += [f"{master}: {counts[master]} placed, {count} planned"
                 for master, count in plan["counts"].items() if counts[master] != count]
    check("counts", problems)

    # placed, and clear of blockages and macro halos
    keep_out = [box for box in query["blockages"]]
    for macro in query["macros"]:
        box = list(macro["box"])
        if macro["halo"] != "-":
            left, bottom, right, top = (int(value) for value in macro["halo"].split(","))
            box = [box[0] - left, box[1] - bottom, box[2] + right, box[3] + top]
        keep_out.append(box)
    problems = []
    for name, cell in sorted(spares.items()):
        if cell["status"] not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
            problems.append(f"{name} is {cell['status']}")
        if any(overlaps(cell["box"], box) for box in keep_out):
            problems.append(f"{name} lies in a macro halo or a placement blockage")
    check("placement", problems)

    # spares in use: in the plan, every input on a net, and the output driving the design
    if args.used:
        problems = [f"{name} is not a spare of this database" for name in sorted(used - set(spares))]
        for name in sorted(used & set(spares)):
            for pin, info in sorted(query["pins"][name].items()):
                if info["io"] == "INPUT" and info["net"] == "-":
                    problems.append(f"{name}/{pin} is open")
                if info["io"] == "OUTPUT" and (info["net"] == "-" or len(query["terms"][info["net"]]) < 2):
                    problems.append(f"{name}/{pin} drives nothing")
        check(f"{len(used)} spares in use", problems)
        for name in sorted(used):
            pins = ", ".join(f"{pin} {info['net']}" for pin, info in sorted(query["pins"].get(name, {}).items()))
            print(f"used   {name:26s} {spares.get(name, {}).get('master', '?'):18s} {pins}")

    # every input on a tie of its own cluster at the planned level, no tie over its fan-out
    problems = []
    tie_loads = Counter()
    for name, cell in sorted(spares.items()):
        if name not in planned or name in used:
            continue
        for pin, info in sorted(query["pins"][name].items()):
            if info["io"] != "INPUT":
                continue
            net = info["net"]
            if net == "-":
                problems.append(f"{name}/{pin} is open")
                continue
            drivers = [term for term in query["terms"][net] if term["io"] == "OUTPUT"]
            expected = planned[name]["pins"].get(pin)
            tie = drivers[0]["inst"] if len(drivers) == 1 else None
            if tie is None or not tie.startswith(f"spare_{planned[name]['cluster']}_tie"):
                problems.append(f"{name}/{pin} is on {net}, not on a tie of its cluster")
            elif tie != expected:
                problems.append(f"{name}/{pin} is on {tie}, planned {expected}")
            else:
                tie_loads[tie] += 1
    problems += [f"{tie} drives {count} inputs" for tie, count in sorted(tie_loads.items())
                 if count > plan["tie_fanout"]]
    check("inputs on ties", problems)

    # outputs open; tie nets hold only their cluster's spares and no port
    problems = []
    for name in sorted(set(spares) - used):
        for pin, info in sorted(query["pins"][name].items()):
            if info["io"] != "OUTPUT" or info["net"] == "-":
                continue
            others = [term for term in query["terms"][info["net"]] if term["inst"] != name and term["inst"] not in used]
            if not name.split("_")[2].startswith("tie") and others:
                problems.append(f"{name}/{pin} drives {len(others)} pins")
            outside = [term["inst"] for term in others if not term["inst"].startswith(f"spare_{name.split('_')[1]}_")]
            if outside:
                problems.append(f"{name}/{pin} reaches {outside[0]} outside its cluster")
            if query["nets"][info["net"]]["ports"]:
                problems.append(f"{name}/{pin} reaches a port")
    check("outputs open", problems)

    # off the clock tree
    problems = []
    for name in sorted(set(spares) - used):
        for pin, info in sorted(query["pins"][name].items()):
            net = info["net"]
            if net != "-" and query["nets"][net]["sig"] == "CLOCK":
                problems.append(f"{name}/{pin} is on clock net {net}")
            if net != "-" and any(not term["inst"].startswith("spare_") for term in query["terms"][net]):
                problems.append(f"{name}/{pin} shares {net} with the design")
    check("off the clock tree", problems)

    # every standard cell within reach of a spare of each kind
    logic = [centre(cell["box"], dbu) for name, cell in query["cells"].items()
             if not name.startswith("spare_") and cell["type"] != "BLOCK"]
    places = defaultdict(list)
    for name, cell in spares.items():
        if name not in used:
            places[cell["master"]].append(centre(cell["box"], dbu))
    area = {kind["master"]: kind["area_um2"] for kind in plan["kinds"]}
    problems = []
    rows = []
    for kind in plan["kinds"]:
        master = kind["master"]
        if kind["kind"].startswith("tie"):
            rows.append((kind["kind"], master, len(places[master]), len(places[master]) * area[master], None))
            continue
        grid = defaultdict(list)
        for x, y in places[master]:
            grid[(int(x // reach), int(y // reach))].append((x, y))
        farthest = 0.0
        worst = None
        for x, y in logic:
            column, row = int(x // reach), int(y // reach)
            distance = min((math.hypot(x - px, y - py) for i in (-1, 0, 1) for j in (-1, 0, 1)
                            for px, py in grid.get((column + i, row + j), ())), default=math.inf)
            if distance > farthest:
                farthest, worst = distance, (x, y)
        if farthest > reach and not used:
            problems.append(f"{kind['kind']}: a cell at ({worst[0]:.1f}, {worst[1]:.1f}) um is "
                            f"{farthest:.1f} um from the nearest")
        rows.append((kind["kind"], master, len(places[master]), len(places[master]) * area[master], farthest))
    check(f"coverage within {reach:.0f} um" if not used else "coverage (a figure once spares are in use)", problems)

    print(f"spare kinds over {len(logic)} cells of the design" + (", spares in use left out:" if used else ":"))
    print(f"spare  {'kind':8s} {'master':18s} {'count':>5s} {'area um2':>9s} {'farthest um':>12s}")
    for kind, master, count, total, farthest in rows:
        shown = "-" if farthest is None else ("none" if math.isinf(farthest) else f"{farthest:.1f}")
        print(f"spare  {kind:8s} {master:18s} {count:5d} {total:9.1f} {shown:>12s}")
    print(f"spare  {'total':8s} {'':18s} {len(spares):5d} {sum(row[3] for row in rows):9.1f}")
    if args.doc and not failures:
        write_tables(args.doc, args.run, plan, rows, spares, dbu)
    print(f"spare check: {'FAIL' if failures else 'PASS'}" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
