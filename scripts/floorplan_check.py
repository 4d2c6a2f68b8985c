#!/usr/bin/env python3
"""Hold a placed DEF of sra and the flow settings to the floorplan and scan rules."""
import argparse
import json
import re
import sys

UPRIGHT = {"N", "FN"}
CHANNEL = 6.0
NOTCH_SETBACK = 0.1
WEST = re.compile(r"^(clk|rst_n|csr_rst_n|csr_clk_en|scan_.*|mbist_.*)$")
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]


class Failures(list):
    def __init__(self, pending=()):
        super().__init__()
        self.pending = set(pending)
        self.listed = []

    def check(self, condition, message, key=None):
        if not condition:
            if key in self.pending:
                self.listed.append(f"{message} (listed as {key})")
            else:
                self.append(message)
        return condition


def pending_keys(path):
    keys = set()
    with open(path) as f:
        for line in f:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "pins": [], "supply": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    masters[name]["supply"].add(pin)
                elif words[0] == "RECT" and pin and pin not in masters[name]["supply"]:
                    masters[name]["pins"].append([float(v) for v in words[1:5]])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(lines, section):
    """Yield the statements ('- ... ;') of one DEF section as strings."""
    inside = False
    current = []
    for line in lines:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    raise ValueError(f"DEF section {section} is missing or not closed")


def read_def(path):
    with open(path) as f:
        lines = f.readlines()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wired": set()}
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(v) for v in re.findall(r"-?\d+", line)]
            design["die"] = list(zip(values[0::2], values[1::2]))
        elif line.startswith("ROW "):
            words = line.split()
            design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                   int(words[11])))
    for text in statements(lines, "COMPONENTS"):
        words = text.split()
        place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", text)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) for v in halo.groups()] if halo else None,
        }
    for text in statements(lines, "PINS"):
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            box = [int(v) for v in layer.groups()[1:]]
            if place.group(4) != "N":
                raise ValueError(f"pin {name} has orientation {place.group(4)}, only N is read")
            design["pins"][name] = (layer.group(1), (x + box[0], y + box[1], x + box[2], y + box[3]))
        else:
            design["pins"][name] = (None, None)
    for text in statements(lines, "NETS"):
        name = text.split()[1]
        head, _, tail = text.partition(" + ")
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", tail):
            design["wired"].add((name, layer))
    return design


def read_settings(path):
    settings = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def check_outline(design, outline, failures):
    dbu = design["dbu"]
    die = [(round(x / dbu, 4), round(y / dbu, 4)) for x, y in design["die"]]
    expected = list(zip(outline["die"][0::2], outline["die"][1::2]))
    failures.check(len(die) == 6, f"die has {len(die)} corners, the L needs 6")
    failures.check(sorted(die) == sorted(expected), f"die {die} is not the sized outline {expected}")
    width, height = outline["width"], outline["height"]
    failures.check(abs(width / height - 4 / 3) < 0.005, f"outline {width} x {height} is not 4:3")
    failures.check(abs((width - outline["notch_x"]) / width - 0.40) < 0.005, "notch is not 40% of the width")
    failures.check(abs((height - outline["notch_y"]) / height - 0.45) < 0.005, "notch is not 45% of the height")


def check_utilization(design, outline, masters, args, failures):
    dbu = design["dbu"]
    area = 0.0
    unplaced = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not failures.check(master is not None, f"{name}: no LEF for {component['master']}"):
            continue
        if component["status"] is None:
            unplaced.append(name)
        w, h = master["size"]
        area += w * h
    failures.check(not unplaced, f"{len(unplaced)} instances are not placed, such as {unplaced[:3]}")
    core = list(zip(outline["core"][0::2], outline["core"][1::2]))
    share = 100 * area / polygon_area(core)
    print(f"utilization {share:.2f}% of the L-shaped core ({polygon_area(core):.0f} um2)")
    failures.check(abs(outline["utilization"] - args.utilization) <= 0.5,
                   f"the cells start at {outline['utilization']}% of the outline, the plan at {args.utilization}%",
                   key="start_utilization")
    failures.check(args.utilization_min <= share <= args.utilization_max,
                   f"utilization {share:.2f}% outside {args.utilization_min} to {args.utilization_max}%")
    for site, x, y, _, count, step in design["rows"]:
        inside = any(_inside_box(box, (x / dbu, y / dbu)) and _inside_box(box, ((x + count * step) / dbu, y / dbu))
                     for box in _core_boxes(outline))
        failures.check(inside, f"row at {x} {y} lies outside the L-shaped core")


def _core_boxes(outline):
    m, w, h, nx, ny = outline["margin"], outline["width"], outline["height"], outline["notch_x"], outline["notch_y"]
    return [(m, m, w - m, ny - m), (m, m, nx - m, h - m)]


def _inside_box(box, point, slack=1e-6):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def macro_boxes(design, masters, failures):
    dbu = design["dbu"]
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        w, h = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = component["at"][0] / dbu, component["at"][1] / dbu
        boxes[name] = (x, y, x + w, y + h)
    failures.check(len(boxes) == 20, f"{len(boxes)} macros, the plan has 20")
    return boxes


def pin_side(master, orient):
    """Which edge of the placed macro carries its signal pins."""
    w, h = master["size"]
    west = all(r[0] <= 1e-6 for r in master["pins"])
    east = all(r[2] >= w - 1e-6 for r in master["pins"])
    if west == east:
        return None
    if orient == "N":
        return "west" if west else "east"
    if orient == "FN":
        return "east" if west else "west"
    return None


def check_macros(design, outline, masters, boxes, settings, failures):
    dbu = design["dbu"]
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    failures.check(halo > 0, "flow settings give no macro halo (MACRO_ROWS_HALO_X)")
    core = _core_boxes(outline)
    origin_x = min(row[1] for row in design["rows"])
    origin_y = min(row[2] for row in design["rows"])
    for name, box in boxes.items():
        component = design["components"][name]
        master = masters[component["master"]]
        failures.check(component["orient"] in UPRIGHT, f"{name} is turned ({component['orient']})")
        failures.check(component["status"] in ("FIXED", "FIRM"), f"{name} is not fixed")
        corners = [(box[0], box[1]), (box[2], box[1]), (box[0], box[3]), (box[2], box[3])]
        failures.check(any(all(_inside_box(c, p) for p in corners) for c in core),
                       f"{name} is not inside the L-shaped core")
        x, y = component["at"]
        failures.check((x - origin_x) % 54 == 0 and (y - origin_y) % 270 == 0,
                       f"{name} at {x} {y} is off the site grid")
        failures.check(component["halo"] is not None and min(component["halo"]) >= halo * dbu,
                       f"{name} has no keep-out of {halo} um")
        for site, rx, ry, _, count, step in design["rows"]:
            row = (rx / dbu, ry / dbu, (rx + count * step) / dbu, ry / dbu + 0.27)
            keep = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            if row[0] < keep[2] - 1e-6 and row[2] > keep[0] + 1e-6 and row[1] < keep[3] - 1e-6 and row[3] > keep[1] + 1e-6:
                failures.append(f"row at {rx} {ry} enters the keep-out of {name}")
                break

        side = pin_side(master, component["orient"])
        if not failures.check(side is not None, f"{name}: pins not on one vertical edge in {component['orient']}"):
            continue
        partner = None
        for other, other_box in boxes.items():
            if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            gap = other_box[0] - box[2] if side == "east" else box[0] - other_box[2]
            if -1e-6 < gap < 40 and (partner is None or gap < partner[1]):
                partner = (other, gap)
        if not failures.check(partner is not None, f"{name}: no macro across its pin channel"):
            continue
        other, gap = partner
        other_side = pin_side(masters[design["components"][other]["master"]], design["components"][other]["orient"])
        failures.check(other_side == ("west" if side == "east" else "east"),
                       f"{name}: {other} across its channel does not face it with its pins")
        failures.check(gap >= CHANNEL - 1e-6, f"{name}: pin channel of {gap:.3f} um, under {CHANNEL} um")
        failures.check({component["orient"], design["components"][other]["orient"]} == {"N", "FN"}
                       and abs(boxes[other][1] - box[1]) < 1e-6, f"{name} and {other} are not a mirrored pair")


def check_pins(design, outline, failures):
    dbu = design["dbu"]
    w, h, nx, ny = (round(outline[k] * dbu) for k in ("width", "height", "notch_x", "notch_y"))
    # notch pins stand back from the edge, since the router treats the notch as an obstruction
    setback = round(NOTCH_SETBACK * dbu)
    for name, (layer, box) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if not failures.check(box is not None, f"pin {name} is not placed"):
            continue
        failures.check(layer in SIGNAL_LAYERS, f"pin {name} is on {layer}, above M7")
        if name.startswith("rec_"):
            edge = box[3] == ny - setback and box[0] >= nx and box[2] <= w and box[1] < ny
            where = "the notch's horizontal inner edge"
        elif name.startswith("desc_"):
            edge = box[2] == nx - setback and box[1] >= ny and box[3] <= h and box[0] < nx
            where = "the notch's vertical inner edge"
        elif WEST.match(name):
            edge = box[0] == 0 and box[1] >= 0 and box[3] <= h
            where = "the west edge"
        elif name.startswith("res_") or name.startswith("csr_"):
            edge = box[1] == 0 and box[0] >= 0 and box[2] <= w
            where = "the south edge"
        else:
            edge = False
            where = "no edge of the plan"
        failures.check(edge, f"pin {name} at {box} is not on {where}")


def check_layers(design, settings, failures):
    for key in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        value = settings.get(key)
        failures.check(value in SIGNAL_LAYERS, f"flow setting {key} = {value}, signals stay on M1 to M7")
    for net, layer in sorted(design["wired"]):
        failures.check(layer in SIGNAL_LAYERS, f"net {net} is routed on {layer}")


def check_chains(design, chains, failures):
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, {}).get("master", "")
            if pin in ("QN", "Q", "Y") or (master.startswith("TIE")):
                driver[net] = (inst, master)
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    seen = set()
    lengths = []
    inverting = 0
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_out[{chain}]"))
        length = 0
        inverters = 0
        steps = 0
        while net is not None and steps < len(design["components"]):
            steps += 1
            if ("PIN", f"scan_in[{chain}]") in design["nets"].get(net, []):
                break
            inst, master = driver.get(net, (None, ""))
            if inst is None:
                net = None
            elif master.startswith("SDFH"):
                failures.check(inst not in seen, f"{inst} is in more than one chain")
                seen.add(inst)
                length += 1
                net = pin_net.get((inst, "SI"))
            elif re.match(r"^(BUF|INV|CKINV|HB)", master):
                inverters += "INV" in master
                net = pin_net.get((inst, "A"))
            else:
                net = None
        if failures.check(net is not None, f"chain {chain} does not lead from scan_out[{chain}] to scan_in[{chain}]"):
            lengths.append(length)
            inverting += (length + inverters) % 2
    if len(lengths) == chains:
        print(f"scan: {chains} chains of {min(lengths)} to {max(lengths)} flops, {inverting} of them inverting")
        failures.check(max(lengths) - min(lengths) <= 1, f"chains range from {min(lengths)} to {max(lengths)} flops")
    failures.check(seen == flops, f"{len(flops - seen)} scan flops are in no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-min", type=float, required=True)
    parser.add_argument("--utilization-max", type=float, required=True)
    parser.add_argument("--chains", type=int, default=0, help="stitched chains expected, 0 before stitching")
    parser.add_argument("--pending", help="list of open items whose faults are reported but not counted")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        with open(args.outline) as f:
            outline = json.load(f)
        settings = read_settings(args.config)
        pending = pending_keys(args.pending) if args.pending else set()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"floorplan check: cannot read the inputs: {error}")
        return 2

    failures = Failures(pending)
    check_outline(design, outline, failures)
    check_utilization(design, outline, masters, args, failures)
    boxes = macro_boxes(design, masters, failures)
    check_macros(design, outline, masters, boxes, settings, failures)
    check_pins(design, outline, failures)
    check_layers(design, settings, failures)
    if args.chains:
        check_chains(design, args.chains, failures)

    for message in failures[:40]:
        print(f"FAIL {message}")
    if len(failures) > 40:
        print(f"FAIL ... and {len(failures) - 40} more")
    for message in failures.listed:
        print(f"OPEN {message}")
    print(f"floorplan check: {'FAILED' if failures else 'passed'} ({len(failures)} faults, "
          f"{len(failures.listed)} listed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
