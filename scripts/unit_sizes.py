#!/usr/bin/env python3
"""Cells and flops of the synthesized sra netlist by unit."""
import argparse
import re
import sys
from collections import defaultdict

UNITS = [
    ("sorter", r"u_sorter\.|u_sorter_clock\.|sorter_count_q\["),
    ("reducer", r"u_reducer\.|u_reducer_clock\.|reducer_count_q\["),
    ("candidate queue", r"u_candidate_queue\."),
    ("landing FIFO", r"u_spill_manager\.(g_land\[|land_count_q|read_at_q|write_at_q|head_mask_q|head_count_q)"),
    ("spill manager", r"u_spill_manager\.|u_spill_clock\."),
    ("vertex table", r"u_vertex_table\."),
    ("gain lanes", r"gain_lanes\[|u_gain_clock\.|u_batch_end_gate\.|batch_end_stages\["),
    ("best candidate", r"u_vertex_best\."),
    ("result packer", r"u_result_packer\."),
    ("registers and counters", r"u_csr_regs\.|u_csr_counters\.|u_csr_clock\.|csr_clk_en_q"),
    ("memory BIST", r"u_mbist_ctrl\.|block_idle_q|hold_settled_q|record_next_q\[|record_in_batch_q"),
    ("chunk builder", r"u_chunk_builder\."),
    ("record ingress", r"u_rec_ingress\."),
    ("descriptor ingress", r"u_desc_ingress\."),
    ("reset pipes and stall", r"u_core_reset|u_csr_reset|stall_q"),
]
PORTS = [
    ("record ingress", r"rec_"),
    ("descriptor ingress", r"desc_"),
    ("result packer", r"res_"),
    ("registers and counters", r"csr_(?!clk_en$|rst_n$)"),
    ("memory BIST", r"mbist_"),
]
INVERTERS = "flop output inverters"
OTHER = "other"

NAMES = [name for name, _ in UNITS]
BIT = {name: 1 << index for index, name in enumerate(NAMES)}

# the FIFO's read multiplexer feeds the spill manager's take register but is the FIFO's own logic
READ_SIDE = {BIT["landing FIFO"]}

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "L", "H", "rd_out"}
FLOP = re.compile(r"^DFF")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
INVERTER = re.compile(r"^INVx")
ANONYMOUS = re.compile(r"^_\d+_$")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-FxXzZ]+$")

INSTANCE = re.compile(r"^([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^(input|output|wire)\b\s*(.*)$", re.S)
RANGE = re.compile(r"^\[(\d+):(\d+)\]\s*(\S+)$")


class NetlistError(Exception):
    pass


def unit_of(name, table):
    for unit, pattern in table:
        if re.match(pattern, name):
            return unit
    return None


def single(bits):
    return bits != 0 and bits & (bits - 1) == 0


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in text.strip("{} ").split(",")]
    else:
        parts = [text]
    return [part for part in parts if part and not CONSTANT.match(part)]


def read_netlist(path):
    with open(path) as handle:
        source = handle.read()
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    header = re.search(r"^module\s+sra\s*\(", source, flags=re.M)
    if not header:
        raise NetlistError(f"{path}: no module sra")
    start = source.find(");", header.end())
    end = source.rfind("\nendmodule")
    if start < 0 or end < start:
        raise NetlistError(f"{path}: module sra has no end")

    ports = {}
    cells = []
    for statement in source[start + 2:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue

        declaration = DECLARATION.match(statement)
        if declaration:
            kind, rest = declaration.groups()
            if kind == "wire":
                continue
            bus = RANGE.match(rest)
            if bus:
                high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = kind
            else:
                ports[rest] = kind
            continue

        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path}: unparsed statement: {statement[:80]}")
        cell_type, name, pins = instance.groups()
        connections = CONNECTION.findall(pins)
        if not connections:
            raise NetlistError(f"{path}: instance {name} has no connections")
        inputs, outputs = [], []
        for pin, nets in connections:
            (outputs if pin in OUTPUT_PINS else inputs).extend(nets_of(nets))
        cells.append((cell_type, name.lstrip("\\"), inputs, outputs))

    if not cells:
        raise NetlistError(f"{path}: no instances")
    return ports, cells


def classify(ports, cells):
    driver = {}
    readers = defaultdict(list)
    for index, (_, name, inputs, outputs) in enumerate(cells):
        for net in outputs:
            if net in driver:
                raise NetlistError(f"net {net} has two drivers")
            driver[net] = index
        for net in inputs:
            readers[net].append(index)

    # named instances
    boundary = [bool(FLOP.match(kind) or GATE.match(kind) or MACRO.match(kind)) for kind, _, _, _ in cells]
    label = [0] * len(cells)
    for index, (_, name, _, _) in enumerate(cells):
        if ANONYMOUS.match(name):
            if boundary[index]:
                raise NetlistError(f"register {name} has no unit in its name")
            continue
        unit = unit_of(name, UNITS)
        if unit is None:
            raise NetlistError(f"instance {name} matches no unit")
        label[index] = BIT[unit]
    port_label = {port: BIT.get(unit_of(port, PORTS), 0) for port in ports}

    # logic in order from the registers' outputs
    logic = [index for index in range(len(cells)) if not boundary[index]]
    waiting = {}
    for index in logic:
        waiting[index] = sum(1 for net in cells[index][2] if net in driver and not boundary[driver[net]])
    order = [index for index in logic if waiting[index] == 0]
    for index in order:
        for net in cells[index][3]:
            for reader in readers[net]:
                if not boundary[reader]:
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        order.append(reader)
    if len(order) != len(logic):
        raise NetlistError(f"combinational loop through {len(logic) - len(order)} cells")

    # units read and units fed
    fanin = [0] * len(cells)
    for index in order:
        for net in cells[index][2]:
            if net in driver:
                source = driver[net]
                fanin[index] |= label[source] if boundary[source] else fanin[source]
            else:
                fanin[index] |= port_label.get(net, 0)
    fanout = [0] * len(cells)
    for index in reversed(order):
        for net in cells[index][3]:
            if ports.get(net) == "output":
                fanout[index] |= port_label[net]
            for reader in readers[net]:
                fanout[index] |= label[reader] if boundary[reader] else fanout[reader]

    units = []
    for index, (kind, _, inputs, _) in enumerate(cells):
        if MACRO.match(kind):
            units.append(None)
        elif INVERTER.match(kind) and len(inputs) == 1 and inputs[0] in driver \
                and FLOP.match(cells[driver[inputs[0]]][0]):
            units.append(INVERTERS)
        elif label[index]:
            units.append(NAMES[label[index].bit_length() - 1])
        else:
            bits = fanin[index]
            if bits not in READ_SIDE:
                bits = fanout[index]
                if not single(bits):
                    bits = fanout[index] & fanin[index]
                if not single(bits):
                    bits = fanin[index]
            units.append(NAMES[bits.bit_length() - 1] if single(bits) else OTHER)
    return units, fanin, fanout


def read_report(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("cells", "flops", "macros"):
                counts[words[0]] = int(words[1])
    missing = {"cells", "flops", "macros"} - counts.keys()
    if missing:
        raise NetlistError(f"{path}: no {', '.join(sorted(missing))} line")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--report", help="synthesis cell report to check the totals against")
    parser.add_argument("--list", metavar="UNIT", help="also list the cells counted to UNIT")
    args = parser.parse_args()

    try:
        ports, cells = read_netlist(args.netlist)
        units, fanin, fanout = classify(ports, cells)
        expected = read_report(args.report) if args.report else None
    except (OSError, ValueError, NetlistError) as error:
        print(f"unit_sizes: {error}", file=sys.stderr)
        return 1

    rows = defaultdict(lambda: [0, 0, 0])
    for (kind, _, _, _), unit in zip(cells, units):
        if unit is None:
            continue
        rows[unit][0] += 1
        rows[unit][1] += 1 if FLOP.match(kind) else 0
        rows[unit][2] += 1 if GATE.match(kind) else 0
    macros = units.count(None)

    print(f"{'unit':24} {'cells':>8} {'flops':>7} {'gates':>6}")
    for unit in NAMES + [INVERTERS, OTHER]:
        cell_count, flop_count, gate_count = rows[unit]
        print(f"{unit:24} {cell_count:8} {flop_count:7} {gate_count:6}")
    total_cells = sum(row[0] for row in rows.values())
    total_flops = sum(row[1] for row in rows.values())
    print(f"{'total':24} {total_cells:8} {total_flops:7}")
    print(f"{'macros':24} {macros:8}")

    if args.list:
        for index, unit in enumerate(units):
            if unit == args.list:
                described = [",".join(n for n in NAMES if bits & BIT[n]) or "-" for bits in (fanin[index], fanout[index])]
                print(f"{cells[index][1]} {cells[index][0]} reads {described[0]} feeds {described[1]}")

    if expected:
        found = {"cells": total_cells, "flops": total_flops, "macros": macros}
        wrong = [name for name in found if found[name] != expected[name]]
        for name in wrong:
            print(f"unit_sizes: the units hold {found[name]} {name}, the report {expected[name]}", file=sys.stderr)
        if wrong:
            return 1
        print("totals match the report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
