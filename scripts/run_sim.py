#!/usr/bin/env python3
"""Run one testbench in the project's simulator, taken from $SIM, and judge it by its summary line.

Exit 0 when the run ends cleanly and prints its summary, 1 when it prints its summary and fails,
and 2 when it cannot run or ends without a summary.
"""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time


def quiet_cpus(count):
    # the simulator sizes its thread pool from the CPU affinity, so the run is held to the least
    # busy cores of those allowed
    allowed = sorted(os.sched_getaffinity(0))
    if len(allowed) <= count:
        return allowed

    def busy():
        times = {}
        with open("/proc/stat") as handle:
            for line in handle:
                match = re.match(r"cpu(\d+)\s+(.*)", line)
                if match:
                    values = [int(value) for value in match.group(2).split()]
                    times[int(match.group(1))] = (sum(values) - values[3] - values[4], sum(values))
        return times

    before = busy()
    time.sleep(0.3)
    after = busy()
    load = {}
    for cpu in allowed:
        work = after[cpu][0] - before[cpu][0]
        total = max(1, after[cpu][1] - before[cpu][1])
        load[cpu] = work / total
    return sorted(sorted(allowed, key=lambda cpu: load[cpu])[:count])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--summary", required=True, help="pattern of the testbench's closing line")
    parser.add_argument("--prefix", help="testbench lines to echo, by their first word")
    parser.add_argument("--rtl", help="design description whose RTL files come first")
    parser.add_argument("--rtl-from", help="folder that replaces rtl/ in those files")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        print("run_sim: cannot run: SIM is not set (tools/tools.mk defines it)")
        return 2

    files = []
    if args.rtl:
        with open(args.rtl) as handle:
            design = json.load(handle)
        for name in design["files"]:
            if args.rtl_from and name.startswith("rtl/"):
                name = os.path.join(args.rtl_from, name[len("rtl/"):])
            files.append(name)
    files += args.files
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        print(f"run_sim: cannot run: missing {' '.join(missing)}")
        return 2

    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    file_list = args.log + ".f"
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = simulator + ["-f", file_list, "--top", args.top] + args.plusargs

    cpus = quiet_cpus(args.threads)
    start = time.monotonic()
    try:
        with open(args.log, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    preexec_fn=lambda: os.sched_setaffinity(0, cpus))
        code = result.returncode
    except subprocess.TimeoutExpired:
        print(f"run_sim: cannot run: no end after {args.timeout} s, see {args.log}")
        return 2
    except OSError as error:
        print(f"run_sim: cannot run: {error}")
        return 2
    seconds = time.monotonic() - start

    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()[1:]
    summary = [line for line in lines if re.search(args.summary, line)]
    for line in lines:
        if args.prefix and line.startswith(args.prefix):
            print(line)
    print(f"run_sim: {args.top} ran {seconds:.1f} s on {len(cpus)} cores, exit {code}, log {args.log}")

    if not summary:
        for line in lines[-15:]:
            print(f"  {line}")
        print(f"run_sim: cannot run: {args.top} printed no summary")
        return 2
    if code != 0:
        print(f"run_sim: FAIL {args.top}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
