#!/usr/bin/env python3
"""Clips the obstructions of the block's LEF abstract to the die outline.

The abstract blocks each layer in use over the die's bounding box, and so over the notch where the
gather engine sits. This script reads the die polygon from the DEF and replaces each obstruction
rectangle by its parts inside the polygon. Pins and everything else pass unchanged.
"""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def die_polygon(def_path):
    """Corners of DIEAREA in microns, as a list of (x, y)."""
    units = None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            raise ValueError(f"{def_path}: no DIEAREA")
    if units is None:
        raise ValueError(f"{def_path}: no UNITS DISTANCE MICRONS ahead of DIEAREA")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return [(x / units, y / units) for x, y in points]


def slabs(polygon):
    """The rectilinear polygon as horizontal slabs: (y_low, y_high, [(x_low, x_high), ...])."""
    edges = []
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
        elif y1 != y2:
            raise ValueError("the die outline is not rectilinear")
    levels = sorted({y for _, y in polygon})
    result = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y1, y2 in edges if y1 < middle < y2)
        result.append((low, high, list(zip(crossings[0::2], crossings[1::2]))))
    return result


def clip(rect, outline):
    """Parts of rect = (x1, y1, x2, y2) inside the slabs of the outline."""
    x1, y1, x2, y2 = rect
    parts = []
    for low, high, spans in outline:
        bottom, top = max(y1, low), min(y2, high)
        if bottom >= top:
            continue
        for left, right in spans:
            a, b = max(x1, left), min(x2, right)
            if a < b:
                parts.append((a, bottom, b, top))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as written by the layout tool")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die outline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outline = slabs(die_polygon(args.def_path))
    lines = open(args.lef).read().splitlines()
    out = ["# obstructions clipped to the die outline by flow/lef_outline.py"]
    in_obs = False
    clipped = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        match = RECT.match(line) if in_obs else None
        if not match:
            out.append(line)
            continue
        rect = tuple(float(value) for value in match.groups()[1:])
        parts = clip(rect, outline)
        if parts != [rect]:
            clipped += 1
        for part in parts:
            out.append(f"{match.group(1)}RECT {' '.join(f'{value:g}' for value in part)} ;")
    if not any(line.strip() == "OBS" for line in lines):
        sys.exit(f"{args.lef}: no OBS section")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"lef_outline: {clipped} obstruction rectangles clipped to the die outline")


if __name__ == "__main__":
    main()
