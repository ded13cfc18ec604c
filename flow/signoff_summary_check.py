#!/usr/bin/env python3
"""Check of flow/signoff_summary.py on made-up verdict folders of make signoff."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

PASSING_VIEWS = """470 DEF pins, 470 abstract pins, 503 shapes, SIZE 382.32 x 250.56 um against die 382.32 x 250.56 um
lef pins: PASS, every pin with the same direction, use and shapes, and SIZE equal to the die
liberty ports: PASS, slow: every port and arc within 1.0 ps (checks) and 3.0 ps (delays)
liberty ports: PASS, fast: every port and arc within 1.0 ps (checks) and 3.0 ps (delays)
"""


def passing_run(folder, levels):
    folder.mkdir(parents=True)
    for level, *checks in levels:
        for step in ["build", "signoff"] + checks:
            (folder / f"{level}.{step}.status").write_text("PASS\n")
            log = {"signoff": "SIGNOFF PASS (29 checks)\n", "views-check": PASSING_VIEWS}.get(step, "done\n")
            (folder / f"{level}.{step}.log").write_text(log)


def parse_expect(path):
    expect = {"exit": None, "last": None, "shows": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key == "exit" and value in ("0", "1"):
            expect["exit"] = int(value)
        elif key == "last" and value:
            expect["last"] = value
        elif key == "shows" and value:
            expect["shows"].append(value)
        else:
            raise SystemExit(f"signoff summary check: {path}:{number}: unparsed line '{line}'")
    if expect["exit"] is None or expect["last"] is None:
        raise SystemExit(f"signoff summary check: {path} has no exit or no last line")
    return expect


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--summary", required=True, type=Path, help="the summary script under test")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "CHECK"))
    options = parser.parse_args()

    cases = sorted(path for path in options.cases.iterdir() if path.is_dir())
    if not cases:
        raise SystemExit(f"signoff summary check: FAIL, no cases in {options.cases}")
    shutil.rmtree(options.work, ignore_errors=True)
    failures = 0
    for case in cases:
        expect = parse_expect(case / "expect")
        logs = options.work / case.name
        passing_run(logs, options.level)
        names = {f"{level}.{step}.{kind}" for level, *checks in options.level
                 for step in ["build", "signoff"] + checks for kind in ("status", "log")}
        for path in case.iterdir():
            if path.name in ("expect", "absent", "pending"):
                continue
            if path.name not in names:
                raise SystemExit(f"signoff summary check: {path} is no verdict file of make signoff")
            shutil.copy(path, logs / path.name)
        if (case / "absent").is_file():
            for name in (case / "absent").read_text().split():
                (logs / name).unlink()
        pending = case / "pending" if (case / "pending").is_file() else options.cases / "pending"
        command = [sys.executable, str(options.summary), str(logs), "--pending", str(pending)]
        for level in options.level:
            command += ["--level"] + level
        run = subprocess.run(command, capture_output=True, text=True)
        output = run.stdout.splitlines()
        (options.work / f"{case.name}.out").write_text(run.stdout + run.stderr)
        problems = []
        if run.returncode != expect["exit"]:
            problems.append(f"exit {run.returncode}, expected {expect['exit']}")
        if not output or not output[-1].startswith(expect["last"]):
            problems.append(f"last line '{output[-1] if output else ''}', expected '{expect['last']}...'")
        for text in expect["shows"]:
            if not any(text in line for line in output):
                problems.append(f"no line holds '{text}'")
        if problems:
            failures += 1
            print(f"{case.name}: FAIL, {'; '.join(problems)} (output {options.work / case.name}.out)")
        else:
            print(f"{case.name}: PASS, exit {run.returncode}, {output[-1]}")
    if failures:
        print(f"signoff summary check: FAIL, {failures} of {len(cases)} cases")
        return 1
    print(f"signoff summary check: PASS, {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
