#!/usr/bin/env python3
"""Cuts the routed netlist down to the cells that make laypnr's write_timing_model differ from
flat timing in the shift mode (rec_tvalid hold), and writes them as view_writer_case.v.

Each trial writes the view and the flat slack with scan_en at 0 and at 1 (view_writer_case.tcl, no
parasitics); a trial shows the fault where rec_tvalid's hold is timed flat, the view agrees with it
at scan_en 0, and differs from it by more than 1 ps at scan_en 1. The cut starts from the fan-in cones of u_rec_ingress.write_q and
discard_q with their loads and the whole clock tree, adds back the one cell of the rest that a
bisection finds necessary, then removes chunks while the fault stays. 84 minutes on 4 threads
for the fd208b1 netlist.

usage: view_writer_cut.py NETLIST LIBERTY_FILES... > tools/view_writer_case.v
"""
import os
import re
import subprocess
import sys
import tempfile

OUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
SEEDS = ["\\u_rec_ingress.write_q$_DFF_P_", "\\u_rec_ingress.discard_q$_DFF_P_"]
HERE = os.path.dirname(os.path.abspath(__file__))


def parse(path):
    text = open(path).read()
    header = text[:text.index(");") + 2]
    declarations = re.findall(r"\n\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", text)
    instances = re.findall(r"\n(\s*\w+\s+\\?\S+\s*\(\s*\..*?\);)", text, re.S)
    cells = []
    for instance in instances:
        cell, name = re.match(r"\s*(\w+)\s+(\\?\S+)", instance).groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", instance)}
        cells.append((cell, name, pins, instance))
    return header, declarations, cells


def start_set(cells):
    drivers, loads = {}, {}
    for index, (cell, name, pins, _) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUT_PINS:
                drivers[net] = index
            else:
                loads.setdefault(net, []).append(index)
    keep = set()

    def back(net):
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            index = drivers[net]
            keep.add(index)
            cell, _, pins, _ = cells[index]
            if cell.startswith(("SDF", "DFF")) or "fakeram" in cell:
                continue
            stack += [n for p, n in pins.items() if p not in OUT_PINS]

    names = {name: index for index, (_, name, _, _) in enumerate(cells)}
    for seed in SEEDS:
        keep.add(names[seed])
        for pin, net in cells[names[seed]][2].items():
            if pin not in OUT_PINS:
                back(net)
    for index in list(keep):
        cell, _, pins, _ = cells[index]
        if cell.startswith(("SDF", "DFF", "ICG")):
            for pin in ("CLK", "SE"):
                if pin in pins:
                    back(pins[pin])
    for index in list(keep):
        for pin, net in cells[index][2].items():
            if pin in OUT_PINS:
                keep.update(loads.get(net, []))
    for index, (cell, name, pins, _) in enumerate(cells):
        if name.startswith("clkbuf") or cell.startswith("ICG"):
            keep.add(index)
            for pin in ("CLK", "ENA", "SE"):
                if pin in pins:
                    back(pins[pin])
    return keep


def write(path, header, declarations, cells, chosen, note=""):
    with open(path, "w") as stream:
        stream.write(note + header + "\n")
        for direction, width, names in declarations:
            stream.write(f"  {direction} {width or ''}{names};\n")
        for index in sorted(chosen):
            stream.write(cells[index][3].rstrip() + "\n")
        stream.write("endmodule\n")


def faulty(header, declarations, cells, chosen, libraries, folder):
    netlist = os.path.join(folder, "trial.v")
    write(netlist, header, declarations, cells, chosen)
    figures = []
    for enable in (0, 1):
        view = os.path.join(folder, f"trial_{enable}.lib")
        env = dict(os.environ, VIEW_LIBS=" ".join(libraries), NETLIST=netlist, VIEW_FILE=view,
                   SCAN_ENABLE=str(enable))
        run = subprocess.run(["laypnr", "-exit", "-threads", "4", os.path.join(HERE, "view_writer_case.tcl")],
                             env=env, capture_output=True, text=True)
        flat = re.search(r"^flat rec_tvalid hold (\S+)", run.stdout, re.M)
        model = re.search(r'pin\("rec_tvalid"\).*?hold_rising.*?values\("([-0-9.]+)',
                          open(view).read() if os.path.exists(view) else "", re.S)
        if not (flat and model) or flat.group(1) in ("inf", "-inf", "nan"):
            return False
        figures.append((float(flat.group(1)), float(model.group(1))))
    (flat_low, view_low), (flat_high, view_high) = figures
    return abs(flat_low + view_low) < 0.05 and abs(flat_high + view_high) > 1


def main():
    header, declarations, cells = parse(sys.argv[1])
    libraries = sys.argv[2:]
    with tempfile.TemporaryDirectory() as folder:
        base = start_set(cells)
        rest = [index for index in range(len(cells)) if index not in base]
        if not faulty(header, declarations, cells, set(range(len(cells))), libraries, folder):
            sys.exit("the whole netlist does not show the fault")

        # bisection over the rest
        while len(rest) > 1:
            half = rest[:len(rest) // 2]
            if faulty(header, declarations, cells, base | set(half), libraries, folder):
                rest = half
            elif faulty(header, declarations, cells, base | set(rest[len(rest) // 2:]), libraries, folder):
                rest = rest[len(rest) // 2:]
            else:
                break
        current = sorted(base | set(rest))

        # chunk removal
        parts = 2
        while len(current) >= 2:
            size = max(1, len(current) // parts)
            for start in range(0, len(current), size):
                trial = current[:start] + current[start + size:]
                if faulty(header, declarations, cells, set(trial), libraries, folder):
                    current = trial
                    parts = max(parts - 1, 2)
                    break
            else:
                if size == 1:
                    break
                parts = min(len(current), parts * 2)
    note = "// generated by tools/view_writer_cut.py from the routed netlist; do not edit\n"
    write("/dev/stdout", header, declarations, cells, current, note)


if __name__ == "__main__":
    main()
