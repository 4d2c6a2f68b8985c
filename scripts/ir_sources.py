#!/usr/bin/env python3
"""Write the bump source points of one rail as a voltage source file for analyze_power_grid."""
import argparse
import sys
import tomllib

PAD = 16.0


def bumps(points):
    """Group the points, in file order, into the pads that they lie under."""
    groups = []
    for point in points:
        if groups:
            group = groups[-1]
            xs = [x for x, _ in group] + [point[0]]
            ys = [y for _, y in group] + [point[1]]
            if max(xs) - min(xs) <= PAD and max(ys) - min(ys) <= PAD:
                group.append(point)
                continue
        groups.append([point])
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--toml", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--size", type=float, required=True, help="edge of each source square, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--bumps", type=int, help="keep only the first N bumps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.toml, "rb") as f:
            sources = tomllib.load(f)["power"]["sources"][args.net]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        sys.exit(f"ir_sources: no {args.net} sources in {args.toml}: {error}")

    points = []
    for entry in sources:
        if len(entry) != 3 or not all(isinstance(v, (int, float)) for v in entry[1:]):
            sys.exit(f"ir_sources: entry {entry} of {args.net} is not [layer, x, y]")
        if entry[0] != args.layer:
            sys.exit(f"ir_sources: {args.net} source on {entry[0]}, only {args.layer} is supported")
        points.append((float(entry[1]), float(entry[2])))
    if not points:
        sys.exit(f"ir_sources: {args.toml} lists no {args.net} source")

    groups = bumps(points)
    if args.bumps is not None:
        groups = groups[:args.bumps]
    with open(args.out, "w") as f:
        for group in groups:
            for x, y in group:
                f.write(f"{x:.3f},{y:.3f},{args.size:.3f},{args.voltage:.4f}\n")
    print(f"ir_sources: {args.net} {len(groups)} bumps {sum(len(g) for g in groups)} points")


if __name__ == "__main__":
    main()
