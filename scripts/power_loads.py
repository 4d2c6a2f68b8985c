#!/usr/bin/env python3
"""Standard-cell power of the routed block at idle, quarter, full and peak load, from testbench activity."""
import argparse
import glob
import gzip
import os
import re
import shlex
import subprocess
import sys
import time

PERIOD_PS = 714
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
SCOPE = "power_tb.dut"

# window: first cycle, length in cycles, bounds of the records per cycle that make it that load
WINDOWS = {
    "idle": (200, 2000, 0.0, 0.0),
    "quarter": (4800, 3000, 1.8, 2.2),
    "full": (1600, 2000, 7.5, 8.0),
    "peak": (1120, 3400, 7.5, 8.0),
}
# the peak window is the line-rate stream of the peak case, whose spilled vertices keep the returns busy
LOADS = {"idle": "idle", "quarter": "quarter", "full": "full", "peak": "full"}

LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
MACRO_LIBRARIES = ["fakeram7_128x64.lib", "fakeram_256x128.lib"]
MACRO_MODELS = ["tb/models/sram_fault.sv", "tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x128.sv"]
MACRO = re.compile(r"^fakeram")
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


class CannotRun(Exception):
    pass


def say(text):
    print(f"power_loads: {text}", flush=True)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


# netlist

def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        raise CannotRun(f"{path} holds no module")
    body = text[text.index(";", header.end()) + 1:]

    ports = []
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                raise CannotRun(f"{path}: cannot read the declaration '{statement[:80]}'")
            high, low, name = match.groups()
            if high is None:
                ports.append(unescape(name))
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.append(f"{unescape(name)}[{bit}]")
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            raise CannotRun(f"{path}: assign statements are not read ('{statement[:80]}')")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CannotRun(f"{path}: cannot read the statement '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [part.strip() for part in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if ":" in bit:
                        raise CannotRun(f"{path}: part select in a concatenation of {name}")
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit)
            elif net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    if not instances:
        raise CannotRun(f"{path} holds no instances")
    return ports, instances


# activity

def read_saif(path, scope):
    wanted = scope.split(".")
    stack = []
    nets = {}
    duration = timescale = None
    net_line = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG \d+\))?\)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("(INSTANCE "):
                stack.append(line.split(None, 1)[1])
            elif line in ("(NET", "(PORT", "(SAIFILE"):
                stack.append(line[1:])
            elif line == ")":
                if not stack:
                    raise CannotRun(f"{path} line {number}: unbalanced")
                stack.pop()
            elif line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE "):
                timescale = line[len("(TIMESCALE "):].rstrip(")").replace(" ", "")
            elif re.match(r"^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b.*\)$", line):
                pass
            else:
                match = net_line.match(line)
                if not match:
                    raise CannotRun(f"{path} line {number}: cannot read '{line[:80]}'")
                if [re.sub(r"\\(.)", r"\1", name) for name in stack[1:-1]] == wanted:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    nets[name] = tuple(int(value) for value in match.groups()[1:])
    if stack:
        raise CannotRun(f"{path} ends inside {' '.join(stack)}")
    if duration is None or timescale != "1ps":
        raise CannotRun(f"{path}: duration {duration}, timescale {timescale}, 1ps expected")
    if not nets:
        raise CannotRun(f"{path} holds no nets under {scope}")
    return duration, nets


def saif_name(name):
    if re.search(r"[\s()/]", name):
        raise CannotRun(f"the name '{name}' cannot be written to SAIF")
    return name


def write_pin_saif(path, duration, nets, ports, instances):
    # the power tool annotates pins, not nets, so every pin takes the activity of its net
    pins = 0
    missing = []

    def entry(pin, net):
        values = nets.get(net)
        if values is None:
            missing.append(net)
            return ""
        return f"({saif_name(pin)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))\n"

    with open(path, "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                  f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for part in SCOPE.split("."):
            out.write(f"(INSTANCE {part}\n")
        out.write("(NET\n")
        for port in ports:
            line = entry(port, port)
            pins += bool(line)
            out.write(line)
        out.write(")\n")
        for name, (cell, connections) in instances.items():
            out.write(f"(INSTANCE {saif_name(name)}\n(NET\n")
            for pin, net in connections.items():
                line = entry(pin, net)
                pins += bool(line)
                out.write(line)
            out.write(")\n)\n")
        out.write(")\n" * (len(SCOPE.split(".")) + 1))
    if missing:
        raise CannotRun(f"{len(missing)} connections have no activity in the simulation, the first {missing[0]}")
    return pins


def active_macros(nets, instances):
    active = []
    macros = 0
    for name, (cell, connections) in instances.items():
        if not MACRO.match(cell):
            continue
        macros += 1
        for pin in ("clk", "ce_in"):
            net = connections.get(pin)
            if net is None or net not in nets:
                raise CannotRun(f"macro {name} has no activity on {pin}")
            high, unknown, toggles = nets[net][1:]
            if high or unknown or toggles:
                active.append(f"{name}/{pin} high {high} ps, unknown {unknown} ps, {toggles} toggles")
    if macros == 0:
        raise CannotRun("the netlist holds no macros")
    return macros, active


# simulation

def simulate(window, args, out_dir):
    start, cycles, lowest, highest = WINDOWS[window]
    saif = os.path.join(out_dir, f"{window}.saif")
    log = os.path.join(out_dir, f"{window}.log")
    for name in (saif, log):
        if os.path.exists(name):
            os.remove(name)
    activity = os.environ["SIM_ACTIVITY"].format(file=saif, scope=SCOPE, start=start * PERIOD_PS)
    environment = dict(os.environ, SIM=f"{os.environ.get('SIM', '')} {activity}")
    command = [sys.executable, "scripts/run_sim.py", "--threads", str(args.threads), "--timeout", str(args.sim_timeout),
               "--top", "power_tb", "--log", log, "--summary", "^power_tb: run:",
               "--files", os.path.join(args.results, "6_final.v"), args.cells, *MACRO_MODELS, "tests/power_tb.sv",
               "--plusargs", f"+load={LOADS[window]}", f"+start={start}", f"+cycles={cycles}",
               f"+cases={args.peak_cases if window == 'peak' else args.cases}"]
    began = time.monotonic()
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("run_sim:"):
            print(line)
    if result.returncode != 0:
        raise CannotRun(f"the {window} simulation did not end cleanly (run_sim exit {result.returncode}), see {log}")
    if not os.path.isfile(saif):
        raise CannotRun(f"the {window} simulation wrote no activity to {saif}")

    with open(log, errors="replace") as handle:
        text = handle.read()
    rate = re.search(r"^power_tb: window: ([\d.]+) records per cycle$", text, re.M)
    run = re.search(r"^power_tb: run: \d+ record beats, \d+ descriptor beats, (\d+) results, (\d+) wrong, (\d+) unknown$",
                    text, re.M)
    if not rate or not run:
        raise CannotRun(f"the {window} simulation log {log} lacks its window or run line")
    records = float(rate.group(1))
    results, wrong, unknown = (int(value) for value in run.groups())
    if wrong or unknown:
        raise CannotRun(f"the {window} run gave {wrong} wrong and {unknown} unknown results of {results}, "
                        "so its activity is not that of the design")
    if not lowest - 1e-9 <= records <= highest + 1e-9:
        raise CannotRun(f"the {window} window carried {records:.3f} records per cycle, {lowest} to {highest} expected")
    return saif, records, results, time.monotonic() - began


# power

def platform_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    libraries = []
    for flavour in FLAVOURS:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise CannotRun(f"{len(found)} TT Liberty files of {group} {flavour} in {folder}, one expected")
            libraries += found
    for name in MACRO_LIBRARIES:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise CannotRun(f"missing {path}")
        libraries.append(path)
    return libraries


def typical_sdc(source, target):
    # set_driving_cell names the slow library, which is not loaded here, so the cell is found by name instead
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as out:
        out.write(re.sub(r"(set_driving_cell\s.*?)-library\s+\S+\s+", r"\1", text))


def library_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", handle.read(), re.M))
    return cells


def run_power(args, out_dir, activities, pin_counts, instances):
    tool = shlex.split(os.environ["PNR"])
    libraries = platform_files()
    unknown = sorted({cell for cell, _ in instances.values()} - library_cells(libraries))
    if unknown:
        raise CannotRun(f"{len(unknown)} cell types have no TT Liberty view, the first {unknown[0]}")
    sdc = os.path.join(out_dir, "final_tt.sdc")
    typical_sdc(os.path.join(args.results, "6_final.sdc"), sdc)

    lines = [f"read_liberty {path}" for path in libraries]
    lines += ["", f"read_verilog {os.path.join(args.results, '6_final.v')}", "link_design sra", f"read_sdc {sdc}",
              f"read_spef {os.path.join(args.results, '6_final.spef')}"]
    reports = {}
    instance_reports = {window: os.path.join(out_dir, f"{window}.instances.txt") for window in ("full", "peak")}
    for window, saif in activities.items():
        reports[window] = (os.path.join(out_dir, f"{window}.annotation.txt"), os.path.join(out_dir, f"{window}.power.txt"))
        lines += ["", f"read_saif -scope {SCOPE.replace('.', '/')} {saif}",
                  f"report_activity_annotation > {reports[window][0]}",
                  f"report_power -digits 6 > {reports[window][1]}"]
        if window in instance_reports:
            lines.append(f"report_power -instances [get_cells *] -digits 9 > {instance_reports[window]}")
    script = os.path.join(out_dir, "power.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    log = os.path.join(out_dir, "power.log")
    for path in list(instance_reports.values()) + [path for paths in reports.values() for path in paths]:
        if os.path.exists(path):
            os.remove(path)
    began = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(tool + ["-threads", str(args.threads), script], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.power_timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the power run did not end within {args.power_timeout} s, see {log}")
    except OSError as error:
        raise CannotRun(f"the power run cannot start: {error}")
    seconds = time.monotonic() - began
    with open(log, errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        raise CannotRun(f"the power run failed (exit {result.returncode}), see {log}")
    unlinked = re.findall(r"^.*(?:neither a module nor a library cell|empty box|black box).*$", text, re.M)
    if unlinked:
        raise CannotRun(f"the power run did not link the whole netlist: {unlinked[0]}")

    figures = {}
    for window, (annotation, report) in reports.items():
        figures[window] = read_power_report(report)
        annotated = read_annotation(annotation)
        if annotated != pin_counts[window]:
            raise CannotRun(f"{annotated} pins of the {window} window were annotated, {pin_counts[window]} written")
    instance_power = {window: read_instance_report(path) for window, path in instance_reports.items() if window in reports}
    return figures, instance_power, seconds


def read_power_report(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing power report {path}")
    groups = {}
    number = r"(-?[\d.]+(?:e[-+]?\d+)?)"
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"^(\w+)\s+{number}\s+{number}\s+{number}\s+{number}\b", line.strip())
            if match and match.group(1) in GROUPS:
                groups[match.group(1)] = float(match.group(5))
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        raise CannotRun(f"{path} lacks the rows {' '.join(missing)}")
    return groups


def read_annotation(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing annotation report {path}")
    with open(path) as handle:
        match = re.search(r"^saif\s+(\d+)$", handle.read(), re.M)
    if not match:
        raise CannotRun(f"{path} gives no count of annotated pins")
    return int(match.group(1))


def read_instance_report(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing instance report {path}")
    number = r"(-?[\d.]+(?:e[-+]?\d+)?)"
    powers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"^\s*{number}\s+{number}\s+{number}\s+{number}\s+(\S+)$", line)
            if match:
                powers[match.group(5).replace("\\", "")] = float(match.group(4))
    if not powers:
        raise CannotRun(f"{path} lists no instances")
    return powers


def milliwatts(watts):
    return f"{watts * 1e3:.3f} mW"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of 6_final.v, .spef and .sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", default="build/checks/cells/asap7_cells.v")
    parser.add_argument("--cases", default="tests/cases/workload")
    parser.add_argument("--peak-cases", default="tests/cases/peak")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sim-timeout", type=int, default=1800)
    parser.add_argument("--power-timeout", type=int, default=5400)
    parser.add_argument("--idle-from", choices=sorted(WINDOWS), default="idle",
                        help="window whose activity stands for idle, to see the check fail")
    args = parser.parse_args()

    try:
        unset = [name for name in ("SIM", "SIM_ACTIVITY", "PNR", "FLOW_HOME") if not os.environ.get(name, "").strip()]
        if unset:
            raise CannotRun(f"{' '.join(unset)} not set (tools/tools.mk defines the simulator and layout commands)")
        needed = [os.path.join(args.results, name) for name in ("6_final.v", "6_final.spef", "6_final.sdc")]
        needed += [args.cells, "tests/power_tb.sv", *MACRO_MODELS]
        needed += [os.path.join(folder, name) for folder in (args.cases, args.peak_cases)
                   for name in ("meta.hex", "rec.hex", "desc.hex", "expect.hex")]
        missing = [name for name in needed if not os.path.isfile(name)]
        if missing:
            raise CannotRun(f"missing {' '.join(missing)}")
        os.makedirs(args.out, exist_ok=True)

        began = time.monotonic()
        ports, instances = read_netlist(os.path.join(args.results, "6_final.v"))
        macro_count = sum(1 for cell, _ in instances.values() if MACRO.match(cell))
        say(f"{len(instances) - macro_count} standard cells and {macro_count} macros in {args.results}/6_final.v")

        # activity of each window
        sources = {}
        lengths = {}
        for window in ("full", "peak", "quarter", "idle"):
            if window == "idle" and args.idle_from != "idle":
                continue
            saif, records, results, seconds = simulate(window, args, args.out)
            sources[window] = saif
            start, cycles = WINDOWS[window][:2]
            say(f"{window} window cycles {start} to {start + cycles}, {records:.3f} records per cycle, "
                f"{results} results checked, simulated in {seconds:.0f} s")
            lengths[window] = WINDOWS[window][1]
        if args.idle_from != "idle":
            sources["idle"] = sources[args.idle_from]
            lengths["idle"] = lengths[args.idle_from]
            say(f"idle activity replaced by that of the {args.idle_from} window")

        # pin activity for the power tool
        activities = {}
        pin_counts = {}
        idle_nets = None
        for window, saif in sources.items():
            duration, nets = read_saif(saif, SCOPE)
            if duration != lengths[window] * PERIOD_PS:
                raise CannotRun(f"{saif} lasts {duration} ps, {lengths[window]} cycles of {PERIOD_PS} ps expected")
            activities[window] = os.path.join(args.out, f"{window}.pins.saif")
            pin_counts[window] = write_pin_saif(activities[window], duration, nets, ports, instances)
            if window == "idle":
                idle_nets = nets

        macros, active = active_macros(idle_nets, instances)
        for line in active[:6]:
            say(f"idle activity on macro pin {line}")

        figures, instance_power, seconds = run_power(args, args.out, activities, pin_counts, instances)
        say(f"power run took {seconds:.0f} s, log {args.out}/power.log")

        cell_power = {}
        for window in ("idle", "quarter", "full", "peak"):
            groups = figures[window]
            cell_power[window] = groups["Total"] - groups["Macro"]
            say(f"{window} standard-cell power {milliwatts(cell_power[window])} (sequential {milliwatts(groups['Sequential'])}, "
                f"combinational {milliwatts(groups['Combinational'])}, clock {milliwatts(groups['Clock'])}; "
                f"macros {milliwatts(groups['Macro'])} left out)")
        if cell_power["full"] <= 0:
            raise CannotRun("full-load standard-cell power is not positive")

        # per-instance figures of the full-load and peak windows, standard cells only
        for window in ("full", "peak"):
            table = os.path.join(args.out, f"{window}_instances.tsv")
            total = 0.0
            rows = 0
            with open(table, "w") as out:
                out.write("instance\ttotal_w\n")
                for name, (cell, _) in instances.items():
                    if MACRO.match(cell):
                        continue
                    if name not in instance_power[window]:
                        raise CannotRun(f"the {window} instance report lacks {name}")
                    out.write(f"{name}\t{instance_power[window][name]:.6e}\n")
                    total += instance_power[window][name]
                    rows += 1
            if abs(total - cell_power[window]) > 0.005 * cell_power[window]:
                raise CannotRun(f"the instances add up to {milliwatts(total)}, the {window} report gives "
                                f"{milliwatts(cell_power[window])}")
            say(f"{window} power of {rows} standard cells in {table}, adding up to {milliwatts(total)}")
        say(f"peak / full {cell_power['peak'] / cell_power['full']:.3f}")

        idle_share = cell_power["idle"] / cell_power["full"]
        quarter_share = cell_power["quarter"] / cell_power["full"]
        say(f"idle / full {idle_share:.3f}, limit {IDLE_LIMIT:.2f}")
        say(f"quarter / full {quarter_share:.3f}, limit {QUARTER_LIMIT:.2f}")
        say(f"macros with clk or ce_in active at idle: {len({line.split('/')[0] for line in active})} of {macros}")
        say(f"ran {time.monotonic() - began:.0f} s")
    except CannotRun as error:
        say(f"cannot run: {error}")
        return 2

    misses = []
    if idle_share > IDLE_LIMIT:
        misses.append(f"idle {100 * idle_share:.1f}% of full load, above {100 * IDLE_LIMIT:.0f}%")
    if quarter_share > QUARTER_LIMIT:
        misses.append(f"quarter load {100 * quarter_share:.1f}% of full load, above {100 * QUARTER_LIMIT:.0f}%")
    if active:
        misses.append(f"{len({line.split('/')[0] for line in active})} macros enabled or clocked at idle")
    if misses:
        say(f"FAIL {'; '.join(misses)}")
        return 1
    say(f"PASS idle {100 * idle_share:.1f}% and quarter load {100 * quarter_share:.1f}% of full load "
        f"({milliwatts(cell_power['full'])}), no macro enabled at idle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
