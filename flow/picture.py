#!/usr/bin/env python3
"""Draws the placed or routed DEF as a PNG: macros in grey, standard cells coloured by unit."""
import argparse
import re
import struct
import sys
import zlib

import numpy as np

UNITS = [
    (r"u_deinterleaver\.", (230, 159, 0)),
    (r"u_crossbar\.", (86, 180, 233)),
    (r"gen_core\\?\[0\\?\]\.", (0, 158, 115)),
    (r"gen_core\\?\[1\\?\]\.", (120, 200, 90)),
    (r"gen_core\\?\[2\\?\]\.", (0, 114, 178)),
    (r"gen_core\\?\[3\\?\]\.", (0, 120, 90)),
    (r"gen_core\\?\[4\\?\]\.", (90, 160, 60)),
    (r"gen_core\\?\[5\\?\]\.", (0, 80, 140)),
    (r"u_marker\.", (240, 228, 66)),
    (r"u_rs\.", (213, 94, 0)),
    (r"u_registers\.", (204, 121, 167)),
]
OTHER = (150, 150, 150)
MACRO = (90, 90, 90)
MACRO_EDGE = (20, 20, 20)
BACKGROUND = (255, 255, 255)
MARK = (230, 0, 0)
MARK_EDGE = (0, 0, 0)
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            found = re.match(r"MACRO (\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("png_path")
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=760)
    parser.add_argument("--mark-new", metavar="START_DEF",
                        help="mark the cells that are not in this earlier DEF, such as those of an ECO")
    args = parser.parse_args()

    sizes = macro_sizes(args.macro_lef)
    units = [(re.compile(pattern), colour) for pattern, colour in UNITS]
    text = open(args.def_path).read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not found or not die:
        sys.exit(f"{args.def_path}: no UNITS or DIEAREA line")
    dbu = int(found.group(1))
    die_width, die_height = int(die.group(3)) / dbu, int(die.group(4)) / dbu
    scale = args.width / die_width
    height = int(round(die_height * scale))
    image = np.full((height, args.width, 3), BACKGROUND, dtype=np.uint8)

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    start_names = None
    if args.mark_new:
        start = open(args.mark_new).read()
        start = start[start.index("\nCOMPONENTS"):start.index("\nEND COMPONENTS")]
        start_names = set(re.findall(r"^\s*-\s+(\S+)", start, re.M))
    marks = []
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    macros = []
    cells = 0
    for statement in components.split(";"):
        found = placed.search(statement)
        if not found:
            continue
        name, master, x, y, orientation = found.groups()
        x, y = int(x) / dbu, int(y) / dbu
        if master in sizes:
            width, tall = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            macros.append((x, y, width, tall))
            continue
        if SKIP.match(master):
            continue
        if start_names is not None and name not in start_names:
            marks.append((x, y))
        colour = next((colour for pattern, colour in units if pattern.match(name)), OTHER)
        column = min(args.width - 1, int(x * scale))
        row = min(height - 1, int((die_height - y) * scale))
        image[max(0, row - 1):row + 1, column:column + 2] = colour
        cells += 1

    for x, y, width, tall in macros:
        left, right = int(x * scale), int((x + width) * scale)
        top, bottom = int((die_height - y - tall) * scale), int((die_height - y) * scale)
        image[top:bottom, left:right] = MACRO
        image[top:bottom, [left, right - 1]] = MACRO_EDGE
        image[[top, bottom - 1], left:right] = MACRO_EDGE
    image[[0, -1], :] = MACRO_EDGE
    image[:, [0, -1]] = MACRO_EDGE

    for x, y in marks:
        column = min(args.width - 4, max(3, int(x * scale)))
        row = min(height - 4, max(3, int((die_height - y) * scale)))
        image[row - 3:row + 4, column - 3:column + 4] = MARK_EDGE
        image[row - 2:row + 3, column - 2:column + 3] = MARK

    write_png(args.png_path, image)
    print(f"{len(macros)} macros and {cells} cells drawn, {len(marks)} marked, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
