#!/usr/bin/env python3
"""Fails a flow stage on what the pending list does not excuse."""

import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def route_gate(args, text, pending):
    faults = []

    # slack at both corners, in the func mode and the shift mode
    rows = re.findall(r"^((?:shift_)?(?:slow|fast))\s+(setup|hold)\s+worst\s+(-?[0-9.]+)\s+total\s+(-?[0-9.]+)$",
                      text, re.M)
    if len(rows) != 8:
        print(f"route: expected setup and hold at two corners in each mode in {args.report}, found {len(rows)} rows")
        return 2
    for corner, check, worst, total in rows:
        key = f"route_{check}_slack"
        print(f"route: {corner} {check} worst {float(worst):.1f} ps, total {float(total):.1f} ps")
        if float(worst) < 0 and key not in pending:
            faults.append(f"{corner} {check} slack {float(worst):.1f} ps is negative and {key} is not pending")

    # legality and router markers
    if not re.search(r"^check_placement: no faults$", text, re.M):
        print(f"route: no placement check in {args.report}")
        return 2
    match = re.search(r"^router violations (\d+)$", text, re.M)
    if not match:
        print(f"route: no router violation count in {args.report}")
        return 2
    markers = int(match.group(1))
    print(f"route: {markers} router violations")
    if markers and "route_drc" not in pending:
        faults.append(f"{markers} router violations and route_drc is not pending")

    # supplies, wiring and macros
    counts = {
        "route_supply": (r"^unconnected supplies (\d+)$", "unconnected supply nets"),
        "route_unrouted": (r"^unrouted nets (\d+)$", "unrouted signal nets"),
        "route_macros": (r"^macros \d+, illegal (\d+)$", "illegal macros"),
    }
    for key, (pattern, label) in counts.items():
        match = re.search(pattern, text, re.M)
        if not match:
            print(f"route: no count of {label} in {args.report}")
            return 2
        count = int(match.group(1))
        print(f"route: {count} {label}")
        if count and key not in pending:
            faults.append(f"{count} {label} and {key} is not pending")

    for fault in faults:
        print(f"FAIL route: {fault}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="timing report of the stage")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    text = pathlib.Path(args.report).read_text()
    pending = pending_keys(args.pending)
    faults = []

    if args.stage == "route":
        return route_gate(args, text, pending)

    # slack
    found = {}
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (-?[0-9.]+)$", text, re.M)
        if not match:
            print(f"{args.stage}: no worst {kind} slack in {args.report}")
            return 2
        found[kind] = float(match.group(1))
    for kind, name in (("max", "setup"), ("min", "hold")):
        key = f"{args.stage}_{name}_slack"
        print(f"{args.stage}: worst {name} slack {found[kind]:.1f} ps")
        if found[kind] < 0 and key not in pending:
            faults.append(f"{name} slack {found[kind]:.1f} ps is negative and {key} is not pending")

    # constraints: check_setup prints nothing when the constraints are complete
    match = re.search(r"^begin constraint check$(.*?)^end constraint check$", text, re.M | re.S)
    if not match:
        print(f"{args.stage}: no constraint check in {args.report}")
        return 2
    lines = [line.strip() for line in match.group(1).splitlines() if line.strip()]
    key = f"{args.stage}_constraints"
    print(f"{args.stage}: {len(lines)} lines from the constraint check")
    if lines and key not in pending:
        faults.append(f"constraint check: {lines[0]} ({key} is not pending)")

    for fault in faults:
        print(f"FAIL {args.stage}: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
