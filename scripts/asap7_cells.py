#!/usr/bin/env python3
"""Write one Verilog file of ASAP7 cell models for simulation, in every threshold flavour.

The kit ships models of the RVT cells only. The LVT and SLVT cells behave the same, so each
module is written again under their suffixes.
"""
import argparse
import os
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    texts = []
    for name in MODEL_FILES:
        path = os.path.join(args.models, name)
        if not os.path.isfile(path):
            sys.exit(f"asap7_cells: missing cell model {path}")
        with open(path) as handle:
            texts.append(handle.read())

    # UDPs are guarded by `ifdef in the kit's files, so repeating them is harmless
    suffix = re.compile(r"_ASAP7_75t_R\b")
    modules = 0
    with open(args.out, "w") as out:
        for flavour in FLAVOURS:
            for text in texts:
                body = suffix.sub(f"_ASAP7_75t_{flavour}", text)
                modules += len(re.findall(r"^\s*module\s", body, re.M))
                out.write(body)
                out.write("\n")
    if modules < 3 * 150:
        sys.exit(f"asap7_cells: only {modules} modules written")
    print(f"asap7_cells: {modules} modules in {args.out}")


if __name__ == "__main__":
    main()
