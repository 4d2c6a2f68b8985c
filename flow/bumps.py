#!/usr/bin/env python3
"""Write the supply bumps of sra as sign-off power sources.

VDD and VSS bumps alternate on a 50 um checkerboard, so that neighbouring bumps stand 50 um
apart. Only bumps whose whole pad lies over the L are kept. A bump feeds the M9 straps of its
net under its pad, so each strap under a pad gets three source points, at the pad's centre
line and 6 um either side.
"""
import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
SPREAD = (-6.0, 0.0, 6.0)
LAYER = "M9"
NETS = ("VDD", "VSS")


def read_def(path):
    die = None
    straps = {net: [] for net in NETS}
    dbu = None
    net = None
    inside = False
    with open(path) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                die = list(zip(values[0::2], values[1::2]))
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            elif inside:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(rf"(?:ROUTED|NEW) {LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                 line)
                if wire and net in straps:
                    width, x1, y1 = (int(v) for v in wire.groups()[:3])
                    x2 = x1 if wire.group(4) == "*" else int(wire.group(4))
                    y2 = y1 if wire.group(5) == "*" else int(wire.group(5))
                    if x1 != x2:
                        sys.exit(f"bumps: {LAYER} strap of {net} at y {y1} is not vertical")
                    straps[net].append((x1 / dbu, min(y1, y2) / dbu, max(y1, y2) / dbu, width / dbu))
    if dbu is None or die is None or not all(straps.values()):
        sys.exit(f"bumps: {path} lacks units, die area or {LAYER} straps of {', '.join(NETS)}")
    return [(x / dbu, y / dbu) for x, y in die], straps


def inside(polygon, x, y):
    """Point in a rectilinear polygon, by ray casting; points on an edge count as inside."""
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
            return True
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", required=True)
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    columns = int((width - PAD) // PITCH)
    rows = int((height - PAD) // PITCH)
    left = (width - columns * PITCH) / 2
    bottom = (height - rows * PITCH) / 2

    sources = {net: [] for net in NETS}
    bumps = {net: 0 for net in NETS}
    for column in range(columns + 1):
        for row in range(rows + 1):
            x, y = left + column * PITCH, bottom + row * PITCH
            half = PAD / 2
            corners = [(x - half, y - half), (x + half, y - half), (x - half, y + half), (x + half, y + half)]
            if not all(inside(die, cx, cy) for cx, cy in corners):
                continue
            net = NETS[(column + row) % 2]
            points = []
            for sx, sy1, sy2, _ in straps[net]:
                if abs(sx - x) <= half:
                    points += [(sx, y + dy) for dy in SPREAD if sy1 <= y + dy <= sy2]
            if not points:
                sys.exit(f"bumps: the {net} bump at {x} {y} covers no {LAYER} strap of its net")
            sources[net] += points
            bumps[net] += 1

    with open(args.toml, "w") as f:
        f.write(f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps of {PAD:g} um at a {PITCH:g} um pitch, "
                f"the rails alternating, written by flow/bumps.py\n")
        f.write("[power]\n")
        for net in NETS:
            entries = ",\n  ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
            f.write(f"sources.{net} = [\n  {entries},\n]\n")
    print(f"bumps: {bumps['VDD']} VDD, {bumps['VSS']} VSS, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} source points")


if __name__ == "__main__":
    main()
