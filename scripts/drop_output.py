#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an internal wire."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(");") + 2
    header = text[:header_end]
    port = re.escape(args.port)
    stripped = re.sub(rf",\s*{port}\s*\)", ")", header, count=1)
    if stripped == header:
        stripped = re.sub(rf"\b{port}\s*,\s*", "", header, count=1)
    if stripped == header:
        sys.exit(f"drop_output: {args.port} is not in the port list of {args.netlist}")

    body, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port};", r"\1wire\2 " + args.port + ";",
                          text[header_end:], count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_output: no output declaration of {args.port} in {args.netlist}")

    with open(args.out, "w") as handle:
        handle.write(stripped + body)


if __name__ == "__main__":
    main()
