#!/usr/bin/env python3
"""Find every shape of a DEF that lies in the notch, and list the pins that face it.

Exit 0 when nothing of the block overlaps the notch, 1 when something does, 2 when the check
cannot run. The DEF may be '-' for standard input.
"""
import argparse
import re
import sys
from collections import defaultdict

NUMBER = r"-?\d+(?:\.\d+)?"


class CannotRun(Exception):
    pass


def read_lef(paths):
    sizes, vias, widths = {}, {}, {}
    for path in paths:
        macro = via = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = [0.0, 0.0, 0.0, 0.0]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == via:
                        via = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == layer:
                        layer = None
                elif words[0] == "RECT" and via and not macro:
                    x1, y1, x2, y2 = (float(v) for v in words[1:5])
                    box = vias[via]
                    vias[via] = [min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2)]
                elif words[0] == "LAYER" and len(words) == 2 and not via and not macro:
                    layer = words[1]
                elif words[0] == "WIDTH" and layer and layer not in widths and len(words) >= 3 and words[2] == ";":
                    widths[layer] = float(words[1])
    return sizes, vias, widths


def orient_size(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--notch", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    args = parser.parse_args()

    try:
        sizes, lef_vias, widths = read_lef(args.lef)
        if not sizes or not lef_vias or not widths:
            raise CannotRun("no macro sizes, vias or layer widths in the LEF files")
        result = scan(args, sizes, lef_vias, widths)
    except (CannotRun, OSError, ValueError) as error:
        print(f"notch_check: cannot run: {error}")
        return 2
    return result


def scan(args, sizes, lef_vias, widths):
    notch = args.notch
    handle = sys.stdin if args.def_file == "-" else open(args.def_file)
    dbu = die = None
    section = None
    def_vias = {}
    counts = defaultdict(int)
    hits = defaultdict(list)
    nearest = defaultdict(lambda: [0.0, 0.0])
    pins = []
    statement = ""
    net = None
    layer = None

    def um(value):
        return int(value) / dbu

    def record(kind, name, box):
        counts[kind] += 1
        if kind not in ("placement blockage", "row"):
            if box[3] > notch[1] and box[2] > nearest[kind][0]:
                nearest[kind][0] = box[2]
            if box[2] > notch[0] and box[3] > nearest[kind][1]:
                nearest[kind][1] = box[3]
        if overlaps(box, notch):
            hits[kind].append((name, box))

    def via_box(name, x, y):
        if name in def_vias:
            box = def_vias[name]
        elif name in lef_vias:
            box = lef_vias[name]
        else:
            raise CannotRun(f"via {name} is neither in the DEF nor in the LEF")
        return (x + box[0], y + box[1], x + box[2], y + box[3])

    for line in handle:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                dbu = int(words[3])
            elif head == "DIEAREA":
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                die = [(values[i] / dbu, values[i + 1] / dbu) for i in range(0, len(values), 2)]
            elif head in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS", "REGIONS"):
                section = head
                statement = ""
            elif head == "ROW":
                site_x, site_y = int(words[3]) / dbu, int(words[4]) / dbu
                count_x, step_x = int(words[7]), int(words[11]) / dbu
                record("row", words[1], (site_x, site_y, site_x + count_x * step_x, site_y + 0.27))
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "VIAS":
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            name = statement.split()[1]
            rects = re.findall(rf"RECT \S+ \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)", statement)
            if rects:
                values = [[int(v) / dbu for v in rect] for rect in rects]
                def_vias[name] = (min(v[0] for v in values), min(v[1] for v in values),
                                  max(v[2] for v in values), max(v[3] for v in values))
            else:
                cut = [int(v) for v in re.search(r"CUTSIZE (\d+) (\d+)", statement).groups()]
                spacing = [int(v) for v in re.search(r"CUTSPACING (\d+) (\d+)", statement).groups()]
                enclosure = [int(v) for v in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement).groups()]
                rows, columns = [int(v) for v in re.search(r"ROWCOL (\d+) (\d+)", statement).groups()]
                half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2 + max(enclosure[0], enclosure[2])
                half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1], enclosure[3])
                def_vias[name] = (-half_x / dbu, -half_y / dbu, half_x / dbu, half_y / dbu)
            statement = ""

        elif section == "COMPONENTS":
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                raise CannotRun(f"unplaced or unparsed component: {statement.strip()[:100]}")
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                raise CannotRun(f"no LEF size of {master}")
            width, height = orient_size(*sizes[master], orient)
            kind = "macro" if master.startswith("fakeram") else "cell"
            record(kind, name, (um(x), um(y), um(x) + width, um(y) + height))
            statement = ""

        elif section == "PINS":
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            name = statement.split()[1]
            for port in statement.split("+ PORT")[1:] or [statement]:
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not place:
                    raise CannotRun(f"pin {name} has no placement")
                x, y = um(place.group(1)), um(place.group(2))
                if place.group(3) != "N":
                    raise CannotRun(f"pin {name} has orientation {place.group(3)}")
                for pin_layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    box = (x + um(x1), y + um(y1), x + um(x2), y + um(y2))
                    record("pin shape", name, box)
                    pins.append((name, pin_layer, box))
            statement = ""

        elif section == "BLOCKAGES":
            for x1, y1, x2, y2 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                kind = "placement blockage" if "PLACEMENT" in line else "routing blockage"
                record(kind, line.strip()[:60], (um(x1), um(y1), um(x2), um(y2)))

        elif section in ("SPECIALNETS", "NETS"):
            special = section == "SPECIALNETS"
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            kind = "supply shape" if special else "signal wire"
            for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\S+)( \d+)?(.*?)(?=\bNEW\b|;|$)", line):
                layer = match.group(1)
                body = match.group(3)
                if special:
                    half = int(match.group(2)) / dbu / 2 if match.group(2) else 0.0
                else:
                    if layer not in widths:
                        raise CannotRun(f"no width of layer {layer}")
                    half = widths[layer] / 2
                points = []
                last = None
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body):
                    px = last[0] if x == "*" else um(x)
                    py = last[1] if y == "*" else um(y)
                    last = (px, py)
                    points.append(last)
                for a, b in zip(points, points[1:]):
                    record(kind, net, (min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                                       max(a[0], b[0]) + half, max(a[1], b[1]) + half))
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", body)
                if rect and points:
                    x, y = points[-1]
                    record(kind, net, (x + um(rect.group(1)), y + um(rect.group(2)),
                                       x + um(rect.group(3)), y + um(rect.group(4))))
                via = re.search(r"\) (\w+)\s*$", body.strip() + " ") or re.search(r"\)\s+(\w+)\s*(?:\+|$)", body)
                if via and points and via.group(1) not in ("RECT", "VIRTUAL", "MASK"):
                    record("via" if not special else "supply via", net, via_box(via.group(1), *points[-1]))
                if len(points) == 1 and not via and not rect:
                    record(kind, net, (points[0][0] - half, points[0][1] - half, points[0][0] + half, points[0][1] + half))

    if handle is not sys.stdin:
        handle.close()
    if dbu is None or die is None:
        raise CannotRun("no units or die area")
    for kind in ("cell", "macro", "pin shape", "signal wire", "via", "supply shape", "supply via"):
        if not counts[kind]:
            raise CannotRun(f"no {kind} read")

    print(f"notch_check: die {die}")
    print(f"notch_check: notch x {notch[0]} to {notch[2]}, y {notch[1]} to {notch[3]} um")
    inside = 0
    for kind in sorted(counts):
        found = hits[kind]
        print(f"notch_check: {counts[kind]} {kind}s read, {len(found)} in the notch")
        for name, box in found[:5]:
            print(f"notch_check:   {kind} {name} at ({box[0]:.3f}, {box[1]:.3f}) ({box[2]:.3f}, {box[3]:.3f})")
        if kind not in ("placement blockage", "row"):
            inside += len(found)
            print(f"notch_check:   {kind}s beside the notch reach x {nearest[kind][0]:.3f} (above y {notch[1]}), "
                  f"y {nearest[kind][1]:.3f} (right of x {notch[0]})")

    # pins that face the notch, within 1 um of an inner edge
    facing = {"horizontal inner edge": [], "vertical inner edge": []}
    for name, pin_layer, box in pins:
        if box[0] >= notch[0] and notch[1] - 1.0 <= box[1] and box[3] <= notch[1]:
            facing["horizontal inner edge"].append((name, pin_layer, box))
        elif box[1] >= notch[1] and notch[0] - 1.0 <= box[0] and box[2] <= notch[0]:
            facing["vertical inner edge"].append((name, pin_layer, box))
    for edge, found in facing.items():
        if not found:
            print(f"notch_check: no pin on the {edge}")
            continue
        groups = defaultdict(int)
        for name, _, _ in found:
            groups[re.sub(r"\[\d+\]", "", name)] += 1
        layers = sorted({pin_layer for _, pin_layer, _ in found})
        along = 0 if edge.startswith("horizontal") else 1
        low = min(box[along] for _, _, box in found)
        high = max(box[along + 2] for _, _, box in found)
        gap = min(notch[1] - box[3] if along == 0 else notch[0] - box[2] for _, _, box in found)
        gap_max = max(notch[1] - box[3] if along == 0 else notch[0] - box[2] for _, _, box in found)
        axis = "x" if along == 0 else "y"
        print(f"notch_check: {edge}: {len(found)} pins on {', '.join(layers)}, {axis} {low:.3f} to {high:.3f} um, "
              f"{gap:.3f} to {gap_max:.3f} um back from the edge; "
              + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())))

    if inside:
        print(f"notch_check: FAIL {inside} shapes of the block lie in the notch")
        return 1
    print("notch_check: PASS nothing of the block lies in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
