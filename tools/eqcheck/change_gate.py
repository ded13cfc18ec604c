#!/usr/bin/env python3
import re
import sys

# Each gate is swapped for one of the same pins and another function.
SWAPS = {
    "NAND2xp5": "NOR2xp5",
    "NOR2xp5": "NAND2xp5",
    "AND2x2": "OR2x2",
    "OR2x2": "AND2x2",
    "XOR2xp5": "XNOR2xp5",
    "XNOR2xp5": "XOR2xp5",
}

netlist, instance_start = sys.argv[1], sys.argv[2]
text = open(netlist).read()

# FIRST SWAPPABLE GATE UNDER THE INSTANCE
cell = re.compile(r"^(\s*)(" + "|".join(SWAPS) + r")(_ASAP7_75t_[LRS])(\s+)(\\?" + re.escape(instance_start) + r"\S*)",
                  re.M)
match = cell.search(text)
if match is None:
    sys.exit("no two-input gate found under " + instance_start + " in " + netlist)

changed = SWAPS[match.group(2)] + match.group(3)
sys.stderr.write("%s: %s%s -> %s\n" % (match.group(5), match.group(2), match.group(3), changed))
sys.stdout.write(text[:match.start(2)] + changed + text[match.end(3):])
