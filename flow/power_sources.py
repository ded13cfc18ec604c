#!/usr/bin/env python3
"""Writes the supply feed points of the chip's bump grid on the block's M9 mesh."""
import argparse
import re
import sys

BUMP_PITCH = 43.2        # um between bumps of one rail, two mesh periods
PAD_POINTS = (-5.4, 0.0, 5.4)   # feed points along the strap under one bump pad


def m9_straps(def_path):
    straps = {"VDD": [], "VSS": []}
    units = None
    net = None
    in_special = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    net = found.group(1)
                found = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if found and net in straps:
                    x1, y1, x2, y2 = (int(value) for value in found.groups())
                    if x1 != x2:
                        sys.exit(f"M9 strap of {net} at y {y1} is not vertical")
                    straps[net].append((x1, min(y1, y2), max(y1, y2)))
    if units is None:
        sys.exit(f"{def_path}: no UNITS line")
    for net, found in straps.items():
        if not found:
            sys.exit(f"{def_path}: no M9 strap of {net}")
    return {net: sorted({(x / units, y1 / units, y2 / units) for x, y1, y2 in found}) for net, found in straps.items()}


def feed_points(straps, column_offset, row_offset):
    # Bumps stand on every second strap of the rail, in rows BUMP_PITCH apart.
    points = []
    for x, bottom, top in straps[column_offset::2]:
        y = bottom + row_offset
        while y < top:
            for step in PAD_POINTS:
                if bottom <= y + step <= top:
                    points.append((x, y + step))
            y += BUMP_PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("output")
    args = parser.parse_args()

    straps = m9_straps(args.def_path)
    points = {
        "VDD": feed_points(straps["VDD"], 0, BUMP_PITCH / 4),
        "VSS": feed_points(straps["VSS"], 1, 3 * BUMP_PITCH / 4),
    }
    with open(args.output, "w") as out:
        out.write("# Written by flow/power_sources.py from the placed DEF: supply feed points of the\n")
        out.write(f"# bump grid ({BUMP_PITCH} um a rail), three along the M9 strap under each bump pad.\n")
        out.write("[power]\n")
        for net, found in points.items():
            if not found:
                sys.exit(f"no feed point on {net}")
            entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in found)
            out.write(f"sources.{net} = [{entries}]\n")
    print(f"feed points: VDD {len(points['VDD'])}, VSS {len(points['VSS'])}")


if __name__ == "__main__":
    main()
