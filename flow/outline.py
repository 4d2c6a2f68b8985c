#!/usr/bin/env python3
"""Size the L-shaped outline of sra from the synthesized netlist.

The die is a 4:3 rectangle with its north-east corner notched by 40% of the
width and 45% of the height. The height is chosen on the row grid so that
standard cells, taps and macros fill the target share of the core, where the
core is the die inset by a fixed margin.
"""
import argparse
import json
import re
import sys

ROW = 0.27
SITE = 0.054
MARGIN = 2.16
ASPECT = 4.0 / 3.0
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45

# tapcell at 25 um gave one tap per 80 um of row and 1.5 end caps per row on this outline
TAP_AREA = 0.108 * ROW
TAP_PITCH = 80.0
END_CAPS = 1.5

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}
SCAN_TWIN = re.compile(r"^DFFHQN(x\d+)_(ASAP7_75t_\w+)$")


def read_sizes(lefs):
    sizes, classes = {}, {}
    for path in lefs:
        name = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def outline(height, width):
    notch_x = snap(width * (1 - NOTCH_WIDTH), SITE)
    notch_y = snap(height * (1 - NOTCH_HEIGHT), ROW)
    return notch_x, notch_y


def core_area(width, height, notch_x, notch_y):
    body = (width - 2 * MARGIN) * (notch_y - 2 * MARGIN)
    arm = (notch_x - 2 * MARGIN) * (height - notch_y)
    return body + arm


def tap_count(width, height, notch_x, notch_y):
    body_rows = (notch_y - 2 * MARGIN) / ROW
    arm_rows = (height - notch_y) / ROW
    body = body_rows * (END_CAPS + (width - 2 * MARGIN) / TAP_PITCH)
    arm = arm_rows * (END_CAPS + (notch_x - 2 * MARGIN) / TAP_PITCH)
    return body + arm


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--make", required=True, help="make fragment to write")
    parser.add_argument("--json", required=True, help="outline record to write")
    parser.add_argument("--rows", type=int, help="fixed height in rows, in place of the utilization search")
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    with open(args.netlist) as f:
        text = f.read()

    cell_area = macro_area = 0.0
    cells = macros = flops = 0
    unknown = set()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        twin = SCAN_TWIN.match(master)
        if twin:
            master = f"SDFH{twin.group(1)}_{twin.group(2)}"
            flops += 1
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += w * h
            macros += 1
        else:
            cell_area += w * h
            cells += 1
    if unknown:
        sys.exit(f"outline: no LEF size for {', '.join(sorted(unknown))}")
    if cells == 0 or macros == 0:
        sys.exit("outline: netlist has no cells or no macros")

    target = args.utilization / 100.0
    best = None
    for rows in [args.rows] if args.rows else range(200, 3000):
        height = rows * ROW
        width = snap(height * ASPECT, SITE)
        notch_x, notch_y = outline(height, width)
        core = core_area(width, height, notch_x, notch_y)
        taps = tap_count(width, height, notch_x, notch_y)
        share = (cell_area + macro_area + taps * TAP_AREA) / core
        if best is None or abs(share - target) < abs(best["utilization"] / 100 - target):
            best = dict(width=width, height=round(height, 4), notch_x=notch_x, notch_y=notch_y,
                        margin=MARGIN, core_area=round(core, 1), taps=round(taps),
                        utilization=round(100 * share, 2))
    best.update(cells=cells, scan_flops=flops, cell_area=round(cell_area, 1), macros=macros,
                macro_area=round(macro_area, 1), target=args.utilization)

    w, h, nx, ny, m = best["width"], best["height"], best["notch_x"], best["notch_y"], MARGIN
    die = [0, 0, w, 0, w, ny, nx, ny, nx, h, 0, h]
    core = [m, m, w - m, m, w - m, ny - m, nx - m, ny - m, nx - m, h - m, m, h - m]
    best["die"] = [round(v, 4) for v in die]
    best["core"] = [round(v, 4) for v in core]

    with open(args.make, "w") as f:
        f.write(f"export DIE_AREA = {' '.join(f'{v:g}' for v in best['die'])}\n")
        f.write(f"export CORE_AREA = {' '.join(f'{v:g}' for v in best['core'])}\n")
    with open(args.json, "w") as f:
        json.dump(best, f, indent=2)
        f.write("\n")
    print(f"outline: {w} x {h} um, notch {round(w - nx, 3)} x {round(h - ny, 3)} um, "
          f"cells {best['cell_area']} um2 with scan flops, macros {best['macro_area']} um2, "
          f"utilization {best['utilization']}%")


if __name__ == "__main__":
    main()
