#!/usr/bin/env python3
"""Writes the run-time copy of the register file's abstract with its M4 supply rails set back."""
import re
import sys

# The kit's rails end 24 nm from the signal pins at both edges, closer than any wire or via on a pin
# can keep to them, so every pin in line with a rail breaks M4 spacing. The copy ends them 72 nm from
# the pins, as the 64x256 bank's abstract does.
RAIL_ENDS = {"0.048": "0.096", "8.312": "8.264"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: regfile_lef.py KIT_LEF OUTPUT")
    source, output = sys.argv[1:]
    lines = open(source).read().splitlines(keepends=True)
    supply = False
    changed = 0
    for index, line in enumerate(lines):
        found = re.match(r"\s*PIN (\S+)", line)
        if found:
            supply = found.group(1) in ("VDD", "VSS")
        found = re.match(r"(\s*RECT )(\S+) (\S+) (\S+) (\S+)( ;.*)", line, re.S)
        if supply and found and found.group(2) in RAIL_ENDS and found.group(4) in RAIL_ENDS:
            head, x1, y1, x2, y2, tail = found.groups()
            lines[index] = f"{head}{RAIL_ENDS[x1]} {y1} {RAIL_ENDS[x2]} {y2}{tail}"
            changed += 1
    if changed == 0:
        sys.exit(f"{source}: no supply rail ends at {' or '.join(RAIL_ENDS)}")
    with open(output, "w") as out:
        out.writelines(lines)
    print(f"supply rails set back: {changed}")


if __name__ == "__main__":
    main()
