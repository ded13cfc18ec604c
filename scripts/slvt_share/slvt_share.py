#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 25.0
EXCLUDED_CLASSES = {"BLOCK", "CORE WELLTAP", "CORE SPACER", "ENDCAP"}
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class InputError(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and fields and fields[0] == "CLASS":
                classes[macro] = " ".join(field for field in fields[1:] if field != ";")
            elif macro and fields[:2] == ["END", macro]:
                macro = None
    if not classes:
        raise InputError("no MACRO with a CLASS in the LEF files")
    return classes


def read_def_masters(path):
    text = Path(path).read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if section is None:
        raise InputError(f"{path}: no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise InputError(f"{path}: unparsed component '{' '.join(fields[:6])}'")
        masters.append(fields[2])
    if len(masters) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS declares {section.group(1)}, {len(masters)} found")
    return masters


# One instance a statement in a flat structural netlist. Any statement that is
# neither a declaration nor an instance stops the count.
def read_netlist_masters(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one flat module, found {len(modules)}")
    body = re.search(r"^\s*module\b.*?\);(.*)^\s*endmodule", text, re.M | re.S)
    if body is None:
        raise InputError(f"{path}: no module body")
    masters = []
    declarations = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri")
    for statement in body.group(1).split(";"):
        words = statement.split()
        if not words or words[0] in declarations:
            continue
        instance = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if instance is None:
            raise InputError(f"{path}: unparsed statement '{' '.join(words)[:80]}'")
        masters.append(instance.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a DEF or netlist.")
    parser.add_argument("design", type=Path, help="placed or final DEF, or a flat gate netlist (.v)")
    parser.add_argument("--lef", action="append", required=True, type=Path, help="cell and macro LEF files")
    parser.add_argument("--out", type=Path, help="figure file")
    options = parser.parse_args()

    try:
        for path in [options.design] + options.lef:
            if not path.is_file():
                raise InputError(f"{path} is missing")
        classes = read_lef_classes(options.lef)
        if options.design.suffix == ".def":
            masters = read_def_masters(options.design)
        else:
            masters = read_netlist_masters(options.design)
        if not masters:
            raise InputError(f"{options.design}: no instances")

        counts = {name: 0 for name in THRESHOLDS.values()}
        excluded = 0
        for master in masters:
            if master not in classes:
                raise InputError(f"{master} is in no LEF file given")
            if classes[master] in EXCLUDED_CLASSES:
                excluded += 1
                continue
            threshold = KIT_CELL.search(master)
            if threshold is None:
                raise InputError(f"{master} (class {classes[master]}) is no ASAP7 standard cell")
            counts[THRESHOLDS[threshold.group(1)]] += 1
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"slvt share: FAIL, {error}")
        sys.exit(1)

    cells = sum(counts.values())
    if cells == 0:
        print("slvt share: FAIL, no standard cells to count")
        sys.exit(1)
    share = 100.0 * counts["SLVT"] / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    lines = [
        f"design {options.design}",
        f"standard cells {cells} (RVT {counts['RVT']}, LVT {counts['LVT']}, SLVT {counts['SLVT']}), "
        f"{excluded} taps, fill and macros left out",
        f"slvt_share_pct {share:.2f}",
        f"slvt share: {verdict}, {share:.2f}% against a limit of {LIMIT_PCT:.0f}%",
    ]
    print("\n".join(lines))
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text("\n".join(lines) + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
