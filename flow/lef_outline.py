#!/usr/bin/env python3
"""Clips the obstructions of the block's LEF abstract to the die outline, and opens the pins.

The abstract blocks each layer in use over the die's bounding box, and so over the notch where the
gather engine sits, and over the pins themselves. This script reads the die polygon from the DEF and
replaces each obstruction rectangle by its parts inside the polygon, less every pin's shapes on their
layer. A signal pin that stands back from the edge, as the notch pins do by 0.1 um, also gets the
strip between it and the edge opened, at its own width. Pins and everything else pass unchanged.
"""
import argparse
import re
import sys

# how far back from the outline's edge a signal pin may stand and still get its strip to the edge
REACH_UM = 0.5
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


def nearest_edge_gap(rect, polygon, reach):
    """The strip between rect and the nearest edge of the polygon within reach, or None."""
    x1, y1, x2, y2 = rect
    best = None
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ax == bx and min(ay, by) <= y1 and y2 <= max(ay, by):
            if x2 <= ax <= x2 + reach:
                gap = (ax - x2, (x2, y1, ax, y2))
            elif x1 - reach <= ax <= x1:
                gap = (x1 - ax, (ax, y1, x1, y2))
            else:
                continue
        elif ay == by and min(ax, bx) <= x1 and x2 <= max(ax, bx):
            if y2 <= ay <= y2 + reach:
                gap = (ay - y2, (x1, y2, x2, ay))
            elif y1 - reach <= ay <= y1:
                gap = (y1 - ay, (x1, ay, x2, y1))
            else:
                continue
        else:
            continue
        if best is None or gap[0] < best[0]:
            best = gap
    return None if best is None or best[0] <= 0 else best[1]


def pin_openings(lines, polygon, reach):
    """{layer: [rect]}: every pin shape, and for a signal pin its strip to the outline's edge."""
    openings = {}
    pin = use = layer = None
    in_obs = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PIN":
            pin, use = fields[1], "SIGNAL"
        elif fields[0] == "OBS":
            in_obs, pin = True, None
        elif in_obs:
            continue
        elif fields[0] == "USE" and pin:
            use = fields[1]
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and pin:
            rect = tuple(float(value) for value in fields[1:5])
            openings.setdefault(layer, []).append(rect)
            if use not in ("POWER", "GROUND"):
                gap = nearest_edge_gap(rect, polygon, reach)
                if gap:
                    openings[layer].append(gap)
        elif fields[:2] == ["END", pin]:
            pin = None
    return openings


def subtract(rect, holes):
    """Parts of rect outside the holes, as rectangles cut along the holes' y bounds."""
    x1, y1, x2, y2 = rect
    cutting = [h for h in holes if min(x2, h[2]) > max(x1, h[0]) and min(y2, h[3]) > max(y1, h[1])]
    if not cutting:
        return [rect]
    levels = sorted({y1, y2} | {h[1] for h in cutting if y1 < h[1] < y2} | {h[3] for h in cutting if y1 < h[3] < y2})
    parts = []
    for low, high in zip(levels, levels[1:]):
        blocked = sorted((max(x1, h[0]), min(x2, h[2])) for h in cutting if h[1] <= low and high <= h[3])
        start = x1
        for left, right in blocked:
            if left > start:
                parts.append((start, low, left, high))
            start = max(start, right)
        if start < x2:
            parts.append((start, low, x2, high))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as written by the layout tool")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die outline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    polygon = die_polygon(args.def_path)
    outline = slabs(polygon)
    lines = open(args.lef).read().splitlines()
    openings = pin_openings(lines, polygon, REACH_UM)
    out = ["# obstructions clipped to the die outline and opened at the pins by flow/lef_outline.py"]
    in_obs = False
    layer = None
    clipped = 0
    opened = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs and stripped.startswith("LAYER "):
            layer = stripped.split()[1]
        match = RECT.match(line) if in_obs else None
        if not match:
            out.append(line)
            continue
        rect = tuple(float(value) for value in match.groups()[1:])
        parts = clip(rect, outline)
        if parts != [rect]:
            clipped += 1
        for part in parts:
            pieces = subtract(part, openings.get(layer, []))
            if pieces != [part]:
                opened += 1
            for piece in pieces:
                out.append(f"{match.group(1)}RECT {' '.join(f'{value:g}' for value in piece)} ;")
    if not any(line.strip() == "OBS" for line in lines):
        sys.exit(f"{args.lef}: no OBS section")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"lef_outline: {clipped} obstruction rectangles clipped to the die outline, {opened} opened at pins")


if __name__ == "__main__":
    main()
