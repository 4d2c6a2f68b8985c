#!/usr/bin/env python3
"""Holds the hand-off views of sra to the routed layout.

Timing: for each mode and corner, the worst setup and hold slack at every port of the block, timed
flat from the routed netlist with its parasitics, against the same slack from the Liberty view alone
in a top that holds one instance of it. Both sessions put every port at the clock pin's edge. They
must agree within the tolerance, and a port timed in one must be timed in the other. A difference
that the pending list names (key view_MODE_PORT_CHECK, reason "... by at most N ps ...") is reported
but not counted, if the view is the pessimistic side and within N ps; a pending view row that
matches no difference is a failure, so the list stays true.

Abstract: the LEF's size is the die's bounding box, its obstructions lie inside the die outline
(which has the notch), every signal pin lies on the outline's edge and can be reached from outside
(no obstruction on its layer over the pin or between it and the edge), and the LEF, every Liberty
view and the netlist name the same signal ports.

Exit 0: all agree. Exit 1: a difference. Exit 2: an input is missing or can't be read.
"""
import argparse
import gzip
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/flow")
from lef_outline import REACH_UM, die_polygon, nearest_edge_gap, slabs  # noqa: E402

EDGE_UM = REACH_UM


class Unreadable(Exception):
    pass


def read_slack(path):
    """{port: (setup, hold)}, each a float or None."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not lines or lines[0].split() != ["port", "setup_ps", "hold_ps"]:
        raise Unreadable(f"{path}: no header 'port setup_ps hold_ps'")
    result = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        values = []
        for field in fields[1:]:
            if field == "none":
                values.append(None)
            else:
                try:
                    values.append(float(field))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unparsed slack '{field}'")
        result[fields[0]] = tuple(values)
    if not result:
        raise Unreadable(f"{path}: no ports")
    return result


def compare(name, flat_path, view_path, tolerance, skip, pending, excused):
    """Failures of one mode and corner, and a summary line."""
    flat = read_slack(flat_path)
    view = read_slack(view_path)
    failures = []
    if set(flat) != set(view):
        missing = sorted(set(flat) ^ set(view))
        failures.append(f"{name}: the two sessions time different ports: {' '.join(missing[:8])}")
    worst = [0.0, 0.0]
    compared = 0
    for port in sorted(set(flat) & set(view)):
        if port in skip:
            continue
        for index, kind in enumerate(("setup", "hold")):
            a, b = flat[port][index], view[port][index]
            if (a is None) != (b is None):
                failures.append(f"{name}: {port} {kind} is timed in only one session (flat {a}, view {b})")
                continue
            if a is None:
                continue
            compared += 1
            difference = b - a
            if abs(difference) > abs(worst[index]):
                worst[index] = difference
            if abs(difference) > tolerance:
                text = (f"{name}: {port} {kind} slack {b:.2f} ps in the view, {a:.2f} ps flat, "
                        f"differs by {difference:+.2f} ps")
                key = f"view_{name.split('_')[0]}_{port}_{kind}"
                if key in pending and difference < 0 and -difference <= pending[key]:
                    excused.append((key, text))
                else:
                    failures.append(text)
    if compared == 0:
        failures.append(f"{name}: no port is timed in both sessions")
    summary = (f"{name}: {compared} port slacks compared, largest difference {worst[0]:+.2f} ps setup, "
               f"{worst[1]:+.2f} ps hold (view minus flat)")
    return failures, summary


def pending_views(path):
    """{key: bound in ps} of the pending list's view rows."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    rows = {}
    for line in lines:
        key, _, reason = line.strip().partition(" ")
        if not key.startswith("view_"):
            continue
        match = re.search(r"by at most ([0-9.]+) ps", reason)
        if not match:
            raise Unreadable(f"{path}: row {key} gives no bound 'by at most N ps'")
        rows[key] = float(match.group(1))
    return rows


def bits(name, high, low):
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)] if high >= low else \
        [f"{name}[{index}]" for index in range(high, low + 1)]


def netlist_ports(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    match = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no module {module}")
    ports = set()
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        for name in (item.strip() for item in names.split(",")):
            if high:
                ports.update(bits(name, int(high), int(low)))
            else:
                ports.add(name)
    if not ports:
        raise Unreadable(f"{path}: module {module} declares no port")
    return ports


def liberty_ports(path, cell):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    match = re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text)
    if not match:
        raise Unreadable(f"{path}: no cell {cell}")
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', text[match.end():]))
    if not pins:
        raise Unreadable(f"{path}: cell {cell} has no pin")
    return pins


def read_lef(path, macro):
    """(size, {pin: (use, [(layer, rect)])}, [(layer, rect)] of OBS)"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    size = None
    pins = {}
    obstructions = []
    inside = False
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[:2] == ["MACRO", macro]:
            inside = True
            continue
        if not inside:
            continue
        if fields[:2] == ["END", macro]:
            break
        if fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin = fields[1]
            pins[pin] = ["SIGNAL", []]
        elif fields[0] == "USE" and pin:
            pins[pin][0] = fields[1]
        elif fields[0] == "OBS":
            in_obs = True
            pin = None
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT":
            rect = tuple(float(value) for value in fields[1:5])
            if in_obs:
                obstructions.append((layer, rect))
            elif pin:
                pins[pin][1].append((layer, rect))
            else:
                raise Unreadable(f"{path}: a RECT outside any pin or OBS: {line.strip()}")
        elif fields[:2] == ["END", pin]:
            pin = None
    if size is None or not pins:
        raise Unreadable(f"{path}: macro {macro} has no SIZE or no PIN")
    return size, pins, obstructions


def inside_outline(rect, outline):
    """rect lies inside the union of the slabs."""
    x1, y1, x2, y2 = rect
    covered = 0.0
    for low, high, spans in outline:
        bottom, top = max(y1, low), min(y2, high)
        if bottom >= top:
            continue
        if not any(left - 1e-6 <= x1 and x2 <= right + 1e-6 for left, right in spans):
            return False
        covered += top - bottom
    return covered >= (y2 - y1) - 1e-6


def near_edge(rect, polygon):
    x1, y1, x2, y2 = rect
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ax == bx and min(ay, by) - EDGE_UM <= y1 and y2 <= max(ay, by) + EDGE_UM:
            if abs(x1 - ax) <= EDGE_UM or abs(x2 - ax) <= EDGE_UM:
                return True
        if ay == by and min(ax, bx) - EDGE_UM <= x1 and x2 <= max(ax, bx) + EDGE_UM:
            if abs(y1 - ay) <= EDGE_UM or abs(y2 - ay) <= EDGE_UM:
                return True
    return False


def check_abstract(lef_path, def_path, netlist_path, lib_paths, failures):
    polygon = die_polygon(def_path)
    outline = slabs(polygon)
    size, pins, obstructions = read_lef(lef_path, "sra")
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    box = (max(xs) - min(xs), max(ys) - min(ys))
    if abs(size[0] - box[0]) > 1e-3 or abs(size[1] - box[1]) > 1e-3:
        failures.append(f"LEF: size {size[0]} x {size[1]} um, the die's bounding box {box[0]} x {box[1]} um")
    outside = [(layer, rect) for layer, rect in obstructions if not inside_outline(rect, outline)]
    for layer, rect in outside[:5]:
        failures.append(f"LEF: obstruction on {layer} {rect} reaches outside the die outline")
    if len(outside) > 5:
        failures.append(f"LEF: {len(outside) - 5} more obstructions reach outside the die outline")
    signal = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    supply = {name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")}
    if not supply:
        failures.append("LEF: no supply pin")
    off_edge = [name for name in sorted(signal)
                if not pins[name][1] or not all(inside_outline(rect, outline) and near_edge(rect, polygon)
                                                for _, rect in pins[name][1])]
    for name in off_edge[:5]:
        failures.append(f"LEF: pin {name} does not lie on the die outline's edge")
    by_layer = {}
    for layer, rect in obstructions:
        by_layer.setdefault(layer, []).append(rect)
    blocked = []
    for name in sorted(signal):
        for layer, rect in pins[name][1]:
            gap = nearest_edge_gap(rect, polygon, REACH_UM)
            zones = [rect] + ([gap] if gap else [])
            if any(min(z[2], o[2]) > max(z[0], o[0]) + 1e-9 and min(z[3], o[3]) > max(z[1], o[1]) + 1e-9
                   for z in zones for o in by_layer.get(layer, [])):
                blocked.append(name)
                break
    for name in blocked[:5]:
        failures.append(f"LEF: pin {name} is covered by an obstruction on its layer, or cut off from the edge")
    if len(blocked) > 5:
        failures.append(f"LEF: {len(blocked) - 5} more pins are covered or cut off from the edge")
    netlist = netlist_ports(netlist_path, "sra")
    views = {"LEF": signal, "netlist": netlist}
    for path in lib_paths:
        views[path.rsplit("/", 1)[-1]] = liberty_ports(path, "sra")
    for name, ports in views.items():
        if ports != netlist:
            extra = sorted(ports - netlist)[:4]
            missing = sorted(netlist - ports)[:4]
            failures.append(f"{name}: ports differ from the netlist's, extra {extra}, missing {missing}")
    return (f"abstract: {len(signal)} signal pins and {len(supply)} supply pins, {len(obstructions)} obstructions, "
            f"{len(signal) - len(blocked)} signal pins open to the edge; "
            f"{len(views) - 1} views name the netlist's {len(netlist)} ports")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--case", nargs=3, action="append", default=[], metavar=("NAME", "FLAT", "VIEW"),
                        help="mode and corner, the flat session's port slack and the view's")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--skip-port", action="append", default=[], help="a clock port, whose own slack means nothing")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--pending", help="list of open items, whose view rows excuse a difference")
    args = parser.parse_args()
    if not args.case and not args.lef:
        parser.error("nothing to check")

    failures = []
    excused = []
    try:
        pending = pending_views(args.pending) if args.pending else {}
        for name, flat, view in args.case:
            found, summary = compare(name, flat, view, args.tolerance, set(args.skip_port), pending, excused)
            failures += found
            print(summary)
        for key in sorted(set(pending) - {key for key, _ in excused}):
            failures.append(f"pending row {key} matches no difference")
        if args.lef:
            if not (args.def_path and args.netlist):
                parser.error("--lef needs --def and --netlist")
            print(check_abstract(args.lef, args.def_path, args.netlist, args.lib, failures))
    except (Unreadable, ValueError) as error:
        print(f"view check cannot run: {error}")
        sys.exit(2)
    for key, text in excused:
        print(f"PENDING {text} ({key})")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        print(f"view check: {len(failures)} differences")
        sys.exit(1)
    if excused:
        print(f"view check: the views agree with the layout (tolerance {args.tolerance} ps), "
              f"but for {len(excused)} pending differences")
        return
    print(f"view check: the views agree with the layout (tolerance {args.tolerance} ps)")


if __name__ == "__main__":
    main()
