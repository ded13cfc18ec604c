#!/usr/bin/env python3
"""Summary of a make signoff run from the verdict files of its steps."""

import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b.*$", re.MULTILINE)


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


def listed_rows(check, pending):
    key = check.replace("-", "_")
    return [name for name in pending if ":" not in name and (name == key or name.startswith(key + "_"))]


def main():
    parser = argparse.ArgumentParser(description="Summary of the steps of make signoff.")
    parser.add_argument("logs", type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "CHECK"),
                        help="a level and its own checks")
    options = parser.parse_args()

    pending = read_pending(options.pending)
    failed = []
    listed = []
    passed_checks = set()
    failed_checks = set()
    lines = []
    for level, *checks in options.level:
        for step in ["build", "signoff"] + checks:
            status_path = options.logs / f"{level}.{step}.status"
            log_path = options.logs / f"{level}.{step}.log"
            status = status_path.read_text().strip() if status_path.is_file() else "NOT RUN"
            detail = ""
            if step == "signoff" and status != "NOT RUN":
                found = list(VERDICT.finditer(log_path.read_text())) if log_path.is_file() else []
                if not found:
                    status, detail = "FAIL", "no verdict line in the log"
                else:
                    detail = found[-1].group(0)
                    if status == "PASS" and found[-1].group(1) != "PASS":
                        status = found[-1].group(1)
            if step in checks:
                (passed_checks if status == "PASS" else failed_checks).add(step)
            if status == "PASS":
                lines.append(f"{level:26} {step:22} PASS  {detail}")
                continue
            rows = listed_rows(step, pending) if step in checks and status == "FAIL" else []
            if step == "signoff" and status == "OPEN":
                listed.append((level, step))
                lines.append(f"{level:26} {step:22} OPEN  {detail}")
            elif rows:
                listed.append((level, step))
                lines.append(f"{level:26} {step:22} FAIL  listed miss, signoff/pending {', '.join(rows)}")
                for row in rows:
                    lines.append(f"{'':50}{row}: {pending[row]}")
            else:
                failed.append((level, step))
                lines.append(f"{level:26} {step:22} {status}  {detail}".rstrip())
                if log_path.is_file():
                    for tail in log_path.read_text().splitlines()[-5:]:
                        lines.append(f"{'':50}{tail}")
            if log_path.is_file():
                lines.append(f"{'':50}log {log_path}")

    stale = sorted({row for check in passed_checks - failed_checks for row in listed_rows(check, pending)})
    for row in stale:
        failed.append(("pending", row))
        lines.append(f"{'pending':26} {row:22} FAIL  the row lists a miss of a check that passed at every level")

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
