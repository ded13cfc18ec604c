#!/usr/bin/env python3
"""Holds the flow's last timing and routing figures to zero misses, unless signoff/pending lists them."""
import argparse
import pathlib
import re
import sys


def read_pending(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        if len(parts) < 2:
            sys.exit("FAIL %s:%d: a pending row needs a key and a reason" % (path, number))
        rows[parts[0]] = parts[1]
    return rows


def read_summary(path):
    """Placed reports give one figure a line; later stages give a line per corner."""
    figures = {}
    placed = {
        "setup": re.compile(r"^wns max (-?[0-9.]+)$"),
        "setup_tns": re.compile(r"^tns max (-?[0-9.]+)$"),
        "hold": re.compile(r"^worst slack min (-?[0-9.]+)$"),
        "hold_tns": re.compile(r"^tns min (-?[0-9.]+)$"),
    }
    corner_line = re.compile(r"^(\w+) setup_wns (-?[0-9.]+) setup_tns (-?[0-9.]+) "
                             r"hold_wns (-?[0-9.]+) hold_tns (-?[0-9.]+)$")
    corners = False
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("Design area") or line.startswith("parasitics "):
            continue
        match = corner_line.match(line)
        if match:
            corners = True
            corner = match.group(1)
            figures[corner + "_setup"] = float(match.group(2))
            figures[corner + "_hold"] = float(match.group(4))
            continue
        for name, pattern in placed.items():
            match = pattern.match(line)
            if match:
                figures[name] = float(match.group(1))
                break
        else:
            sys.exit("FAIL %s: unparsed line: %s" % (path, line))
    if corners:
        if not figures:
            sys.exit("FAIL %s: no corner figures" % path)
        return {name: value for name, value in figures.items() if name.endswith(("_setup", "_hold"))}
    missing = sorted(set(placed) - set(figures))
    if missing:
        sys.exit("FAIL %s: no figure for %s" % (path, ", ".join(missing)))
    return {"setup": figures["setup"], "hold": figures["hold"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with MODE/summary.txt")
    parser.add_argument("--stage", required=True, help="stage name used in the pending keys")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--drc", help="file holding the router's violation count")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending_path = pathlib.Path(args.pending)
    pending = read_pending(pending_path) if pending_path.exists() else {}
    misses = []

    for mode in args.modes.split(","):
        summary = pathlib.Path(args.reports) / mode / "summary.txt"
        if not summary.exists():
            sys.exit("FAIL missing %s" % summary)
        figures = read_summary(summary)
        for kind, value in sorted(figures.items()):
            key = "flow_%s_%s_%s" % (args.stage, mode, kind)
            state = "ok"
            if value < 0:
                state = "listed" if key in pending else "MISS"
                if state == "MISS":
                    misses.append(key)
            print("%-32s %9.1f ps  %s" % (key, value, state))

    if args.drc:
        drc_path = pathlib.Path(args.drc)
        if not drc_path.exists():
            sys.exit("FAIL missing %s" % drc_path)
        text = drc_path.read_text().strip()
        if not text.isdigit():
            sys.exit("FAIL %s: not a count: %r" % (drc_path, text))
        key = "flow_%s_drc" % args.stage
        state = "ok"
        if int(text) > 0:
            state = "listed" if key in pending else "MISS"
            if state == "MISS":
                misses.append(key)
        print("%-32s %9s     %s" % (key, text, state))

    if misses:
        print("FLOW CHECK FAIL: not in %s: %s" % (pending_path, ", ".join(misses)))
        return 1
    print("FLOW CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
