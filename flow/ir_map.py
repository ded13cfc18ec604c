#!/usr/bin/env python3
"""Draws the static drop of one rail from the sign-off command's voltage file as a PNG map."""
import argparse
import csv
import sys

import numpy as np

from picture import write_png

BIN_UM = 2.0


def read_pins(path):
    pins = []
    with open(path, newline="") as text:
        for row in csv.DictReader(text):
            try:
                pins.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, ValueError):
                sys.exit(f"{path}: unreadable row {row}")
    if not pins:
        sys.exit(f"{path}: no pins")
    return np.array(pins)


def colour(share):
    # Blue at no drop through green and yellow to red at the full scale.
    ramp = np.array([[40, 60, 200], [40, 180, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = np.clip(share, 0.0, 1.0) * (len(ramp) - 1)
    low = np.floor(position).astype(int).clip(0, len(ramp) - 2)
    fraction = (position - low)[..., None]
    return (ramp[low] * (1 - fraction) + ramp[low + 1] * fraction).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("png_path")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, so its drop is a rise")
    parser.add_argument("--scale", type=float, default=3.0, help="drop in percent at full red")
    args = parser.parse_args()

    pins = read_pins(args.voltage_csv)
    drop = pins[:, 2] if args.ground else args.supply - pins[:, 2]
    percent = 100.0 * drop / args.supply

    columns = int(np.ceil(pins[:, 0].max() / BIN_UM)) + 1
    rows = int(np.ceil(pins[:, 1].max() / BIN_UM)) + 1
    worst = np.full((rows, columns), -1.0)
    column = (pins[:, 0] / BIN_UM).astype(int)
    row = (pins[:, 1] / BIN_UM).astype(int)
    np.maximum.at(worst, (row, column), percent)

    image = colour(worst / args.scale)
    image[worst < 0] = (255, 255, 255)
    write_png(args.png_path, np.ascontiguousarray(image[::-1].repeat(2, axis=0).repeat(2, axis=1)))

    order = np.argsort(percent)[::-1]
    print(f"worst drop {percent[order[0]]:.2f}% at ({pins[order[0], 0]:.1f}, {pins[order[0], 1]:.1f})")
    for limit in (1.0, 2.0, 2.7, 3.0):
        print(f"pins over {limit}%: {int((percent > limit).sum())} of {len(percent)}")


if __name__ == "__main__":
    main()
