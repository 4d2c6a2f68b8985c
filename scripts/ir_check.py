#!/usr/bin/env python3
"""Static IR drop of sra at 1.25 times peak-load power, from the bumps, on both rails."""
import argparse
import csv
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

RAILS = ("VDD", "VSS")
SOURCE_SIZE = 1.6
FIGURE_LIMIT = 300_000
FIGURE_MINIMUM = 20_000
# the solver prints three significant digits
TOLERANCE = 0.006
# ohms per square of a metal and per cut of a via, wide enough for any layer of the platform
SHEET_RANGE = (0.1, 5.0)
CUT_RANGE = (1.0, 100.0)
LIBRARIES = [f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib.gz"
             for vt in ("RVT", "LVT", "SLVT")
             for group, date in (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"), ("INVBUF", "220122"))]
LIBRARIES += [f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib" for vt in ("RVT", "LVT", "SLVT")]
LIBRARIES += ["fakeram7_128x64.lib", "fakeram_256x128.lib"]
REPORT_FIELDS = {
    "Net": "net",
    "Corner": "corner",
    "Total power": "power",
    "Supply voltage": "supply",
    "Worstcase voltage": "worst_voltage",
    "Average voltage": "average_voltage",
    "Average IR drop": "average_drop",
    "Worstcase IR drop": "worst_drop",
    "Percentage drop": "percent",
}


class CannotRun(Exception):
    pass


def nominal_voltage(libdir):
    voltages = {}
    for name in LIBRARIES:
        path = libdir / name
        if not path.is_file():
            raise CannotRun(f"missing Liberty {path}")
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as f:
            for line in f:
                found = re.match(r"\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", line)
                if found:
                    voltages[name] = float(found.group(1))
                    break
        if name not in voltages:
            raise CannotRun(f"no nom_voltage in {path}")
    if len(set(voltages.values())) != 1:
        raise CannotRun(f"the TT libraries disagree on nom_voltage: {sorted(set(voltages.values()))}")
    return next(iter(voltages.values()))


def read_log(path):
    load = None
    reports = {}
    connected = set()
    maps = {}
    sheets = {}
    report = None
    with open(path, errors="replace") as f:
        for line in f:
            line = line.rstrip("\n")
            if line.startswith("########## IR report"):
                report = {}
                continue
            if report is not None:
                if line.startswith("######"):
                    if set(report) != set(REPORT_FIELDS.values()):
                        raise CannotRun(f"IR report in {path} lacks {set(REPORT_FIELDS.values()) - set(report)}")
                    reports[report["net"]] = report
                    report = None
                    continue
                key, _, value = line.partition(":")
                if key.strip() not in REPORT_FIELDS:
                    raise CannotRun(f"unparsed line in the IR report of {path}: {line}")
                field = REPORT_FIELDS[key.strip()]
                value = value.strip()
                if field not in ("net", "corner"):
                    number = re.fullmatch(r"([0-9.eE+-]+) ?(W|V|%)", value)
                    if not number:
                        raise CannotRun(f"unparsed value in the IR report of {path}: {line}")
                    value = float(number.group(1))
                report[field] = value
                continue
            found = re.match(r"ir_drop: load (\d+) cells (\S+) W, (\d+) macros (\S+) W, total (\S+) W", line)
            if found:
                load = {"cells": int(found.group(1)), "cell_power": float(found.group(2)),
                        "macros": int(found.group(3)), "macro_power": float(found.group(4)),
                        "total": float(found.group(5))}
            found = re.search(r"All shapes on net (\S+) are connected", line)
            if found:
                connected.add(found.group(1))
            found = re.match(r"ir_drop: sheet (\S+) (\S+) ohm", line)
            if found:
                sheets[found.group(1)] = float(found.group(2))
            found = re.match(r"ir_drop: map (\S+) (\S+)", line)
            if found:
                maps[found.group(1)] = Path(found.group(2))
    if report is not None:
        raise CannotRun(f"IR report in {path} is not closed")
    return load, reports, connected, maps, sheets


def worst_terminal(path, rail, supply):
    worst = None
    count = 0
    try:
        with open(path, newline="") as f:
            for row in csv.DictReader(f):
                voltage = float(row["Voltage"])
                drop = supply - voltage if rail == "VDD" else voltage
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], row["X location"], row["Y location"])
                count += 1
    except (OSError, KeyError, ValueError) as error:
        raise CannotRun(f"voltage file {path} cannot be read: {error}")
    if worst is None:
        raise CannotRun(f"voltage file {path} is empty")
    return worst, count


def run(args):
    for path in (args.def_file, args.power, args.sources, args.script):
        if not Path(path).is_file():
            raise CannotRun(f"missing input {path}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set")
    supply = nominal_voltage(Path(flow_home) / "platforms/asap7/lib/NLDM")
    print(f"ir_check: supply {supply:.3f} V, the nom_voltage of the TT libraries")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for rail in RAILS:
        for name in (f"{rail}_voltage.csv", f"sra_ir_{rail.lower()}.png"):
            (out / name).unlink(missing_ok=True)
    for rail, voltage in zip(RAILS, (supply, 0.0)):
        command = [sys.executable, "scripts/ir_sources.py", "--toml", args.sources, "--net", rail,
                   "--voltage", str(voltage), "--size", str(SOURCE_SIZE), "--out", str(out / f"{rail}.vsrc")]
        if args.bumps:
            command += ["--bumps", str(args.bumps)]
        result = subprocess.run(command, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            raise CannotRun(f"sources of {rail} not written: {result.stderr.strip()}")

    environment = dict(os.environ, DEF_FILE=args.def_file, POWER_FILE=args.power, IR_DIR=str(out),
                       SUPPLY_VOLTAGE=str(supply), QT_QPA_PLATFORM="offscreen")
    log = out / "ir_drop.log"
    start = time.monotonic()
    with open(log, "w") as f:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                     args.script], stdout=f, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the analysis took more than {args.timeout} s, see {log}")
        except OSError as error:
            raise CannotRun(f"openroad cannot start: {error}")
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-5:]
        raise CannotRun(f"the analysis exited with {result.returncode}, see {log}: " + " | ".join(tail))

    load, reports, connected, maps, sheets = read_log(log)
    if load is None:
        raise CannotRun(f"no load line in {log}")

    # without Liberty the resistance units are set by the script, and a slip there scales the grid
    # by powers of ten, which would pass unnoticed
    if not sheets:
        raise CannotRun(f"no grid resistance in {log}")
    for layer, value in sorted(sheets.items()):
        low, high = CUT_RANGE if layer.startswith("V") else SHEET_RANGE
        if not low <= value <= high:
            raise CannotRun(f"{layer} resistance {value:g} ohm is outside {low:g} to {high:g} ohm, check the units")
    print(f"ir_check: load {load['cells']} cells {load['cell_power']:.4f} W and {load['macros']} macros "
          f"{load['macro_power']:.4f} W at 1.25 times peak load, {load['total']:.4f} W in all")

    failed = []
    summary = []
    for rail in RAILS:
        if rail not in reports:
            raise CannotRun(f"no IR report for {rail} in {log}")
        report = reports[rail]
        if abs(report["power"] - load["total"]) > TOLERANCE * load["total"]:
            raise CannotRun(f"{rail} was solved for {report['power']} W, not the {load['total']:.4f} W set")
        expected = supply if rail == "VDD" else 0.0
        if abs(report["supply"] - expected) > 1e-6:
            raise CannotRun(f"{rail} was solved at {report['supply']} V, not {expected} V")
        (terminal, instance, x, y), count = worst_terminal(out / f"{rail}_voltage.csv", rail, supply)
        if terminal > report["worst_drop"] * (1 + TOLERANCE) + 1e-5:
            raise CannotRun(f"{rail} terminal drop {terminal} V exceeds the reported worst {report['worst_drop']} V")
        percent = 100.0 * report["worst_drop"] / supply
        passed = percent <= args.limit and rail in connected
        state = "pass" if passed else "FAIL"
        print(f"ir_check: {rail} worst {1000 * report['worst_drop']:.1f} mV ({percent:.2f}% of {supply:.2f} V), "
              f"average {1000 * report['average_drop']:.1f} mV, worst of {count} cell terminals "
              f"{1000 * terminal:.1f} mV at {instance} ({x}, {y}), limit {args.limit:g}%: {state}")
        if rail not in connected:
            print(f"ir_check: {rail} grid has unconnected shapes, see {out / (rail + '_unconnected.rpt')}")
        if not passed:
            failed.append(rail)
        summary.append(f"{rail} {percent:.2f}%")

    for rail in RAILS:
        figure = maps.get(rail)
        if figure is None or not figure.is_file():
            raise CannotRun(f"the {rail} map was not written")
        size = figure.stat().st_size
        if size >= FIGURE_LIMIT:
            raise CannotRun(f"the {rail} map {figure} has {size} bytes, {FIGURE_LIMIT} at most")
        # without its heat map a map holds only the macro outlines
        if size < FIGURE_MINIMUM:
            raise CannotRun(f"the {rail} map {figure} has {size} bytes, too few to hold the heat map")
        print(f"ir_check: map {figure} ({size // 1000} kB)")

    sources = f"first {args.bumps} bumps per rail" if args.bumps else "all bumps"
    result = "FAIL" if failed else "PASS"
    print(f"ir_check: {result} {', '.join(summary)} against {args.limit:g}% at 1.25x load, "
          f"{sources}, analysis {elapsed:.0f} s")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="peak-load power per instance, TSV of name and watts")
    parser.add_argument("--sources", default="flow/power_sources.toml")
    parser.add_argument("--script", default="flow/ir_drop.tcl")
    parser.add_argument("--out", default="build/checks/ir")
    parser.add_argument("--limit", type=float, default=3.0, help="worst drop per rail, percent of the supply")
    parser.add_argument("--bumps", type=int, help="feed each rail from its first N bumps only")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    try:
        sys.exit(run(args))
    except CannotRun as error:
        print(f"ir_check: cannot run: {error}")
        print("ir_check: FAIL the check did not run")
        sys.exit(2)


if __name__ == "__main__":
    main()
