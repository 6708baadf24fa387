#!/usr/bin/env python3
"""Rewrites the generated table of release 1.1's changes in doc/integration.rst, from the views and sign-off
reports of both releases."""

import argparse
import json
import os
import re
import tomllib

import integration_tables
import liberty
from integration_tables import CORNERS, fail, ns, table


def lef_body(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return [line for line in lines if not line.startswith("#")]


def largest_change(old, new, kinds):
    """Largest change of any table value over the arcs of the given timing types, with its pin."""
    best = (0.0, "")
    for key, tables in old.items():
        pin, timing, _ = key
        if timing not in kinds:
            continue
        if key not in new:
            fail(f"arc {key} is missing from the new model")
        for kind, before in tables.items():
            after = new[key].get(kind)
            if after is None or len(after.values) != len(before.values):
                fail(f"table {kind} of arc {key} differs in shape")
            for first, second in zip(before.values, after.values):
                if abs(second - first) > abs(best[0]):
                    best = (second - first, pin)
    if set(key for key in new if key[1] in kinds) != set(key for key in old if key[1] in kinds):
        fail(f"the two models have different {', '.join(sorted(kinds))} arcs")
    return best


def figures(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    drops = []
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"([\d.]+) % .*?([\d.]+) mV", item["text"])
        if item["name"].startswith("drop/") and match:
            drops.append(f"{item['name'][5:]} {float(match.group(1)):.3f}% ({float(match.group(2)):.2f} mV)")
    power = report.get("figures", {}).get("power_mw")
    leakage = report.get("figures", {}).get("leakage_power_mw")
    if power is None or leakage is None or not drops:
        fail(f"{path} gives no power, leakage or IR drop")
    return power, leakage, ", ".join(drops)


def origin_of(views):
    try:
        with open(os.path.join(views, "manifest.toml"), "rb") as source:
            manifest = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the manifest of {views}: {error}")
    return f"{manifest['run']} (commit {manifest['commit']})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", default="build/views")
    parser.add_argument("--new", default="build/views-1.1")
    parser.add_argument("--old-signoff", default="build/signoff/report.json")
    parser.add_argument("--new-signoff", default="build/signoff-eco1/report.json")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--marker", default="release_changes")
    parser.add_argument("--title", default="Release 1.1 against 1.0")
    args = parser.parse_args()

    old_models = integration_tables.models(args.old)
    new_models = integration_tables.models(args.new)
    rows = []
    same_lef = lef_body(os.path.join(args.old, "pennon_hdr.lef")) == lef_body(os.path.join(args.new, "pennon_hdr.lef"))
    rows.append(["LEF abstract (outline, pins, blockages)", "unchanged" if same_lef else "changed", ""])
    for short, name in CORNERS:
        old_pins, old_arcs = old_models[short]
        new_pins, new_arcs = new_models[short]
        if set(old_pins) != set(new_pins):
            fail(f"the {name} models have different pins")
        for label, kinds in [("setup and hold of the inputs", {"setup_rising", "hold_rising"}),
                             ("clock to output", {"rising_edge"}),
                             ("clock tree path", {"min_clock_tree_path", "max_clock_tree_path"})]:
            change, pin = largest_change(old_arcs, new_arcs, kinds)
            rows.append([f"{label}, {name}", f"{'+' if change >= 0 else ''}{ns(change)} ns",
                         f"``{pin}``" if pin else ""])
    old_power, old_leakage, old_drop = figures(args.old_signoff)
    new_power, new_leakage, new_drop = figures(args.new_signoff)
    rows.append(["power on the workload", f"{old_power:.2f} mW to {new_power:.2f} mW", ""])
    rows.append(["leakage power", f"{1000 * old_leakage:.2f} uW to {1000 * new_leakage:.2f} uW", ""])
    rows.append(["static IR drop", f"{old_drop} to {new_drop}", ""])
    content = table(f"{args.title}: views of run {origin_of(args.new)} against run {origin_of(args.old)}",
                    ["view or figure", "largest change", "where"], rows)
    with open(args.doc) as source:
        text = source.read()
    text = integration_tables.replace(text, args.marker, content)
    with open(args.doc, "w") as out:
        out.write(text)
    print(f"{args.marker}: {args.doc} refreshed")


if __name__ == "__main__":
    main()
