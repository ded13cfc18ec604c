#!/usr/bin/env python3
"""Cells, flops and area of each submodule of the units, from the synthesis report by module."""
import argparse
import re
import sys

SECTION = re.compile(r"^=== (.+) ===$")
PORTS = re.compile(r"^\s+\d+\s+- (ports|port bits)$")
TOTAL = re.compile(r"^\s+(\d+)\s+([0-9.]+) cells$")
CELL = re.compile(r"^\s+(\d+)\s+([0-9.]+)\s+([A-Za-z_][A-Za-z0-9_]*)$")
SUBMODULES = re.compile(r"^\s+(\d+)\s+- submodules$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")
CHIP_AREA = re.compile(r"^\s+Chip area for (top )?module '\\(\S+)': ([0-9.]+)$")
SEQUENTIAL = re.compile(r"^\s+of which used for sequential elements: ([0-9.]+) \(")
HIERARCHY = "design hierarchy"

# Parameter variants and copies of a module carry suffixes (name__hash, name$v1, name$1).
VARIANT = re.compile(r"(__[0-9a-f]+|\$v?[0-9]+)+$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_")
FLOP = re.compile(r"^(DFF|SDF)")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")


class ReportError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = 0
        self.flops = 0
        self.macros = 0
        self.area = 0.0
        self.macro_area = 0.0
        self.sequential_area = 0.0
        self.total = None
        self.chip_area = None
        self.reported_sequential = None
        self.children = {}


def base_name(name):
    return VARIANT.sub("", name)


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")

    modules = {}
    module = None
    in_submodules = False
    for number, line in enumerate(lines, 1):
        found = SECTION.match(line)
        if found:
            name = found.group(1)
            if name in modules:
                raise ReportError(f"{path}:{number}: module {name} is reported twice")
            module = modules[name] = Module(name)
            in_submodules = False
            continue
        if not line.strip():
            continue
        if module is None:
            raise ReportError(f"{path}:{number}: text before the first module: {line.strip()}")

        found = TOTAL.match(line)
        if found and module.total is None:
            module.total = (int(found.group(1)), float(found.group(2)))
            continue
        found = SUBMODULES.match(line)
        if found:
            in_submodules = True
            continue
        found = SUBMODULE.match(line) if in_submodules else None
        if found:
            module.children[found.group(2)] = int(found.group(1))
            continue
        found = CELL.match(line)
        if found and not in_submodules:
            count, area, cell = int(found.group(1)), float(found.group(2)), found.group(3)
            if STANDARD_CELL.search(cell):
                module.cells += count
                module.area += area
                if FLOP.match(cell):
                    module.flops += count
                if SEQUENTIAL_CELL.match(cell):
                    module.sequential_area += area
            else:
                module.macros += count
                module.macro_area += area
            continue
        found = CHIP_AREA.match(line)
        if found:
            module.chip_area = float(found.group(3))
            continue
        found = SEQUENTIAL.match(line)
        if found:
            module.reported_sequential = float(found.group(1))
            continue
        if PORTS.match(line):
            continue
        raise ReportError(f"{path}:{number}: line does not parse: {line.strip()}")

    if HIERARCHY not in modules:
        raise ReportError(f"{path}: no design hierarchy section")
    for module in modules.values():
        if module.total is None:
            raise ReportError(f"{path}: module {module.name} has no cell total")
        cells = module.cells + module.macros
        area = module.area + module.macro_area
        if cells != module.total[0] or abs(area - module.total[1]) > 0.01:
            raise ReportError(f"{path}: module {module.name} lists {cells} cells of {area:.3f} um2, "
                              f"its total line {module.total[0]} of {module.total[1]:.3f}")
        if module.reported_sequential is not None and abs(module.sequential_area - module.reported_sequential) > 0.01:
            raise ReportError(f"{path}: module {module.name} has {module.sequential_area:.3f} um2 in known "
                              f"sequential cells, the report {module.reported_sequential:.3f}")
        for child in module.children:
            if child not in modules:
                raise ReportError(f"{path}: module {module.name} holds {child}, which has no section")
    return modules


def find_top(modules):
    named = {child for module in modules.values() for child in module.children}
    tops = [name for name in modules if name != HIERARCHY and name not in named]
    if len(tops) != 1:
        raise ReportError(f"expected one top module, found {len(tops)}: {' '.join(sorted(tops)) or 'none'}")
    return tops[0]


def walk(modules, name, count, unit_path, units, rows, design):
    module = modules[name]
    base = base_name(name)
    design[0] += count * (module.cells + module.macros)
    design[1] += count * (module.area + module.macro_area)
    if unit_path is None and base in units:
        unit_path = (base, "")
        rows.setdefault((base, ""), [0, 0, 0, 0, 0.0])[0] += count
    elif unit_path is not None:
        unit_path = (unit_path[0], f"{unit_path[1]}/{base}" if unit_path[1] else base)
        rows.setdefault(unit_path, [0, 0, 0, 0, 0.0])[0] += count
    if unit_path is not None:
        row = rows[unit_path]
        row[1] += count * module.cells
        row[2] += count * module.flops
        row[3] += count * module.macros
        row[4] += count * module.area
    for child, child_count in module.children.items():
        walk(modules, child, count * child_count, unit_path, units, rows, design)


def unit_rows(path, units):
    modules = read_report(path)
    top = find_top(modules)
    rows = {}
    design = [0, 0.0]
    walk(modules, top, 1, None, units, rows, design)
    hierarchy = modules[HIERARCHY].total
    # Each line rounds its area to 0.001 um2, so the sum over many modules may drift a little.
    if design[0] != hierarchy[0] or abs(design[1] - hierarchy[1]) > max(0.05, 1e-5 * hierarchy[1]):
        raise ReportError(f"{path}: the modules add up to {design[0]} cells of {design[1]:.3f} um2, "
                          f"the design hierarchy to {hierarchy[0]} of {hierarchy[1]:.3f}")
    for unit in units:
        if (unit, "") not in rows:
            raise ReportError(f"{path}: unit {unit} is not in the design")
    return rows, hierarchy


def unit_total(rows, unit):
    return [sum(row[k] for key, row in rows.items() if key[0] == unit) for k in range(1, 5)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report by module of the synthesis with submodules kept")
    parser.add_argument("units", nargs="+", help="unit modules to break down")
    parser.add_argument("--release", help="the same report of the release synthesis, for the totals")
    arguments = parser.parse_args()

    try:
        rows, hierarchy = unit_rows(arguments.report, arguments.units)
        release = unit_rows(arguments.release, arguments.units) if arguments.release else None
    except ReportError as error:
        print(f"area by module: FAIL: {error}", file=sys.stderr)
        return 1

    # TABLE BY SUBMODULE
    print(f"{'unit':18s} {'submodule':40s} {'instances':>9s} {'cells':>8s} {'flops':>7s} {'macros':>6s} {'area_um2':>10s}")
    for unit in arguments.units:
        unit_keys = sorted((key for key in rows if key[0] == unit), key=lambda key: -rows[key][1])
        for key in unit_keys:
            instances, cells, flops, macros, area = rows[key]
            print(f"{unit:18s} {key[1] or '(own logic)':40s} {instances:9d} {cells:8d} {flops:7d} {macros:6d} {area:10.1f}")
        cells, flops, macros, area = unit_total(rows, unit)
        print(f"{unit:18s} {'total':40s} {rows[(unit, '')][0]:9d} {cells:8d} {flops:7d} {macros:6d} {area:10.1f}")
        print()

    # KEPT AGAINST RELEASE
    print("Cells are standard cells, and area is theirs alone.")
    print(f"design: {hierarchy[0]} cells and macros, {hierarchy[1]:.1f} um2 with macros")
    if release:
        release_rows, release_hierarchy = release
        print(f"release: {release_hierarchy[0]} cells and macros, {release_hierarchy[1]:.1f} um2 with macros, "
              f"kept submodules add {hierarchy[0] - release_hierarchy[0]:+d} cells "
              f"({100.0 * (hierarchy[0] - release_hierarchy[0]) / release_hierarchy[0]:+.2f}%)")
        for unit in arguments.units:
            cells, flops, _, area = unit_total(rows, unit)
            release_cells, release_flops, _, release_area = unit_total(release_rows, unit)
            print(f"{unit}: {cells} cells, release {release_cells} ({cells - release_cells:+d}), "
                  f"flops {flops} against {release_flops}, area {area:.1f} against {release_area:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
