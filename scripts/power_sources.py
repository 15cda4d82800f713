#!/usr/bin/env python3
# ==============================================================================
# power_sources.py - supply feed points under an assumed M8 grid
# ==============================================================================

import argparse
import re
import sys


def strap_lines(def_path, layer):
    """Vertical straps of each supply net on a layer, as (x, y0, y1) in um."""
    units = 1000.0
    straps = {}
    net = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            elif inside:
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(r"\b%s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % layer, line)
                if shape and net:
                    x0, y0, x1, y1 = (int(value) / units for value in shape.groups())
                    if x0 == x1:
                        straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=25.0, help="pitch of each net's M8 lines, um")
    parser.add_argument("--offset", type=float, nargs=2, metavar=("VDD", "VSS"), default=(12.5, 25.0),
                        help="height of each net's first M8 line, um")
    args = parser.parse_args()

    straps = strap_lines(args.def_file, args.layer)
    for index, net in enumerate(("VDD", "VSS")):
        if net not in straps:
            sys.exit(f"{args.def_file}: no {args.layer} straps of {net}")
        points = []
        for x, y0, y1 in sorted(straps[net]):
            y = args.offset[index]
            while y <= y1:
                if y >= y0:
                    points.append(f'["{args.layer}", {x:.3f}, {y:.3f}]')
                y += args.pitch
        print(f"# {len(points)} points on {len(straps[net])} straps", file=sys.stderr)
        print(f"sources.{net} = [\n    " + ",\n    ".join(points) + ",\n]")


if __name__ == "__main__":
    main()
