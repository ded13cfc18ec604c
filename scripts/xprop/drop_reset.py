#!/usr/bin/env python3
"""Copy one RTL file with the reset of one register taken out, for a run that must fail."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path, help="RTL file to copy")
    parser.add_argument("register", help="register whose reset assignment is removed")
    parser.add_argument("out", type=pathlib.Path, help="folder for the copy and its file list")
    parser.add_argument("--files", type=pathlib.Path, default=pathlib.Path("scripts/xprop/files.f"),
                        help="file list that the copy is put in front of")
    args = parser.parse_args()

    # The reset assignment is the one that loads a constant, and it must be the
    # only such line, so that the copy differs from the source in that reset alone.
    pattern = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=\s*\d*'[bdh][0-9a-fA-F_]+\s*;\s*$")
    lines = args.source.read_text().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if pattern.match(line)]
    if len(hits) != 1:
        sys.exit(f"drop_reset: {len(hits)} constant assignments to {args.register} in {args.source}, expected 1")

    args.out.mkdir(parents=True, exist_ok=True)
    copy = args.out / args.source.name
    del lines[hits[0]]
    copy.write_text("".join(lines))

    file_list = args.out / "files.f"
    file_list.write_text(f"{copy}\n" + args.files.read_text())
    print(f"drop_reset: {copy} without line {hits[0] + 1} of {args.source}")


if __name__ == "__main__":
    main()
