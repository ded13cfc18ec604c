#!/usr/bin/env python3
"""Summary of a make signoff run from the verdict files of its steps."""

import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b.*$", re.MULTILINE)

# ITEMS OF THE OWN CHECKS
# A failed check is a listed miss only if each failed item has one verdict line and a pending row
# CHECK_ITEM names it, so a row never excuses a failure that it does not name. The views check's
# flat session and model reader print a FAIL line without a corner, which is no verdict of a model.
CHECK_ITEMS = {
    "views-check": {
        "lef_pins": re.compile(r"^lef pins: (PASS|FAIL)\b.*$"),
        "liberty_slow": re.compile(r"^liberty ports: (PASS|FAIL), slow: .*$"),
        "liberty_fast": re.compile(r"^liberty ports: (PASS|FAIL), fast: .*$"),
    },
}
# Lines of a views check log that name one failing pin, port or arc with its figures.
DETAIL = re.compile(r"^(pin |port |SIZE |check arc |delay arc |\.\.\. \d+ more)")
SHOWN_DETAILS = 12


def read_pending(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            sys.exit(f"signoff summary: {path}:{number} has a key without a reason")
        rows[fields[0]] = fields[1]
    return rows


def own_check_rows(checks, pending):
    """Rows that belong to an own check, as {row: (check, item or None)}, by the longest check name."""
    owned = {}
    for row in pending:
        if ":" in row:
            continue
        matches = [check for check in checks if row == check.replace("-", "_")
                   or row.startswith(check.replace("-", "_") + "_")]
        if not matches:
            continue
        check = max(matches, key=len)
        item = row[len(check) + 1:] or None
        owned[row] = (check, item if item in CHECK_ITEMS.get(check, {}) else None)
    return owned


def item_verdicts(check, log_lines):
    """{item: (verdict or None, verdict line, detail lines)}; verdict None for no or several lines."""
    result = {}
    found = []
    for item, pattern in CHECK_ITEMS[check].items():
        hits = [number for number, line in enumerate(log_lines) if pattern.match(line)]
        found.append((item, hits))
    # The details of an item are the detail lines between the verdict line before it and its own.
    ends = sorted(hits[0] for _, hits in found if len(hits) == 1)
    for item, hits in found:
        if len(hits) != 1:
            result[item] = (None, f"{len(hits)} verdict lines", [])
            continue
        end = hits[0]
        start = max([number + 1 for number in ends if number < end], default=0)
        details = [line for line in log_lines[start:end] if DETAIL.match(line)]
        result[item] = (CHECK_ITEMS[check][item].match(log_lines[end]).group(1), log_lines[end], details)
    return result


def main():
    parser = argparse.ArgumentParser(description="Summary of the steps of make signoff.")
    parser.add_argument("logs", type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "CHECK"),
                        help="a level and its own checks")
    options = parser.parse_args()

    pending = read_pending(options.pending)
    all_checks = sorted({check for _, *checks in options.level for check in checks})
    owned = own_check_rows(all_checks, pending)
    listed_items = {(check, item): row for row, (check, item) in owned.items() if item}
    failed = []
    listed = []
    failed_items = set()
    lines = []
    indent = " " * 50
    for row, (check, item) in sorted(owned.items()):
        if item is None:
            failed.append(("pending", row))
            lines.append(f"{'pending':26} {row:22} FAIL  the row names no item of {check} that this summary"
                         f" can judge ({', '.join(CHECK_ITEMS.get(check, {})) or 'it has none'})")
    for level, *checks in options.level:
        for step in ["build", "signoff"] + checks:
            status_path = options.logs / f"{level}.{step}.status"
            log_path = options.logs / f"{level}.{step}.log"
            status = status_path.read_text().strip() if status_path.is_file() else "NOT RUN"
            log_lines = log_path.read_text().splitlines() if log_path.is_file() else []
            detail = ""
            if step == "signoff" and status != "NOT RUN":
                found = list(VERDICT.finditer("\n".join(log_lines)))
                if not found:
                    status, detail = "FAIL", "no verdict line in the log"
                else:
                    detail = found[-1].group(0)
                    if status == "PASS" and found[-1].group(1) != "PASS":
                        status = found[-1].group(1)
            items = None
            if step in checks and step in CHECK_ITEMS and status in ("PASS", "FAIL"):
                items = item_verdicts(step, log_lines)
                failed_items |= {(step, item) for item, (verdict, _, _) in items.items() if verdict == "FAIL"}
                unjudged = [item for item, (verdict, _, _) in items.items() if verdict is None]
                bad = [item for item, (verdict, _, _) in items.items() if verdict == "FAIL"]
                if unjudged:
                    status, detail = "FAIL", f"no single verdict line for {', '.join(unjudged)}"
                elif status == "PASS" and bad:
                    status, detail = "FAIL", f"the step passed with {', '.join(bad)} failing"
                elif status == "FAIL" and not bad:
                    detail = "every item passed, so the step failed on something else"
            if status == "PASS":
                lines.append(f"{level:26} {step:22} PASS  {detail}".rstrip())
                continue
            if step == "signoff" and status == "OPEN":
                listed.append((level, step))
                lines.append(f"{level:26} {step:22} OPEN  {detail}")
            elif items is not None and not detail and status == "FAIL":
                bad = [item for item, (verdict, _, _) in items.items() if verdict == "FAIL"]
                unlisted = [item for item in bad if (step, item) not in listed_items]
                if unlisted:
                    failed.append((level, step))
                    lines.append(f"{level:26} {step:22} FAIL  {', '.join(unlisted)} failed, which no row of"
                                 f" signoff/pending lists")
                else:
                    listed.append((level, step))
                    lines.append(f"{level:26} {step:22} FAIL  listed miss: {', '.join(bad)}")
                for item in bad:
                    _, verdict_line, details = items[item]
                    row = listed_items.get((step, item))
                    lines.append(f"{indent}{verdict_line}")
                    for line in details[:SHOWN_DETAILS]:
                        lines.append(f"{indent}  {line}")
                    if len(details) > SHOWN_DETAILS:
                        lines.append(f"{indent}  ... {len(details) - SHOWN_DETAILS} more in the log")
                    if row:
                        lines.append(f"{indent}listed by signoff/pending {row}: {pending[row]}")
            else:
                failed.append((level, step))
                lines.append(f"{level:26} {step:22} {status}  {detail}".rstrip())
                if items:
                    for item, (verdict, verdict_line, _) in items.items():
                        lines.append(f"{indent}{item}: {verdict_line if verdict else 'no verdict: ' + verdict_line}")
                for tail in log_lines[-5:]:
                    lines.append(f"{indent}{tail}")
            if log_path.is_file():
                lines.append(f"{indent}log {log_path}")

    for (check, item), row in sorted(listed_items.items()):
        if (check, item) not in failed_items:
            failed.append(("pending", row))
            lines.append(f"{'pending':26} {row:22} FAIL  the row lists a miss of {check} {item},"
                         f" which passed at every level")

    print("\n".join(lines))
    levels = len(options.level)
    if failed:
        print(f"make signoff: FAIL, not signed off: {len(failed)} failures that signoff/pending does not list"
              f" and {len(listed)} listed misses, over {levels} levels")
        sys.exit(1)
    if listed:
        print(f"make signoff: OPEN, not signed off: {len(listed)} failures, each a miss that signoff/pending lists,"
              f" over {levels} levels")
        sys.exit(0)
    print(f"make signoff: PASS, every level signed off by the sign-off command and the own checks ({levels} levels)")


if __name__ == "__main__":
    main()
