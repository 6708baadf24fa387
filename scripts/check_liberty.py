#!/usr/bin/env python3
"""Checks the corner models of pennon_hdr: an arc for every port check the SDC times, delays in corner order."""

import argparse
import csv
import sys

import liberty

problems = []


def problem(message):
    problems.append(message)
    print(f"FAIL  {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", nargs="+", required=True, help="Liberty files, slowest corner first")
    parser.add_argument("--ports", required=True, help="port timing of the project SDC (ports_func_project.tsv)")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--cell", default="pennon_hdr")
    args = parser.parse_args()

    with open(args.ports) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        print(f"FAIL  {args.ports} lists no ports")
        sys.exit(1)
    timed = {(row["port"], row["delay"]) for row in rows if row["slack"] != "-"}
    ports = {row["port"] for row in rows}

    models = []
    for path in args.models:
        try:
            pins, arcs = liberty.arcs(liberty.parse(path), args.cell)
        except (OSError, ValueError) as error:
            print(f"FAIL  {path}: {error}")
            sys.exit(1)
        models.append((path, pins, arcs))

    # arcs for what the SDC times
    for path, pins, arcs in models:
        for port in sorted(ports - set(pins)):
            problem(f"{path}: no pin {port}")
        kinds = {}
        for pin, kind, related in arcs:
            kinds.setdefault(pin, set()).add(kind)
        for clock in args.clocks:
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds.get(clock, set()):
                problem(f"{path}: {clock} has no clock tree path")
        for port, delay in sorted(timed):
            have = kinds.get(port, set())
            if port in args.clocks:
                continue
            if delay == "max" and not have & {"setup_rising", "setup_falling", "rising_edge", "falling_edge"}:
                problem(f"{path}: {port} is timed for setup by the SDC but has no setup or clock-to-output arc")
            if delay == "min" and not have & {"hold_rising", "hold_falling", "rising_edge", "falling_edge"}:
                problem(f"{path}: {port} is timed for hold by the SDC but has no hold or clock-to-output arc")

    # Delays must fall from each corner to the next faster one. A model written with
    # several corners loaded carries the slow delays into the others.
    first_path, _, first_arcs = models[0]
    compared = 0
    for path, _, arcs in models[1:]:
        if set(arcs) != set(first_arcs):
            problem(f"{path} has other arcs than {first_path}: {sorted(set(arcs) ^ set(first_arcs))[:4]}")
    for (pin, kind, related), tables in sorted(first_arcs.items()):
        if kind not in ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"):
            continue
        for table in ("cell_rise", "cell_fall"):
            if table not in tables:
                continue
            values = []
            for path, _, arcs in models:
                entry = arcs.get((pin, kind, related), {}).get(table)
                values.append(entry.values[0] if entry else None)
            if None in values:
                continue
            compared += 1
            if any(faster >= slower for slower, faster in zip(values, values[1:])):
                problem(f"{pin} {kind} {table}: {' '.join(f'{value:.4f}' for value in values)} ns do not fall "
                        f"from {args.models[0]} to {args.models[-1]}")

    print(f"check_liberty: {len(models)} models, {len(first_arcs)} arcs, {compared} delays compared across corners, "
          f"{len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
