#!/usr/bin/env python3
"""Threshold flavour share, clock-gated flop share and SRAM enable sanity of a placed DEF."""
import argparse
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
MACRO = re.compile(r"^fakeram")


class CheckError(Exception):
    pass


def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        raise CheckError("no LEF pins read")
    return directions


def def_statements(handle, section):
    # yields the statements of one DEF section, each joined onto one line
    inside = False
    text = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    if inside:
        raise CheckError(f"DEF section {section} has no end")
    raise CheckError(f"DEF has no {section} section")


def read_def(path):
    masters = {}
    nets = {}
    with open(path) as handle:
        for statement in def_statements(handle, "COMPONENTS"):
            words = statement.split()
            if words[0] != "-" or len(words) < 3:
                raise CheckError(f"unparsed component: {statement[:80]}")
            masters[words[1]] = words[2]
        for statement in def_statements(handle, "NETS"):
            words = statement.split()
            if words[0] != "-":
                raise CheckError(f"unparsed net: {statement[:80]}")
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets[words[1]] = terminals
    if not masters or not nets:
        raise CheckError("DEF holds no components or no nets")
    return masters, nets


class Netlist:
    def __init__(self, masters, nets, directions, inputs):
        self.masters = masters
        self.nets = nets
        self.directions = directions
        self.net_of = {}
        self.driver = {}
        for name, terminals in nets.items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = name
                if instance == "PIN":
                    if pin in inputs:
                        self.driver[name] = ("PIN", pin)
                elif self.direction(instance, pin) == "OUTPUT":
                    self.driver[name] = (instance, pin)

    def direction(self, instance, pin):
        master = self.masters.get(instance)
        if master is None:
            raise CheckError(f"net terminal on unknown instance {instance}")
        pins = self.directions.get(master)
        if pins is None:
            raise CheckError(f"no LEF for {master}")
        return pins.get(pin)

    def input_net(self, instance):
        for pin, direction in self.directions[self.masters[instance]].items():
            if direction == "INPUT":
                return self.net_of.get((instance, pin))
        return None

    def trace(self, net):
        """Follow a net back through buffers and inverters: (driver master or port, pin, inversions)."""
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return None, None, inversions
            instance, pin = source
            if instance == "PIN":
                return "port " + pin, pin, inversions
            master = self.masters[instance]
            if BUFFER.match(master):
                net = self.input_net(instance)
            elif INVERTER.match(master):
                inversions += 1
                net = self.input_net(instance)
            else:
                return master, pin, inversions
        return None, None, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-max", type=float, default=25.0)
    parser.add_argument("--gated-min", type=float, default=92.0)
    parser.add_argument("--macros", type=int, default=20)
    args = parser.parse_args()

    try:
        directions = read_lef_pins(args.lef)
        inputs = set()
        with open(args.def_file) as handle:
            for statement in def_statements(handle, "PINS"):
                match = re.match(r"-\s+(\S+)\s+.*\+\s*DIRECTION\s+(\w+)", statement)
                if not match:
                    raise CheckError(f"unparsed pin: {statement[:80]}")
                if match.group(2) == "INPUT":
                    inputs.add(match.group(1))
        if not inputs:
            raise CheckError("no input ports read")
        masters, nets = read_def(args.def_file)
        netlist = Netlist(masters, nets, directions, inputs)

        # threshold flavour
        flavours = defaultdict(int)
        physical = 0
        for master in masters.values():
            if MACRO.match(master):
                continue
            if PHYSICAL.match(master):
                physical += 1
                continue
            match = FLAVOUR.search(master)
            if not match:
                raise CheckError(f"cell {master} of no known flavour")
            flavours[match.group(1)] += 1
        cells = sum(flavours.values())
        if cells == 0:
            raise CheckError("no standard cells found")
        slvt = 100.0 * flavours["SL"] / cells

        # clock gating
        gated = 0
        flops = 0
        ungated = defaultdict(int)
        for instance, master in masters.items():
            if not FLOP.match(master):
                continue
            flops += 1
            source, pin, _ = netlist.trace(netlist.net_of.get((instance, "CLK")))
            if source is not None and GATE.match(source) and pin == "GCLK":
                gated += 1
            else:
                ungated[source or "nothing"] += 1
        if flops == 0:
            raise CheckError("no flops found")
        gated_share = 100.0 * gated / flops

        # macro enables
        macros = 0
        stuck = []
        enables = defaultdict(int)
        for instance, master in sorted(masters.items()):
            if not MACRO.match(master):
                continue
            macros += 1
            source, pin, inversions = netlist.trace(netlist.net_of.get((instance, "ce_in")))
            high = (source is not None and ((source.startswith("TIEHI") and inversions % 2 == 0)
                                             or (source.startswith("TIELO") and inversions % 2 == 1)))
            enables[re.sub(r"x[0-9p]+(DC)?_ASAP7", "_ASAP7", source or "nothing")] += 1
            if source is None or high:
                stuck.append(f"{instance} ce_in from {source or 'nothing'}")
    except (CheckError, OSError) as error:
        print(f"placed_shares: cannot run: {error}")
        return 2

    print(f"{'figure':44} {'value':>10}  limit")
    print(f"{'standard cells, taps excluded':44} {cells:>10}")
    print(f"{'taps and other physical cells':44} {physical:>10}")
    print(f"{'LVT cells':44} {flavours['L']:>10}")
    print(f"{'RVT cells':44} {flavours['R']:>10}")
    print(f"{'SLVT cells':44} {flavours['SL']:>10}")
    print(f"{'SLVT share (%)':44} {slvt:>10.2f}  at most {args.slvt_max:g}")
    print(f"{'flops':44} {flops:>10}")
    print(f"{'flops behind a clock gate':44} {gated:>10}")
    print(f"{'clock-gated share (%)':44} {gated_share:>10.2f}  at least {args.gated_min:g}")
    for source, count in sorted(ungated.items()):
        print(f"{'  clock from ' + source:44} {count:>10}")
    print(f"{'SRAM macros':44} {macros:>10}  exactly {args.macros}")
    for source, count in sorted(enables.items()):
        print(f"{'  ce_in from ' + source:44} {count:>10}")
    print(f"{'macros whose ce_in cannot go low':44} {len(stuck):>10}  none")
    for line in stuck:
        print(f"  {line}")

    failures = []
    if slvt > args.slvt_max:
        failures.append(f"SLVT share {slvt:.2f}% is above {args.slvt_max:g}%")
    if gated_share < args.gated_min:
        failures.append(f"clock-gated share {gated_share:.2f}% is below {args.gated_min:g}%")
    if macros != args.macros:
        failures.append(f"{macros} SRAM macros, {args.macros} expected")
    if stuck:
        failures.append(f"{len(stuck)} macros have a ce_in that cannot go low")
    for failure in failures:
        print(f"placed_shares: FAIL {failure}")
    if failures:
        return 1
    print("placed_shares: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
