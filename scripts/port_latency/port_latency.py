#!/usr/bin/env python3

import argparse
import hashlib
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

LIMIT_CYCLES = 5
SCRIPT_DIR = Path(__file__).resolve().parent
REPOSITORY = SCRIPT_DIR.parent.parent
SAMPLE = re.compile(r"^LATENCY (deal|collect) core (\d+) cycle (\d+) cycles (-?\d+)$")
KNOWN = re.compile(r"^(SUMMARY |LATENCY BENCH DONE$|- |-- |\s*$)")


class RunError(Exception):
    pass


# The bench is built again only when the stamp beside it changes. The stamp
# holds the hash of every source, the build command and the simulator's version.
def build_stamp(simulator, sources, command):
    version = subprocess.run(simulator + ["--version"], capture_output=True, text=True, timeout=60)
    if version.returncode != 0 or not version.stdout.strip():
        raise RunError(f"'{shlex.join(simulator)} --version' ended with exit {version.returncode}")
    lines = [f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}" for path in sources]
    return "\n".join(lines + [shlex.join(command), version.stdout.strip()]) + "\n"


def build_and_run(simulator, cores, rtl, work):
    work.mkdir(parents=True, exist_ok=True)
    sources = [SCRIPT_DIR / "port_latency_tb.sv"] + sorted(rtl.glob("*.v")) \
        + sorted((REPOSITORY / "rtl" / "macros").glob("*.v"))
    binary = work / "obj" / "Vport_latency_tb"
    build = simulator + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                         "--top-module", "port_latency_tb", f"-GCORES={cores}", "-Mdir", str(work / "obj")] \
        + [str(path) for path in sources]
    stamp = work / "build.sha"
    inputs = build_stamp(simulator, sources, build)
    if not binary.exists() or not stamp.is_file() or stamp.read_text() != inputs:
        stamp.unlink(missing_ok=True)
        shutil.rmtree(work / "obj", ignore_errors=True)
        with open(work / "build.log", "w") as log:
            if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode != 0:
                raise RunError(f"the bench did not build, see {work / 'build.log'}")
        stamp.write_text(inputs)
    with open(work / "run.log", "w") as log:
        result = subprocess.run([str(binary)], stdout=log, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0:
        raise RunError(f"the bench ended with exit {result.returncode}, see {work / 'run.log'}")
    return work / "run.log"


def read_samples(log, cores):
    samples = {(kind, core): [] for kind in ("deal", "collect") for core in range(cores)}
    done = False
    for number, line in enumerate(Path(log).read_text().splitlines(), 1):
        found = SAMPLE.match(line)
        if found:
            kind, core, latency = found.group(1), int(found.group(2)), int(found.group(4))
            if core >= cores:
                raise RunError(f"{log}:{number}: core {core} at CORES = {cores}")
            samples[(kind, core)].append(latency)
        elif line.startswith("LATENCY BENCH DONE"):
            done = True
        elif line.startswith("ERROR") or line.startswith("LATENCY BENCH ERRORS"):
            raise RunError(f"{log}:{number}: {line}")
        elif not KNOWN.match(line):
            raise RunError(f"{log}:{number}: unparsed line '{line}'")
    if not done:
        raise RunError(f"{log}: the bench did not finish")
    for (kind, core), values in samples.items():
        if not values:
            raise RunError(f"{log}: no {kind} latency measured at core {core}")
    return samples


def main():
    parser = argparse.ArgumentParser(description="Deal and collect latencies of every core from an RTL run.")
    parser.add_argument("--cores", type=int, default=3)
    parser.add_argument("--simulator", help="command that builds the bench binary, to which the script adds "
                        "--binary, -Mdir and the sources")
    parser.add_argument("--work", type=Path, help="build folder; the bench is built and run there")
    parser.add_argument("--rtl", type=Path, default=REPOSITORY / "rtl", help="RTL folder, macro models aside")
    parser.add_argument("--log", type=Path, help="judge an existing run log instead")
    parser.add_argument("--out", type=Path, help="figure file")
    options = parser.parse_args()

    try:
        if options.log is not None:
            if not options.log.is_file():
                raise RunError(f"{options.log} is missing")
            log = options.log
        elif options.work is not None:
            if not options.simulator:
                raise RunError("give --simulator with --work")
            log = build_and_run(shlex.split(options.simulator), options.cores, options.rtl, options.work)
        else:
            raise RunError("give --work or --log")
        samples = read_samples(log, options.cores)
    except (RunError, OSError, subprocess.TimeoutExpired) as error:
        print(f"port latency: FAIL, {error}")
        sys.exit(1)

    lines = [f"cores {options.cores}"]
    problems = []
    for kind in ("deal", "collect"):
        everything = set()
        for core in range(options.cores):
            values = samples[(kind, core)]
            everything.update(values)
            spread = f"{min(values)}" if min(values) == max(values) else f"{min(values)} to {max(values)}"
            lines.append(f"{kind}_cycles core {core} {spread} ({len(values)} samples)")
        if len(everything) != 1:
            problems.append(f"{kind} latency differs between or within cores ({sorted(everything)})")
        if max(everything) > LIMIT_CYCLES:
            problems.append(f"{kind} latency {max(everything)} cycles is over {LIMIT_CYCLES}")
        lines.append(f"{kind}_cycles {max(everything)}")
    if problems:
        lines.append("port latency: FAIL, " + "; ".join(problems))
    else:
        lines.append(f"port latency: PASS, identical at every core and at most {LIMIT_CYCLES} cycles")
    print("\n".join(lines))
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text("\n".join(lines) + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
