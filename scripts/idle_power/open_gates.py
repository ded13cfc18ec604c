#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

ROOT_GATE = re.compile(r"^(\s*ICGx\w+_ASAP7_75t_\w+\s+\\?\S*u_clock_gate\S*\.u_icg\s*\((?:[^;]*?))\.ENA\(([^()]*)\)", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the enable of every root clock gate tied high.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--gates", type=int, required=True, help="root gates expected: CORES + 4")
    options = parser.parse_args()

    if not options.netlist.is_file():
        print(f"open gates: FAIL, {options.netlist} is missing")
        sys.exit(1)
    text, count = ROOT_GATE.subn(r"\1.ENA(1'b1)", options.netlist.read_text())
    if count != options.gates:
        print(f"open gates: FAIL, {count} root gates found, {options.gates} expected")
        sys.exit(1)
    options.copy.parent.mkdir(parents=True, exist_ok=True)
    options.copy.write_text(text)
    print(f"open gates: {count} root gate enables tied high in {options.copy}")


if __name__ == "__main__":
    main()
