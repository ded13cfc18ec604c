#!/usr/bin/env python3
"""Copy one RTL file with the reset of one register taken out, for a run that must fail."""

import argparse
import pathlib
import re
import sys


def in_reset_branch(lines, number, reset_branch):
    """True when only other assignments stand between the line and the reset condition above it."""
    for line in reversed(lines[:number]):
        if "<=" in line or not line.strip():
            continue
        return bool(reset_branch.match(line))
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path, help="RTL file to copy")
    parser.add_argument("register", help="register whose reset assignment is removed")
    parser.add_argument("out", type=pathlib.Path, help="folder for the copy and its file list")
    parser.add_argument("--files", type=pathlib.Path, default=pathlib.Path("scripts/xprop/files.f"),
                        help="file list that the copy is put in front of")
    args = parser.parse_args()

    # The reset assignment loads a constant in the block opened by the reset
    # condition. It must be the only one, so that the copy differs from the
    # source in that reset alone.
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=\s*\d*'[bdh][0-9a-fA-F_]+\s*;\s*$")
    reset_branch = re.compile(r"^\s*if\s*\(\s*\w*rst\s*\)\s*begin\s*$")
    lines = args.source.read_text().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines)
            if assignment.match(line) and in_reset_branch(lines, number, reset_branch)]
    if len(hits) != 1:
        sys.exit(f"drop_reset: {len(hits)} reset assignments to {args.register} in {args.source}, expected 1")

    args.out.mkdir(parents=True, exist_ok=True)
    copy = args.out / args.source.name
    del lines[hits[0]]
    copy.write_text("".join(lines))

    file_list = args.out / "files.f"
    file_list.write_text(f"{copy}\n" + args.files.read_text())
    print(f"drop_reset: {copy} without line {hits[0] + 1} of {args.source}")


if __name__ == "__main__":
    main()
