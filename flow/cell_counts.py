#!/usr/bin/env python3
"""Cell count and area of a flat netlist by unit instance."""
import gzip
import re
import sys

UNITS = [
    ("fec_deinterleaver", r"u_deinterleaver\."),
    ("fec_crossbar", r"u_crossbar\."),
    ("ldpc_core", r"gen_core\[\d+\]\.u_core\."),
    ("erasure_marker", r"u_marker\."),
    ("rs_decoder", r"u_rs\."),
    ("fec_registers", r"u_registers\."),
]

CELL_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_counts.py NETLIST LIBERTY..")
    netlist, libraries = sys.argv[1], sys.argv[2:]
    areas = liberty_areas(libraries)
    counts = {name: [0, 0.0, 0] for name, _ in UNITS}
    counts["top"] = [0, 0.0, 0]
    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    unknown = set()
    in_module = False
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                in_module = True
                continue
            if not in_module:
                continue
            found = CELL_LINE.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, instance = found.group(1), found.group(2).lstrip("\\")
            if master not in areas:
                unknown.add(master)
                continue
            unit = next((name for name, pattern in patterns if pattern.match(instance)), "top")
            counts[unit][0] += 1
            counts[unit][1] += areas[master]
            if re.match(r"(DFF|SDF)", master):
                counts[unit][2] += 1
    if unknown:
        sys.exit("cells without a Liberty area: " + " ".join(sorted(unknown)))
    print(f"{'unit':20s} {'cells':>8s} {'flops':>7s} {'area_um2':>10s}")
    total = [0, 0.0, 0]
    for name in [name for name, _ in UNITS] + ["top"]:
        cells, area, flops = counts[name]
        total = [total[0] + cells, total[1] + area, total[2] + flops]
        print(f"{name:20s} {cells:8d} {flops:7d} {area:10.1f}")
    print(f"{'total':20s} {total[0]:8d} {total[2]:7d} {total[1]:10.1f}")


if __name__ == "__main__":
    main()
