#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import cell_models

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
PERIOD_NS = 0.7407
SCRIPT_DIR = Path(__file__).resolve().parent
REPOSITORY = SCRIPT_DIR.parent.parent
MACRO_MODELS = [REPOSITORY / "rtl" / "macros" / "fakeram7_64x256.v", REPOSITORY / "rtl" / "macros" / "fakeregfile_128x64.v"]
BENCH = REPOSITORY / "tb" / "seedsnipe_fec_tb.sv"

# Each run and the two figures of the bench that bound its window.
WINDOWS = {
    "sustained": ("power_start_ns", "power_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"


class PowerError(Exception):
    pass


def kit_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise PowerError("FLOW_HOME is not set")
    library = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for threshold in ("RVT", "LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(library.glob(f"asap7sc7p5t_{family}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise PowerError(f"no TT Liberty for {family} {threshold} in {library}")
            files.append(found[0])
    macros = [library / "fakeram7_64x256.lib", library / "fakeregfile_128x64.lib"]
    for path in macros:
        if not path.is_file():
            raise PowerError(f"{path} is missing")
    return files, macros


def run(command, log, timeout, cwd=REPOSITORY):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise PowerError(f"{command[0]} ran over {timeout} s, see {log}")
    return result.returncode, Path(log).read_text()


# The bench is built again only when the stamp beside it changes. The stamp
# holds the hash of every source, the build command and the simulator's version.
def build_stamp(simulator, sources, command):
    version = subprocess.run(simulator + ["--version"], capture_output=True, text=True, timeout=60)
    if version.returncode != 0 or not version.stdout.strip():
        raise PowerError(f"'{shlex.join(simulator)} --version' ended with exit {version.returncode}")
    lines = [f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}" for path in sources]
    return "\n".join(lines + [shlex.join(command), version.stdout.strip()]) + "\n"


# The netlist is copied first, so that the simulation and the power report
# read the same file while the flow may write a new one.
def build(simulator, netlist, work, cell_liberty, bench, bench_top):
    copy = work / "netlist.v"
    if not copy.is_file() or copy.read_bytes() != netlist.read_bytes():
        shutil.copyfile(netlist, copy)
    models = work / "cells.v"
    fresh = work / "cells.v.new"
    cell_models.write_models(cell_liberty, cell_models.netlist_masters(copy), fresh)
    if models.is_file() and models.read_bytes() == fresh.read_bytes():
        fresh.unlink()
    else:
        fresh.replace(models)
    sources = [SCRIPT_DIR / "power_harness.sv", bench, copy, models] + MACRO_MODELS
    binary = work / "obj" / "Vpower_harness"

    # The dump must reach the pins of the cells in tb.dut, which are the
    # fourth level from the harness. At three it holds only the ports of dut.
    command = simulator + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           "--trace-saif", "--trace-underscore", "--trace-depth", "4", "-j", "4",
                           f"-DPOWER_BENCH={bench_top}", "--top-module", "power_harness", "-Mdir", str(work / "obj")] \
        + [str(path) for path in sources]
    stamp = work / "build.sha"
    inputs = build_stamp(simulator, sources, command)
    if binary.exists() and stamp.is_file() and stamp.read_text() == inputs:
        return binary, copy
    stamp.unlink(missing_ok=True)
    shutil.rmtree(work / "obj", ignore_errors=True)
    code, _ = run(command, work / "build.log", 3600)
    if code != 0 or not binary.exists():
        raise PowerError(f"the netlist bench did not build, see {work / 'build.log'}")
    stamp.write_text(inputs)
    return binary, copy


# Activity is dumped from time zero to each end of the window, and the
# window is the difference of the two, so that the values and toggles that
# the dump records at its start cancel. Both files come from the same binary
# and have the same lines. The clock ports are dropped and take their
# activity from the SDC clocks, because a simulator may record core_clk with
# a single toggle.
STATES = ("T0", "T1", "TZ", "TX", "TB", "TC")
NET_LINE = re.compile(r"^(\s*\((\S+))\s+" + r"\s+".join(rf"\({state} (\d+)\)" for state in STATES) + r"\)\s*$")


def window_activity(early, late, window, start_ps, end_ps):
    with open(early) as first, open(late) as second, open(window, "w") as target:
        for number, (before, after) in enumerate(zip(first, second), 1):
            if before.startswith("(DURATION"):
                if before.split()[1] != f"{start_ps})" or after.split()[1] != f"{end_ps})":
                    raise PowerError(f"{early}, {late}: durations are not the window ends {start_ps} and {end_ps} ps")
                target.write(f"(DURATION {end_ps - start_ps})\n")
                continue
            head, tail = NET_LINE.match(before), NET_LINE.match(after)
            if head is None and tail is None:
                if before != after:
                    raise PowerError(f"{early}, {late}: line {number} differs")
                target.write(before)
                continue
            if head is None or tail is None or head.group(1) != tail.group(1):
                raise PowerError(f"{early}, {late}: line {number} is not the same net")
            if head.group(2) in ("core_clk", "cfg_clk"):
                continue
            counts = [int(tail.group(index)) - int(head.group(index)) for index in range(3, 9)]
            if min(counts) < 0 or sum(counts[:5]) != end_ps - start_ps:
                raise PowerError(f"{late}: line {number} does not cover the window")
            target.write(head.group(1) + " " + " ".join(f"({state} {count})" for state, count in zip(STATES, counts)) + ")\n")
        if first.readline() or second.readline():
            raise PowerError(f"{early}, {late}: different lengths")


# The first pass runs the whole test for its verdict and window. Two more
# stop at the ends of the window and write the activity up to there.
def simulate(binary, work, test, cases):
    arguments = [str(binary), f"+test={test}", f"+period_ns={PERIOD_NS}"] + ([f"+cases={cases}"] if cases else [])
    code, log = run(arguments, work / f"{test}.log", 1800)
    if code != 0:
        raise PowerError(f"run {test} ended with exit {code}, see {work / f'{test}.log'}")
    lines = log.splitlines()
    figures = dict(re.findall(r"^FIGURE (\w+) " + NUMBER + r"\s*$", log, re.M))
    verdict = next((line for line in reversed(lines) if line.startswith("BENCH ")), "no BENCH line")
    start_name, end_name = WINDOWS[test]
    if start_name not in figures or end_name not in figures:
        raise PowerError(f"run {test} printed no {start_name} and {end_name}, see {work / f'{test}.log'}")
    start, end = float(figures[start_name]), float(figures[end_name])
    if not 0 < start < end:
        raise PowerError(f"run {test}: window {start} to {end} ns is empty")

    start_ps, end_ps = round(start * 1000), round(end * 1000)
    dumps = []
    for name, stop_ps in (("start", start_ps), ("end", end_ps)):
        dump = work / f"{test}_{name}.saif"
        dump.unlink(missing_ok=True)
        log = work / f"{test}_{name}.log"
        code, text = run(arguments + [f"+activity_end_ns={stop_ps / 1000}", f"+activity_file={dump}"], log, 1800)
        if code != 0 or not re.search(r"^ACTIVITY END ", text, re.M) or not dump.is_file():
            raise PowerError(f"run {test} wrote no activity up to {stop_ps} ps, see {log}")
        dumps.append(dump)
    activity = work / f"{test}.saif"
    window_activity(dumps[0], dumps[1], activity, start_ps, end_ps)
    return verdict, start, end, activity


# Parasitics estimated from the placement of a DEF, for a layout view that
# has no extracted ones yet.
def estimate_spef(layout, def_file, lefs, liberty, work):
    spef = work / "estimate.spef"
    environment = dict(os.environ, POWER_LIBERTY=" ".join(str(path) for path in liberty),
                       POWER_LEF=" ".join(str(path) for path in lefs), INPUT_DEF=str(def_file),
                       POWER_SDC=str(REPOSITORY / "constraints" / "func.sdc"), OUTPUT_SPEF=str(spef))
    spef.unlink(missing_ok=True)
    with open(work / "estimate_spef.log", "w") as handle:
        result = subprocess.run(layout + [str(SCRIPT_DIR / "write_spef.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=REPOSITORY,
                                timeout=3600)
    if result.returncode != 0 or not spef.is_file():
        raise PowerError(f"no parasitics estimated from {def_file}, see {work / 'estimate_spef.log'}")
    return spef


def report_power(layout, netlist, spef, activity, liberty, report):
    environment = dict(os.environ, POWER_LIBERTY=" ".join(str(path) for path in liberty),
                       POWER_NETLIST=str(netlist), POWER_SDC=str(REPOSITORY / "constraints" / "func.sdc"),
                       POWER_SPEF=str(spef) if spef else "", POWER_ACTIVITY=str(activity),
                       POWER_SCOPE="power_harness/tb/dut")
    with open(report, "w") as handle:
        result = subprocess.run(layout + [str(SCRIPT_DIR / "report_power.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=REPOSITORY,
                                timeout=3600)
    if result.returncode != 0:
        raise PowerError(f"the power report ended with exit {result.returncode}, see {report}")


# Groups in watts: internal, switching, leakage, total. Standard-cell power is
# the total less macros and pads.
def read_report(report):
    text = Path(report).read_text()
    if re.search(r"^Error", text, re.M):
        raise PowerError(f"{report}: {re.search(r'^Error.*$', text, re.M).group(0)}")
    groups = {}
    for group in GROUPS:
        found = re.search(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.M)
        if found is None:
            raise PowerError(f"{report}: no {group} row in the power report")
        groups[group] = [float(value) for value in found.groups()]
    hits = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    misses = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if hits is None or misses is None:
        raise PowerError(f"{report}: no activity annotation counts")
    hits, pins = int(hits.group(1)), int(hits.group(1)) + int(misses.group(1))
    if hits == 0:
        raise PowerError(f"{report}: no pin took its activity from the simulation")
    cells = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
    parts = groups["Sequential"][3] + groups["Combinational"][3] + groups["Clock"][3]
    if abs(parts - cells) > 1e-3 * max(abs(cells), 1e-9):
        raise PowerError(f"{report}: groups add up to {parts:.6g} W, total less macros {cells:.6g} W")
    return cells, groups, 100.0 * hits / pins


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power of a netlist, "
                                     "from the bench's sustained and idle runs.")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--spef", type=Path, help="parasitics of the final layout")
    parser.add_argument("--def", dest="def_file", type=Path, help="placed DEF of the netlist, to estimate parasitics from")
    parser.add_argument("--lef", action="append", type=Path, default=[], help="LEF files for --def")
    parser.add_argument("--work", type=Path, help="build folder")
    parser.add_argument("--simulator", help="command that builds the bench binary, to which the script adds "
                        "--binary, -Mdir and the sources")
    parser.add_argument("--layout", help="command that runs a layout Tcl script and exits, given the script last")
    parser.add_argument("--reports", type=Path, help="judge sustained.rpt and idle.rpt of this folder alone")
    parser.add_argument("--out", type=Path, help="figure file")
    parser.add_argument("--bench", type=Path, default=BENCH, help="testbench file (CORES = 3 by default)")
    parser.add_argument("--bench-top", default="seedsnipe_fec_tb", help="module of the testbench")
    parser.add_argument("--cases", help="vector folder given to the bench as +cases")
    options = parser.parse_args()

    lines = []
    try:
        reports = {}
        if options.reports is not None:
            for test in WINDOWS:
                reports[test] = options.reports / f"{test}.rpt"
                if not reports[test].is_file():
                    raise PowerError(f"{reports[test]} is missing")
            lines.append(f"reports {options.reports}")
        else:
            if options.netlist is None or options.work is None:
                raise PowerError("give --netlist and --work, or --reports")
            if not options.simulator or not options.layout:
                raise PowerError("give --simulator and --layout with --netlist")
            simulator, layout = shlex.split(options.simulator), shlex.split(options.layout)
            if options.spef and options.def_file:
                raise PowerError("give --spef or --def, not both")
            if options.def_file and not options.lef:
                raise PowerError("--def needs the LEF files")
            inputs = [options.netlist, options.bench] + MACRO_MODELS + [path for path in (options.spef, options.def_file) if path]
            for path in inputs + options.lef:
                if not path.is_file():
                    raise PowerError(f"{path} is missing")
            options.work.mkdir(parents=True, exist_ok=True)
            cell_liberty, macro_liberty = kit_liberty()
            spef = options.spef
            if options.def_file:
                spef = estimate_spef(layout, options.def_file, options.lef, cell_liberty + macro_liberty,
                                     options.work)
                lines.append(f"parasitics estimated from the placement of {options.def_file} (estimate)")
            else:
                lines.append("parasitics " + (str(spef) if spef else "none (estimate)"))
            binary, netlist = build(simulator, options.netlist, options.work, cell_liberty, options.bench,
                                    options.bench_top)
            lines.insert(0, f"netlist {options.netlist}")
            lines.append("corner TT, macros on their abstract models and left out of the figure")
            for test in WINDOWS:
                verdict, start, end, activity = simulate(binary, options.work, test, options.cases)
                lines.append(f"run {test}: {verdict}, window {start:.3f} to {end:.3f} ns")
                if verdict != "BENCH PASS":
                    raise PowerError(f"run {test} did not pass on the netlist ({verdict})")
                reports[test] = options.work / f"{test}.rpt"
                report_power(layout, netlist, spef, activity, cell_liberty + macro_liberty, reports[test])

        power = {}
        for test, report in reports.items():
            cells, groups, annotated = read_report(report)
            power[test] = cells
            lines.append(f"{test}_cell_power_mw {1e3 * cells:.4f} (sequential {1e3 * groups['Sequential'][3]:.4f}, "
                         f"combinational {1e3 * groups['Combinational'][3]:.4f}, clock {1e3 * groups['Clock'][3]:.4f}, "
                         f"macro {1e3 * groups['Macro'][3]:.4f} not counted), {annotated:.1f}% of pins annotated")
            if annotated < MIN_ANNOTATED_PCT:
                raise PowerError(f"{report}: activity annotated on {annotated:.1f}% of pins, under {MIN_ANNOTATED_PCT:.0f}%")
        if power["sustained"] <= 0:
            raise PowerError("full-load standard-cell power is not positive")
        ratio = 100.0 * power["idle"] / power["sustained"]
        lines.append(f"idle_power_ratio_pct {ratio:.2f}")
        passed = ratio <= LIMIT_PCT
        lines.append(f"idle power: {'PASS' if passed else 'FAIL'}, idle at {ratio:.2f}% of full-load "
                     f"standard-cell power, limit {LIMIT_PCT:.0f}%")
    except (PowerError, cell_models.ModelError, OSError, subprocess.TimeoutExpired) as error:
        lines.append(f"idle power: FAIL, {error}")
        passed = False

    print("\n".join(lines))
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
