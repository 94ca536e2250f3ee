#!/usr/bin/env python3
"""Bump feed points of the top's supply nets, for the sign-off's static drop."""

import argparse
import re
import sys

PAD = 16.0
PITCH = 50.0
POINTS_Y = (-6.0, 0.0, 6.0)


def read_straps(def_file, layer):
    """Return {net: [(x, y_low, y_high)]} of the vertical stripes on a layer."""
    straps = {}
    units = None
    net = None
    in_special = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(r"\b" + layer + r" \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
                if wire and net:
                    x1, y1, x2, y2 = wire.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if x1 == x2:
                        straps.setdefault(net, []).append(
                            (int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    if units is None:
        sys.exit("bump_sources: no UNITS line in " + def_file)
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    straps = read_straps(args.def_file, args.layer)
    offsets = {"VDD": PITCH / 2, "VSS": PITCH}
    print("# Bump feed points, written by scripts/bump_sources.py from the routed top.")
    print("# 16 um pads on a 50 um grid a rail, VSS 25 um off VDD in x and y; each")
    print("# pad feeds every M9 strap of its net under it at three heights.")
    for net, offset in offsets.items():
        if net not in straps:
            sys.exit(f"bump_sources: no {args.layer} stripes of {net}")
        points = []
        y = offset
        while y <= args.height - PAD / 2:
            x = offset
            while x <= args.width - PAD / 2:
                for strap_x, low, high in straps[net]:
                    if abs(strap_x - x) <= PAD / 2:
                        for dy in POINTS_Y:
                            if low <= y + dy <= high:
                                points.append((strap_x, y + dy))
                x += PITCH
            y += PITCH
        if not points:
            sys.exit(f"bump_sources: no feed point of {net} lies under a pad")
        pads = len({(round(px / PITCH), round(py / PITCH)) for px, py in points})
        print(f"# {net}: {len(points)} points")
        entries = ", ".join(f'["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in points)
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()
