#!/usr/bin/env python3
"""Rewrites the generated tables of doc/integration.rst from the views folder, the block's timing and sign-off."""

import argparse
import csv
import fnmatch
import json
import os
import re
import sys
import tomllib

import liberty
import scan_chains

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
PIN_GROUPS = [
    ("pix_clk", "pix_clk", None), ("pix_rst_n", "pix_rst_n", None), ("cfg_clk", "cfg_clk", None),
    ("cfg_rst_n", "cfg_rst_n", None), ("sensor stream inputs", "s_axis_t*", "input"),
    ("s_axis_tready", "s_axis_tready", None), ("pixel stream outputs", "m_axis_t*", "output"),
    ("m_axis_tready", "m_axis_tready", None), ("AXI4-Lite inputs", "s_axil_*", "input"),
    ("AXI4-Lite outputs", "s_axil_*", "output"), ("scan_in", "scan_in*", None), ("scan_out", "scan_out*", None),
    ("scan_en", "scan_en", None), ("test_mode", "test_mode", None),
]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path) as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} is empty")
    return rows


def group_of(port, direction, groups=PIN_GROUPS):
    found = [label for label, pattern, wanted in groups
             if fnmatch.fnmatchcase(port, pattern) and wanted in (None, direction)]
    if len(found) != 1:
        fail(f"port {port} falls in {len(found)} pin groups")
    return found[0]


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines)


def ns(value):
    return f"{value:.3f}"


def pins_table(views, origin):
    rows = read_tsv(os.path.join(views, "work", "pins.tsv"))
    width, height = float(rows[0]["die_x"]), float(rows[0]["die_y"])
    groups = {}
    for row in rows:
        if row["use"] != "signal":
            continue
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        edge = "south" if y0 <= 0 else "north" if y1 >= height else "west" if x0 <= 0 else "east" if x1 >= width else None
        if edge is None:
            fail(f"pin {row['port']} is not on the die edge")
        position = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        entry = groups.setdefault(group_of(row["port"], row["direction"]), {"edges": set(), "layers": set(), "at": [], "ports": set()})
        entry["edges"].add(edge)
        entry["layers"].add(row["layer"])
        entry["at"].append(position)
        entry["ports"].add(row["port"])
    out = []
    for label, _, _ in PIN_GROUPS:
        if label not in groups:
            fail(f"no pin in group {label}")
        entry = groups[label]
        low, high = min(entry["at"]), max(entry["at"])
        span = f"{low:.2f}" if high - low < 0.005 else f"{low:.2f} to {high:.2f}"
        out.append([f"``{label}``" if " " not in label else label, str(len(entry["ports"])),
                    ", ".join(sorted(entry["edges"])), ", ".join(sorted(entry["layers"])), span])
    return table(f"Pin groups of run {origin}", ["group", "pins", "edge", "layer", "centres (um along the edge)"], out)


def block_rows(report, corner):
    found = {}
    for row in read_tsv(os.path.join(report, f"block_{corner}.tsv")):
        found.setdefault(row["section"], {}).setdefault(row["name"], {})[row["field"]] = row["value"]
    return found


def models(views):
    loaded = {}
    for short, name in CORNERS:
        path = os.path.join(views, f"pennon_hdr_{name}.lib")
        try:
            loaded[short] = liberty.arcs(liberty.parse(path), "pennon_hdr")
        except (OSError, ValueError) as error:
            fail(f"{path}: {error}")
    return loaded


def arc(model, pin, kind, related=None):
    matches = [tables for (name, timing, clock), tables in model[1].items()
               if name == pin and timing == kind and related in (None, clock)]
    if len(matches) != 1:
        fail(f"{len(matches)} {kind} arcs on {pin}")
    return matches[0]


def clocks_table(report, arcs, origin):
    out = []
    for short, name in CORNERS:
        block = block_rows(report, short)["clock"]
        pix, cfg = block["pix_clk"], block["cfg_clk"]
        skew = float(pix["latest"]) - float(pix["earliest"])
        tree = [arc(arcs[short], "pix_clk", f"{side}_clock_tree_path")["cell_rise"].values[0] for side in ("min", "max")]
        out.append([name, f"{ns(float(pix['earliest']))} to {ns(float(pix['latest']))} ({ns(float(pix['mean']))})",
                    ns(skew), f"{ns(float(pix['sram_earliest']))} to {ns(float(pix['sram_latest']))}",
                    f"{ns(float(cfg['earliest']))} to {ns(float(cfg['latest']))} ({ns(float(cfg['mean']))})",
                    f"{ns(tree[0])} to {ns(tree[1])}"])
    return table(f"Clock insertion from the pins (ns), run {origin}",
                 ["corner", "pix_clk registers (mean)", "pix_clk skew", "SRAM clock pins", "cfg_clk registers (mean)",
                  "model's pix_clk tree path"], out)


def crossings_table(report, origin):
    out = []
    for short, name in CORNERS:
        crossing = block_rows(report, short)["crossing"]
        forward, backward = crossing["pix_clk>cfg_clk"], crossing["cfg_clk>pix_clk"]
        lead = min(float(backward["min"]), float(forward["max"]))
        lag = min(float(forward["min"]), float(backward["max"]))
        out.append([name, ns(float(forward["max"])), ns(float(forward["min"])), ns(float(backward["max"])),
                    ns(float(backward["min"])), ns(lead), ns(lag)])
    return table(f"Worst slack between the clocks (ns), and the cfg_clk phase at the pins that it allows, run {origin}",
                 ["corner", "pix_clk to cfg_clk, setup", "hold", "cfg_clk to pix_clk, setup", "hold",
                  "cfg_clk may lead by", "cfg_clk may lag by"], out)


def ports_table(views, mode, origin):
    directions = {row["port"]: row["direction"] for row in read_tsv(os.path.join(views, "work", "pins.tsv"))}
    worst = {}
    for row in read_tsv(os.path.join(views, "work", f"ports_{mode}_project.tsv")):
        if row["slack"] == "-" or row["port"] in ("pix_clk", "cfg_clk"):
            continue
        label = group_of(row["port"], directions[row["port"]])
        key = (label, row["delay"])
        slack = float(row["slack"])
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, row["port"], row["corner"])
    out = []
    for label, _, _ in PIN_GROUPS:
        cells = []
        for delay in ("max", "min"):
            if (label, delay) in worst:
                slack, port, corner = worst[(label, delay)]
                cells.append(f"{ns(slack)} ({corner}, ``{port}``)")
            else:
                cells.append("not timed")
        if cells != ["not timed", "not timed"]:
            out.append([f"``{label}``" if " " not in label else label] + cells)
    return table(f"Worst slack at the ports in {mode} mode (ns), hand-off SDC, run {origin}",
                 ["group", "setup", "hold"], out)


def references_table(views, origin):
    out = []
    for mode in ("func", "shift"):
        offsets = {}
        for row in read_tsv(os.path.join(views, "work", f"reference_{mode}.tsv")):
            offsets.setdefault((row["clock"], row["pin"]), {})[row["corner"]] = float(row["offset_ps"])
        for (clock, pin), corners in sorted(offsets.items()):
            out.append([mode, f"``{clock}``", f"``{pin}``"] + [f"{corners[short]:+.1f}" for short, _ in CORNERS])
    return table(f"Reference registers of the hand-off SDC, ps from the registers' mean clock arrival, run {origin}",
                 ["mode", "clock", "register clock pin"] + [name for _, name in CORNERS], out)


def model_tables(report, arcs, origin):
    text = []
    for short, name in CORNERS:
        block = block_rows(report, short)
        out = []
        for port, values in block["input"].items():
            tables = arc(arcs[short], port, "setup_rising", values["clock"])
            model = max(tables["rise_constraint"].values[0], tables["fall_constraint"].values[0])
            out.append([f"``{port}``", ns(model), ns(float(values["setup"])), "", "", ""])
        # The model gives each output the block's own wiring on its net as pin capacitance,
        # and its tables count that in the load, as a chip's timer does.
        for port, values in block["output"].items():
            tables = arc(arcs[short], port, "rising_edge")
            load = float(values["load"]) + float(arcs[short][0][port].attributes["capacitance"])
            model = max(tables["cell_rise"].at(load), tables["cell_fall"].at(load))
            out.append([f"``{port}``", "", "", ns(model), ns(float(values["max"])), ns(float(values["min"]))])
        text.append(table(f"Model against the block at {name} (ns), run {origin}",
                          ["port", "model setup", "block setup", "model clock-to-output", "block longest",
                           "block shortest"], out))
    return "\n\n".join(text)


def ir_table(report_json, origin):
    try:
        with open(report_json) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_json}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{report_json} holds no ir check")
    power = report.get("figures", {}).get("power_mw")
    out = []
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if not match:
            fail(f"{report_json}: cannot read '{item['text']}'")
        drop, limit, millivolts, where, x, y = match.groups()
        out.append([f"``{item['name'][5:]}``", f"{float(drop):.3f}% ({float(millivolts):.2f} mV)", f"{limit}%",
                    f"``{where}`` at ({float(x):.0f}, {float(y):.0f}) um", item["status"]])
    if not out:
        fail(f"{report_json}: the ir check gives no rail")
    if power is None:
        fail(f"{report_json} gives no power_mw")
    return table(f"Static IR drop at {power:.1f} mW, estimate, run {origin}",
                 ["rail", "worst drop", "limit", "worst point", "sign-off"], out)


def scan_table(views, report, origin):
    cfg = set(block_rows(report, "slow").get("register", {}))
    if not cfg:
        fail("the block report lists no cfg_clk register")
    netlist = scan_chains.Netlist(os.path.join(views, "pennon_hdr.v"))
    netlist.build()
    widths = {name: width for _, name, width in netlist.ports}
    if not widths.get("scan_in"):
        fail("the netlist has no scan_in bus")
    out = []
    for index in range(widths["scan_in"][0] + 1):
        chain = scan_chains.trace(netlist, index)
        if "broken" in chain:
            fail(f"scan chain {index} is broken: {chain['broken']}")
        segments = []
        for flop in chain["flops"]:
            clock = "cfg_clk" if flop.lstrip("\\") in cfg else "pix_clk"
            if segments and segments[-1][0] == clock:
                segments[-1][1] += 1
            else:
                segments.append([clock, 1])
        out.append([str(index), str(len(chain["flops"])), ", ".join(f"{count} {clock}" for clock, count in segments),
                    ", ".join(str(after) for after in chain["lockup_after"]) or "none"])
    return table(f"Scan chains from scan_in to scan_out, run {origin}",
                 ["chain", "flops", "flops in order, by clock", "lockup latch after flop"], out)


def replace(text, name, content):
    pattern = re.compile(rf"(\.\. generated table: {name}\n)(.*?)(\n\.\. end of generated table\n)", re.S)
    if len(pattern.findall(text)) != 1:
        fail(f"the document has no single place for the table {name}")
    return pattern.sub(lambda match: match.group(1) + "\n" + content + "\n" + match.group(3), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--report", default="build/integration", help="folder of scripts/views_report.tcl's tables")
    parser.add_argument("--signoff", default="build/signoff/report.json", help="sign-off report with the ir check")
    parser.add_argument("--doc", default="doc/integration.rst")
    args = parser.parse_args()

    # Every table names the run and commit of the views it comes from.
    try:
        with open(os.path.join(args.views, "manifest.toml"), "rb") as source:
            manifest = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the views' manifest: {error}")
    dirty = ", with local changes" if manifest["dirty"] else ""
    origin = f"{manifest['run']} (commit {manifest['commit']}{dirty})"
    arcs = models(args.views)
    with open(args.doc) as source:
        text = source.read()
    for name, content in [("pins", pins_table(args.views, origin)),
                          ("clocks", clocks_table(args.report, arcs, origin)),
                          ("crossings", crossings_table(args.report, origin)),
                          ("ports_func", ports_table(args.views, "func", origin)),
                          ("ports_shift", ports_table(args.views, "shift", origin)),
                          ("references", references_table(args.views, origin)),
                          ("models", model_tables(args.report, arcs, origin)),
                          ("ir", ir_table(args.signoff, origin)),
                          ("scan", scan_table(args.views, args.report, origin))]:
        text = replace(text, name, content)
    with open(args.doc, "w") as out:
        out.write(text)
    print(f"integration_tables: {args.doc} refreshed from run {origin}")


if __name__ == "__main__":
    main()
