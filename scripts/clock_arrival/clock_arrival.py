#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys
from collections import Counter

PERCENTILES = [50, 90, 95, 99, 99.9]


class Failure(Exception):
    pass


def read_tsv(path):
    if not os.path.exists(path):
        raise Failure(f"missing {path}")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def percentile(values, share):
    """Nearest-rank percentile of sorted values."""
    rank = max(1, math.ceil(share / 100 * len(values)))
    return values[rank - 1]


def spread(values):
    values = sorted(values)
    return [percentile(values, share) for share in PERCENTILES] + [values[-1]]


def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def figures(values):
    return [f"{value:.1f}" for value in values]


HEADERS = ["p50", "p90", "p95", "p99", "p99.9", "max"]


# HOLD PATHS

def hold_paths(path):
    """Launch and capture of the worst hold path through every hold buffer, one entry a path."""
    paths = {}
    for row in read_tsv(path):
        key = (row["mode"], row["startpoint"], row["endpoint"])
        group = row["category"] + (f", {row['detail']}" if row["category"].startswith("chain") else "")
        paths.setdefault(key, dict(launch=row["launch_pin"], capture=row["capture_pin"],
                                   category=row["category"], group=group))
    if not paths:
        raise Failure(f"no hold paths in {path}")
    return paths


def write_pairs(args):
    paths = hold_paths(args.hold_table)
    with open(args.output, "w") as handle:
        for mode, start, end in sorted(paths):
            handle.write(f"{mode}\t{start}\t{end}\n")
    print(f"hold paths: {len(paths)} written to {args.output}")
    return 0


# VIEWS

def load_view(folder):
    arrivals = {}
    for row in read_tsv(os.path.join(folder, "arrivals.tsv")):
        arrivals[row["pin"]] = (float(row["late"]), float(row["early"]))
    tree = {}
    if not os.path.exists(os.path.join(folder, "tree.tsv")):
        raise Failure(f"missing {folder}/tree.tsv")
    with open(os.path.join(folder, "tree.tsv"), newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) != 4:
                raise Failure(f"unparsed line in {folder}/tree.tsv: {row}")
            tree[row[0]] = tuple(row[1:])
    paths = None
    if os.path.exists(os.path.join(folder, "paths.tsv")):
        paths = {}
        for row in read_tsv(os.path.join(folder, "paths.tsv")):
            if row["slack"] == "-":
                continue
            paths[(row["mode"], row["startpoint"], row["endpoint"])] = (float(row["slack"]),
                                                                       float(row["data_arrival"]))
    return dict(arrivals=arrivals, tree=tree, paths=paths)


def tree_changes(stage, reference):
    gone = set(stage) - set(reference)
    new = set(reference) - set(stage)
    moved = sum(1 for name in set(stage) & set(reference) if stage[name][1:] != reference[name][1:])
    resized = sum(1 for name in set(stage) & set(reference) if stage[name][0] != reference[name][0])
    return len(gone), len(new), moved, resized


def skew(arrivals, launch, capture):
    # capture late minus launch early, as the hold check takes them before reconvergence credit
    return arrivals[capture][0] - arrivals[launch][1]


def analyse(args):
    views = {}
    order = []
    for label, corner, folder in args.view:
        views[(label, corner)] = load_view(folder)
        order.append((label, corner))
    references = {corner: views[(args.reference, corner)] for corner in {corner for _, corner in order}
                  if (args.reference, corner) in views}
    missing = {corner for _, corner in order} - set(references)
    if missing:
        raise Failure(f"no reference view {args.reference} for corner {', '.join(sorted(missing))}")
    paths = hold_paths(args.hold_table)
    out = []

    # CLOCK TREE
    rows = []
    for key in order:
        if key[0] == args.reference:
            continue
        gone, new, moved, resized = tree_changes(views[key]["tree"], references[key[1]]["tree"])
        rows.append([key[0], key[1], len(views[key]["tree"]), gone, new, moved, resized])
    out.append(f"Clock network cells of each view against the reference ({args.reference})\n")
    out.append(table(["view", "corner", "cells", "not in reference", "only in reference", "moved", "resized"],
                     rows) + "\n")

    # REGISTERS
    rows = []
    for key in order:
        if key[0] == args.reference:
            continue
        stage = views[key]["arrivals"]
        reference = references[key[1]]["arrivals"]
        pins = sorted(set(stage) & set(reference))
        if len(pins) != len(reference) or len(pins) != len(stage):
            raise Failure(f"{key[0]} {key[1]}: {len(stage)} clock pins against {len(reference)} in the reference")
        errors = [stage[pin][0] - reference[pin][0] for pin in pins]
        ordered = sorted(errors)
        offset = percentile(ordered, 50)
        rows.append([key[0], key[1], "signed", len(pins)] + figures([ordered[0]] + spread(errors)))
        rows.append(["", "", "absolute", ""] + figures([min(abs(e) for e in errors)] + spread([abs(e) for e in errors])))
        rows.append(["", "", "absolute, less median", ""] +
                    figures([min(abs(e - offset) for e in errors)] + spread([abs(e - offset) for e in errors])))
    out.append("Error of the late clock arrival at every register, macro and clock gate clock pin, stage view minus "
               "reference, in ps\n")
    out.append(table(["view", "corner", "error", "pins", "min"] + HEADERS, rows) + "\n")

    # BY BRANCH
    branch_of = {row["pin"]: row["branch"] for row in read_tsv(args.clock_pins)}
    fast_views = [key for key in order if key[0] != args.reference and key[1] == "fast"]
    branches = {}
    for pin in references["fast"]["arrivals"] if "fast" in references else []:
        if pin not in branch_of:
            raise Failure(f"clock pin {pin} has no branch in {args.clock_pins}")
        branches.setdefault(branch_of[pin], []).append(pin)
    rows = []
    for branch, pins in sorted(branches.items()):
        row = [branch, len(pins)]
        for key in fast_views:
            errors = sorted(views[key]["arrivals"][pin][0] - references["fast"]["arrivals"][pin][0] for pin in pins)
            row.append(f"{percentile(errors, 50):.1f} ({percentile(errors, 5):.1f} to {percentile(errors, 95):.1f})")
        rows.append(row)
    if rows:
        out.append("Late arrival error at FF by root branch: median (5th to 95th percentile), in ps\n")
        out.append(table(["branch", "pins"] + [key[0] for key in fast_views], rows) + "\n")

    # HOLD PAIRS
    rows = []
    margins = {}
    clock_pins = set.intersection(*(set(view["arrivals"]) for view in views.values()))
    register_paths = {key: entry for key, entry in paths.items()
                      if entry["launch"] in clock_pins and entry["capture"] in clock_pins}
    for key in order:
        if key[0] == args.reference:
            continue
        stage = views[key]["arrivals"]
        reference = references[key[1]]["arrivals"]
        short = []
        signed = []
        for entry in register_paths.values():
            error = skew(stage, entry["launch"], entry["capture"]) - skew(reference, entry["launch"], entry["capture"])
            signed.append(error)
            short.append(-error)
        ordered = sorted(signed)
        rows.append([key[0], key[1], "signed", len(signed)] + figures([ordered[0]] + spread(signed)))
        rows.append(["", "", "absolute", ""] + figures([min(abs(e) for e in signed)] + spread([abs(e) for e in signed])))
        rows.append(["", "", "short of reference", ""] + figures([min(short)] + spread(short)))
        margins[key] = spread(short)
    out.append(f"Error of capture minus launch clock arrival over the {len(register_paths)} of {len(paths)} hold "
               f"paths through hold buffers with a register launch (worst path of each buffer in its repair's mode); "
               f"'short of reference' is reference minus view, the skew that the view fails to see, in ps\n")
    out.append(table(["view", "corner", "error", "paths", "min"] + HEADERS, rows) + "\n")

    groups = sorted({entry["group"] for entry in register_paths.values()})
    rows = []
    for group in groups:
        members = [entry for entry in register_paths.values() if entry["group"] == group]
        row = [group, len(members)]
        for key in fast_views:
            short = sorted(skew(references["fast"]["arrivals"], entry["launch"], entry["capture"]) -
                           skew(views[key]["arrivals"], entry["launch"], entry["capture"]) for entry in members)
            row.append(f"{percentile(short, 50):.1f} / {percentile(short, 99):.1f} / {short[-1]:.1f}")
        rows.append(row)
    if rows:
        out.append("Skew short of reference at FF by endpoint: p50 / p99 / max, in ps\n")
        out.append(table(["endpoint", "paths"] + [key[0] for key in fast_views], rows) + "\n")

    # DATA PATHS AND SLACK
    rows = []
    for key in order:
        if key[0] == args.reference or views[key]["paths"] is None:
            continue
        reference = references[key[1]]
        if reference["paths"] is None:
            raise Failure(f"reference {args.reference} {key[1]} has no hold paths timed")
        data_errors = []
        slack_errors = []
        untimed = 0
        for path_key, entry in register_paths.items():
            if path_key not in views[key]["paths"] or path_key not in reference["paths"]:
                untimed += 1
                continue
            slack, arrival = views[key]["paths"][path_key]
            reference_slack, reference_arrival = reference["paths"][path_key]
            delay = arrival - views[key]["arrivals"][entry["launch"]][1]
            reference_delay = reference_arrival - reference["arrivals"][entry["launch"]][1]
            data_errors.append(delay - reference_delay)
            slack_errors.append(slack - reference_slack)
        if untimed:
            raise Failure(f"{key[0]} {key[1]}: {untimed} hold paths not timed in the view or the reference")
        ordered = sorted(data_errors)
        rows.append([key[0], key[1], "data path min delay", len(data_errors)] +
                    figures([ordered[0]] + spread(data_errors)))
        ordered = sorted(slack_errors)
        rows.append(["", "", "hold slack, optimistic", ""] + figures([ordered[0]] + spread(slack_errors)))
    if rows:
        out.append("Same netlist (the reference's), estimated against the reference: data path min delay "
                   "error (view minus reference) and hold slack error (view minus reference, positive where "
                   "the view is optimistic), in ps\n")
        out.append(table(["view", "corner", "quantity", "paths", "min"] + HEADERS, rows) + "\n")

    by_category = Counter(entry["category"] for entry in register_paths.values())
    out.append("hold paths by endpoint: " + ", ".join(f"{name} {count}" for name, count in sorted(by_category.items()))
               + "\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Clock arrival error of the early stages against the routed database.")
    commands = parser.add_subparsers(dest="command", required=True)
    pairs = commands.add_parser("pairs", help="list the hold paths of the hold buffer table")
    pairs.add_argument("--hold-table", required=True)
    pairs.add_argument("--output", required=True)
    report = commands.add_parser("report", help="tabulate the views")
    report.add_argument("--view", nargs=3, action="append", required=True, metavar=("LABEL", "CORNER", "FOLDER"))
    report.add_argument("--reference", required=True, help="label of the routed views")
    report.add_argument("--hold-table", required=True)
    report.add_argument("--clock-pins", required=True, help="clock pins with their root branch")
    report.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "pairs":
            return write_pairs(args)
        text = analyse(args)
    except Failure as failure:
        print(f"clock arrival: FAIL, {failure}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "clock_arrival.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
