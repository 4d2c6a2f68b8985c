#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and compare them with the chain list of the flow."""
import argparse
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
from placed_shares import BUFFER, INVERTER, CheckError, read_lef_pins

SCAN_FLOP = re.compile(r"^SDF")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, directions):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+sra\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise CheckError(f"no module sra in {path}")
    instances = {}
    loads = defaultdict(list)
    for statement in body.group(1).split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "wire", "inout") or statement.lstrip().startswith("("):
            continue
        if words[0] == "assign":
            raise CheckError(f"assign statements are not handled: {statement.strip()[:80]}")
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"unparsed statement: {statement.strip()[:80]}")
        master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if master not in directions:
            raise CheckError(f"no LEF for {master}")
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction == "INPUT":
                loads[net].append((name, pin))
            elif direction is None:
                raise CheckError(f"pin {pin} of {master} is not in the LEF")
    return instances, loads


def output_net(instances, name):
    _, connections = instances[name]
    nets = [net for pin, net in connections.items() if pin in ("Y", "QN")]
    return nets[0] if nets else None


def hops(instances, loads, ports, net):
    """Scan inputs and scan output ports reached from a net through buffers and inverters."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            reached.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                reached.append(("flop", name, inversions))
            elif BUFFER.match(master) or INVERTER.match(master):
                following = output_net(instances, name)
                if following:
                    pending.append((following, inversions + bool(INVERTER.match(master))))
    return reached


def trace(instances, loads, chains):
    ports = {f"scan_out[{chain}]" for chain in range(chains)}
    traced = {}
    errors = []
    for chain in range(chains):
        members = []
        inversions = 0
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            reached = hops(instances, loads, ports, net)
            if len(reached) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in reached) or "nothing"
                errors.append(f"chain {chain}: after {len(members)} flops the chain reaches {what}")
                break
            kind, name, hop_inversions = reached[0]
            inversions += hop_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} ends at {name}")
                traced[chain] = (members, inversions % 2 == 1)
                break
            if name in visited:
                errors.append(f"chain {chain} loops at {name}")
                break
            visited.add(name)
            members.append(name)
            inversions += 1
            net = output_net(instances, name)
            if net is None:
                errors.append(f"chain {chain}: {name} has no output net")
                break
    on_chains = sum(len(members) for members, _ in traced.values())
    scan_flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master))
    if not errors and on_chains != scan_flops:
        errors.append(f"{scan_flops - on_chains} scan flops are on no chain")
    return traced, scan_flops, errors


def read_record(path):
    recorded = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) length (\d+) (inverts|keeps polarity)\s*$", line)
            if match:
                chain = int(match.group(1))
                recorded[chain] = (int(match.group(2)), match.group(3) == "inverts", [])
            elif line.startswith("  ") and chain is not None and line.strip():
                recorded[chain][2].append(plain(line))
            elif line.strip():
                raise CheckError(f"unparsed line in {path}: {line.strip()[:80]}")
    return recorded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--expect", required=True, help="chain lengths and polarities for the testbench")
    args = parser.parse_args()

    try:
        directions = read_lef_pins(args.lef)
        instances, loads = read_netlist(args.netlist, directions)
        recorded = read_record(args.record)
        if sorted(recorded) != list(range(args.chains)):
            raise CheckError(f"the chain list holds chains {sorted(recorded)[:4]}..., not 0 to {args.chains - 1}")
        for chain, (length, _, members) in recorded.items():
            if length != len(members):
                raise CheckError(f"chain {chain} is listed with length {length} but {len(members)} flops")
        traced, scan_flops, errors = trace(instances, loads, args.chains)
    except (CheckError, OSError) as error:
        print(f"scan_chains: cannot run: {error}")
        return 2

    # the testbench expects what the flow recorded, so that the shift also tests the record
    with open(args.expect, "w") as out:
        for chain in range(args.chains):
            length, inverts, _ = recorded[chain]
            out.write(f"{int(inverts):x}_{length:04x}\n")

    for chain in range(args.chains):
        length, inverts, members = recorded[chain]
        if chain not in traced:
            continue
        traced_members, traced_inverts = traced[chain]
        if len(traced_members) != length:
            errors.append(f"chain {chain}: {len(traced_members)} flops in the netlist, {length} recorded")
        elif traced_members != members:
            position = next(i for i, (a, b) in enumerate(zip(traced_members, members)) if a != b)
            errors.append(f"chain {chain}: flop {position} is {traced_members[position]} in the netlist, "
                          f"{members[position]} recorded")
        if traced_inverts != inverts:
            errors.append(f"chain {chain}: the netlist {'inverts' if traced_inverts else 'keeps polarity'}, "
                          f"the record says {'inverts' if inverts else 'keeps polarity'}")

    lengths = [len(members) for members, _ in traced.values()]
    inverting = sum(1 for _, inverts in traced.values() if inverts)
    print(f"scan_chains: {scan_flops} scan flops, {len(traced)} of {args.chains} chains traced from scan_in to scan_out")
    if lengths:
        print(f"scan_chains: traced lengths {min(lengths)} to {max(lengths)}, {inverting} chains invert, "
              f"{len(traced) - inverting} keep polarity")
    for error in errors[:40]:
        print(f"scan_chains: FAIL {error}")
    if len(errors) > 40:
        print(f"scan_chains: FAIL {len(errors) - 40} more")
    if errors:
        return 1
    print("scan_chains: the netlist matches the chain list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
