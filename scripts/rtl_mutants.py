#!/usr/bin/env python3
"""Hand-placed RTL mutants: each must make a bench run fail, and the unmutated RTL must pass."""
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MODELS = [
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
KEYS = ("name", "file", "find", "replace", "reason", "runs")
BUILD_SECONDS = 900
RUN_SECONDS = 120


class ListError(Exception):
    pass


def read_list(path):
    entries = []
    entry = {}
    with open(path) as handle:
        lines = handle.read().splitlines() + [""]
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if not line.strip():
            if entry:
                entries.append(entry)
                entry = {}
            continue
        key, colon, value = line.partition(":")
        if not colon or key not in KEYS:
            raise ListError(f"{path}:{number}: expected one of {', '.join(KEYS)}, found '{line}'")
        if key in entry:
            raise ListError(f"{path}:{number}: {key} given twice")
        entry[key] = value[1:] if value.startswith(" ") else value
        entry.setdefault("line", number)

    names = set()
    for entry in entries:
        missing = [key for key in KEYS[:5] if key not in entry]
        if missing:
            raise ListError(f"{path}:{entry['line']}: missing {', '.join(missing)}")
        if entry["name"] in names or entry["name"] == "unmutated":
            raise ListError(f"{path}:{entry['line']}: name {entry['name']} is taken")
        names.add(entry["name"])
        entry["find"] = entry["find"].replace("\\n", "\n")
        entry["replace"] = entry["replace"].replace("\\n", "\n")
        entry["runs"] = [run.strip() for run in entry.get("runs", "lock").split(",")]
    if not entries:
        raise ListError(f"{path}: no mutants")
    return entries


def run_names(design):
    runs = {}
    for plusargs in design["bench"]["plusargs"]:
        for word in plusargs.split():
            if word.startswith("+test="):
                runs[word[len("+test="):]] = plusargs
    return runs


def models():
    paths = [os.path.expandvars(path) for path in MODELS]
    missing = [path for path in paths if "$" in path or not os.path.isfile(path)]
    if missing:
        raise ListError(f"simulation models not found: {' '.join(missing)} (set FLOW_HOME and PDK_ROOT)")
    return paths


def apply(entry, rtl, folder):
    copy = os.path.join(folder, "rtl")
    shutil.copytree(rtl, copy)
    if entry is None:
        return copy
    path = os.path.join(copy, entry["file"])
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text.replace(entry["find"], entry["replace"]))
    return copy


def build(design, copy, folder):
    sources = [os.path.join(copy, os.path.basename(path)) for path in design["files"]]
    command = (["verilator", "--binary", "--timing", "-j", "1", "--top-module", design["bench"]["top"],
                "-Wno-fatal", "--Mdir", os.path.join(folder, "obj_dir")]
               + sources + [os.path.join(ROOT, path) for path in design["bench"]["files"]]
               + models() + ["+define+FUNCTIONAL"])
    with open(os.path.join(folder, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            return None
    binary = os.path.join(folder, "obj_dir", "V" + design["bench"]["top"])
    return binary if result.returncode == 0 and os.path.isfile(binary) else None


def verdict(output, returncode):
    """None for a pass, else the reason the run failed."""
    # Verilator's own report lines start with '- ' and follow the bench's last line.
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "%Fatal" in line or "Assertion failed" in line:
            return line.strip()
    if returncode != 0:
        return f"exit status {returncode}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "last line is '" + (lines[-1].strip() if lines else "") + "', not BENCH PASS"
    return None


def run(binary, plusargs, period, log_path):
    command = [binary] + plusargs.split() + ["+verilator+seed+1", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        reason = f"time-out after {RUN_SECONDS} s"
    else:
        output = result.stdout + result.stderr
        reason = verdict(output, result.returncode)
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    return reason


def job(entry, runs, plusargs, design, rtl, out):
    name = "unmutated" if entry is None else entry["name"]
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()
    copy = apply(entry, rtl, folder)
    binary = build(design, copy, folder)
    if binary is None:
        return {"name": name, "build": False, "failures": {}, "seconds": time.time() - start}

    # the period of the first clock, as sign-off adds it
    period = design["clocks"][0]["period_ns"]
    failures = {}
    for run_name in runs:
        reason = run(binary, plusargs[run_name], period, os.path.join(folder, f"{run_name}.log"))
        if reason:
            failures[run_name] = reason

    # each build folder takes about 150 MB, so only the logs are kept
    shutil.rmtree(os.path.join(folder, "obj_dir"))
    return {"name": name, "build": True, "failures": failures, "seconds": time.time() - start}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="mutant list, e.g. tests/mutants/lock_1_3.txt")
    parser.add_argument("--rtl", required=True, help="RTL folder that the mutants copy, e.g. build/eco3/src/rtl")
    parser.add_argument("--design", required=True, help="design JSON with the file list, bench and runs")
    parser.add_argument("--out", required=True, help="folder for the copies and logs, emptied first")
    parser.add_argument("--jobs", type=int, default=4, help="builds at a time")
    args = parser.parse_args()
    rtl = os.path.abspath(args.rtl)
    out = os.path.abspath(args.out)

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        entries = read_list(args.list)
        runs = run_names(design)
        models()
        for entry in entries:
            path = os.path.join(rtl, entry["file"])
            if not os.path.isfile(path):
                raise ListError(f"{entry['name']}: no file {path}")
            with open(path) as handle:
                count = handle.read().count(entry["find"])
            if count != 1:
                raise ListError(f"{entry['name']}: the text to find occurs {count} times in {path}, not once")
            unknown = [run for run in entry["runs"] if run not in runs]
            if unknown:
                raise ListError(f"{entry['name']}: no run {', '.join(unknown)} in {args.design}")
        missing = [os.path.basename(path) for path in design["files"]
                   if not os.path.isfile(os.path.join(rtl, os.path.basename(path)))]
        if missing:
            raise ListError(f"{args.rtl} lacks {', '.join(missing)}")
    except (ListError, OSError, KeyError, ValueError) as error:
        print(f"MUTANTS ERROR {error}")
        return 2

    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    every_run = sorted({run for entry in entries for run in entry["runs"]}, key=list(runs).index)
    jobs = [(None, every_run)] + [(entry, entry["runs"]) for entry in entries]
    print(f"{len(entries)} mutants of {args.rtl}, {args.jobs} builds at a time, logs in {args.out}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(job, entry, entry_runs, runs, design, rtl, out) for entry, entry_runs in jobs]
        results = [future.result() for future in futures]

    # report
    counts = {"killed": 0, "survived": 0, "error": 0}
    reasons = {entry["name"]: entry["reason"] for entry in entries}
    print(f"{'mutant':24s} {'verdict':9s} {'seconds':>7s}  detail")
    for result in results:
        name = result["name"]
        failures = "; ".join(f"{run}: {reason}" for run, reason in result["failures"].items())
        if not result["build"]:
            state, detail = "error", "Verilator build failed, see build.log"
        elif name == "unmutated":
            state, detail = ("error", failures) if failures else ("pass", "every run ends BENCH PASS")
        elif failures:
            state, detail = "killed", failures
        else:
            state, detail = "survived", reasons[name]
        if state != "pass":
            counts[state] += 1
        print(f"{name:24s} {state:9s} {result['seconds']:7.0f}  {detail}")

    summary = f"{counts['killed']} of {len(entries)} killed, {counts['survived']} survived, {counts['error']} errors"
    if counts["survived"] or counts["error"]:
        print(f"MUTANTS FAIL {summary}")
        return 1
    print(f"MUTANTS PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
