import argparse
import collections
import os
import re
import sys

import klayout.db as db

# A via follows a point of a route, after an optional mask, and may be repeated as an array.
VIA_REFERENCE = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s()+;]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
ROUTING_KEYWORDS = {"NEW", "MASK", "RECT", "VIRTUAL"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--no-layout", nargs="*", default=[], help="macros known to ship without layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def routed_vias(def_file):
    """Placements of each via master in the routing of NETS and SPECIALNETS."""
    placements = collections.Counter()
    in_routing = False
    with open(def_file) as stream:
        for line in stream:
            words = line.split(maxsplit=2)
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                in_routing = True
            elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                in_routing = False
            elif in_routing:
                for name, columns, rows in VIA_REFERENCE.findall(line):
                    if name not in ROUTING_KEYWORDS:
                        placements[name] += int(columns or 1) * int(rows or 1)
    return placements


def read_layout(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Absolute LEF paths, because the kit file counts its own from the DEF's folder and a via
    # whose LEF is not found is dropped with only a warning.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"DEF holds no cell {args.top}")
    placed = {layout.cell(index).name for index in top.called_cells()}

    # CELL LAYOUTS
    for gds in args.gds:
        layout.read(gds)

    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.prune_cell(cell.cell_index(), -1)

    # Macros without layout become empty cells, so that the file holds no undefined reference.
    for cell in layout.each_cell():
        if cell.is_ghost_cell() and cell.name in args.no_layout:
            cell.ghost_cell = False
    return layout, placed


def check(path, args, placed, vias):
    layout = db.Layout()
    layout.read(path)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected [{args.top}]")
    top = layout.cell(args.top)
    if top is None:
        return faults, {}

    used = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}
    missing = sorted(name for name in placed if name not in used)
    if missing:
        faults.append(f"cells of the DEF missing from the GDS: {' '.join(missing)}")
    empty = sorted(name for name, cell in used.items() if cell.is_empty() or cell.is_ghost_cell())
    unexpected = [name for name in empty if name not in args.no_layout]
    if unexpected:
        faults.append(f"cells without layout: {' '.join(unexpected)}")

    # VIAS
    placed_vias = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") and not instance.cell.is_empty():
            placed_vias[name[len("VIA_"):]] += instance.na * instance.nb if instance.is_regular_array() else 1
    lost = sorted(name for name in vias if placed_vias[name] != vias[name])
    if lost:
        details = " ".join(f"{name} ({placed_vias[name]} of {vias[name]})" for name in lost)
        faults.append(f"vias of the DEF routing missing from the GDS: {details}")

    counts = {
        "top cell": args.top,
        "cell masters placed": len(placed),
        "macros without layout": " ".join(name for name in empty if name in args.no_layout) or "none",
        "via masters routed": len(vias),
        "via placements in DEF": sum(vias.values()),
        "via placements in GDS": sum(placed_vias.values()),
    }
    return faults, counts


def main():
    args = parse_arguments()
    if os.path.exists(args.output):
        os.remove(args.output)
    vias = routed_vias(args.def_file)
    if not vias:
        fail(f"no via found in the routing of {args.def_file}")

    # The file keeps its name only once it passes, so that a failed merge leaves no GDS for sign-off.
    layout, placed = read_layout(args)
    draft = args.output + ".unchecked"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(draft, options)

    faults, counts = check(draft, args, placed, vias)
    with open(args.report, "w") as report:
        for key, value in counts.items():
            report.write(f"{key}: {value}\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
    print(f"merge_gds: macros without layout: {counts.get('macros without layout', 'unknown')}")
    if faults:
        fail("; ".join(faults))
    os.replace(draft, args.output)
    print(f"merge_gds: wrote {args.output}")


if __name__ == "__main__":
    main()
