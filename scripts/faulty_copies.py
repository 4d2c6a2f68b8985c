#!/usr/bin/env python3
"""Faulty copies of design files, which the checks must reject, and the faulty macro model of the BIST check."""
import argparse
import os
import re
import shutil
import sys


class CopyError(Exception):
    pass


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise CopyError(f"{what}: the pattern matched {count} times, not once")
    return result


def reset_removed(args):
    # mbist_done keeps its reset term in the enable but loses its reset value
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.rtl):
        if name.endswith(".sv"):
            shutil.copy(os.path.join(args.rtl, name), args.out)
    path = os.path.join(args.out, "mbist_ctrl.sv")
    with open(path) as handle:
        text = handle.read()
    text = replace_once(text, r"(if \(reset \| reset_early\) begin\n)\s*mbist_done <= 1'b0;\n", r"\1",
                        "mbist_done reset")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"faulty_copies: {path} has no reset value for mbist_done")


def word_set_at_read(args):
    # a compaction adds the words that land in its bucket while it reads, but writes back over the
    # words of its start
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.rtl):
        if name.endswith(".sv"):
            shutil.copy(os.path.join(args.rtl, name), args.out)
    path = os.path.join(args.out, "spill_manager.sv")
    with open(path) as handle:
        text = handle.read()
    text = replace_once(text, r"^(\s*)pending_q <= pending_q & ~read_clear;\n",
                        r"\1if (job_q & ~job_drain_q & ~offer_q) begin\n"
                        r"\1  job_mask_q <= job_mask_q | used[job_bucket_q];\n"
                        r"\1  pending_q <= (pending_q | (used[job_bucket_q] & ~job_mask_q)) & ~read_clear;\n"
                        r"\1end else begin\n"
                        r"\1  pending_q <= pending_q & ~read_clear;\n"
                        r"\1end\n", "pending words")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"faulty_copies: {path} takes a compaction's words at its reads")


def recorded_chains(path):
    chains = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) ", line)
            if match:
                chain = int(match.group(1))
                chains[chain] = []
            elif line.strip() and chain is not None:
                chains[chain].append(line.strip().replace("\\", ""))
    return chains


def scan_input(text, name):
    """Span of the net on the SI pin of one instance."""
    start = re.search(r"(^|\s)\\?" + re.escape(name) + r"\s+\(", text, re.M)
    if not start:
        raise CopyError(f"no instance {name}")
    end = text.index(";", start.end())
    pin = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start.end(), end)
    if not pin:
        raise CopyError(f"{name} has no SI pin")
    return pin.start(1), pin.end(1)


def netlist_fault(args):
    with open(args.netlist) as handle:
        text = handle.read()
    chains = recorded_chains(args.record)
    first = chains[0][len(chains[0]) // 2]
    if args.kind == "cut":
        begin, end = scan_input(text, first)
        text = text[:begin] + "1'b0" + text[end:]
        print(f"faulty_copies: the scan input of {first} (chain 0, flop {len(chains[0]) // 2}) is tied low")
    else:
        second = chains[1][len(chains[1]) // 4]
        spans = sorted([scan_input(text, first), scan_input(text, second)])
        (begin_a, end_a), (begin_b, end_b) = spans
        net_a, net_b = text[begin_a:end_a], text[begin_b:end_b]
        text = text[:begin_a] + net_b + text[end_a:begin_b] + net_a + text[end_b:]
        print(f"faulty_copies: the scan inputs of {first} (chain 0) and {second} (chain 1) are swapped")
    with open(args.out, "w") as handle:
        handle.write(text)


def def_fault(args):
    with open(args.def_file) as handle:
        text = handle.read()

    # SLVT inverters, buffers and simple gates, enough to pass the share's limit at any size
    text, count = re.subn(r"^(    - \S+ (?:INV|BUF|AND|NAND|OR|NOR|XOR|XNOR)\w*)_ASAP7_75t_R ", r"\1_ASAP7_75t_SL ",
                          text, flags=re.M)
    if count == 0:
        raise CopyError("no RVT inverters, buffers or simple gates found")
    print(f"faulty_copies: {count} RVT inverters, buffers and simple gates made SLVT")

    # a tenth of the flops on the clock port, past their gates
    flops = re.findall(r"^    - (\S+) (?:SDFH|DFFHQN)\w* ", text, flags=re.M)
    moved = flops[::10]
    if not moved:
        raise CopyError("no flops found")
    nets_start = text.index("\nNETS ")
    head, nets = text[:nets_start], text[nets_start:]
    terminals = {f"( {name} CLK )" for name in moved}
    nets = re.sub(r"\( (\S+) CLK \)", lambda match: "" if match.group(0) in terminals else match.group(0), nets)
    nets = replace_once(nets, r"^(    - clk \( PIN clk \))", r"\1 " + " ".join(sorted(terminals)), "clock net")
    print(f"faulty_copies: {len(moved)} flops moved onto the clock port")

    # one macro enable tied high
    macro = re.search(r"^    - (\S+) fakeram7_128x64 ", head, flags=re.M)
    if not macro:
        raise CopyError("no fakeram7_128x64 found")
    macro = macro.group(1)
    nets = replace_once(nets, r"\( " + re.escape(macro) + r" ce_in \) ", "", "macro enable")
    nets = replace_once(nets, r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;\n"
                        f"    - fault_tie_high ( fault_tie H ) ( {macro} ce_in ) + USE SIGNAL ;", "net count")
    head = replace_once(head, r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;\n"
                        "    - fault_tie TIEHIx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;", "component count")
    print(f"faulty_copies: ce_in of {macro} is tied high")

    with open(args.out, "w") as handle:
        handle.write(head + nets)


def stuck_macro(args):
    with open(args.model) as handle:
        text = handle.read()
    text = replace_once(text, r"^(\s*rd_out <= memory\[addr_in\] \^ \{63'b0, [^;]*\});", r"\1 | (stuck ? 64'h20 : 64'h0);",
                        "read port")
    text = replace_once(text, r"^(\s*logic \[63:0\] memory \[128\];\n)",
                        "\\1\n"
                        "  // bit 5 of one instance reads as 1\n"
                        "  bit stuck;\n\n"
                        "  initial begin\n"
                        "    stuck = macro_access::claim_fault();\n"
                        "    if (stuck) $display(\"bist: bit 5 of %m is stuck at 1\");\n"
                        "  end\n", "memory declaration")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"faulty_copies: {args.out} has bit 5 stuck at 1 in one instance")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("reset-removed")
    command.add_argument("--rtl", default="rtl")
    command.add_argument("--out", required=True)
    command.set_defaults(run=reset_removed)

    command = commands.add_parser("word-set-at-read")
    command.add_argument("--rtl", default="rtl")
    command.add_argument("--out", required=True)
    command.set_defaults(run=word_set_at_read)

    command = commands.add_parser("scan-link")
    command.add_argument("--kind", choices=["cut", "swap"], required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--record", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=netlist_fault)

    command = commands.add_parser("shares")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=def_fault)

    command = commands.add_parser("stuck-macro")
    command.add_argument("--model", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=stuck_macro)

    args = parser.parse_args()
    try:
        args.run(args)
    except (CopyError, OSError, KeyError, IndexError) as error:
        print(f"faulty_copies: cannot make the copy: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
