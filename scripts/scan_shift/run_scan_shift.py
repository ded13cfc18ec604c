#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 16
MAX_LENGTH = 2400
SUFFIXES = ("R", "L", "SL")
SCRIPT_DIR = Path(__file__).resolve().parent
REPOSITORY = SCRIPT_DIR.parent.parent


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def read_chain_map(path):
    chains = {}
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4:
                fail(f"{path}:{number}: expected chain, position, instance, inverted")
            try:
                chain, position, inverted = int(fields[0]), int(fields[1]), int(fields[3])
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            if not 0 <= chain < CHAINS or inverted not in (0, 1):
                fail(f"{path}:{number}: chain or inversion out of range")
            if fields[2] in seen:
                fail(f"{path}:{number}: {fields[2]} is on a chain twice")
            seen.add(fields[2])
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                fail(f"{path}:{number}: chain {chain} position {position} is out of order")
            entries.append((fields[2], inverted))
    for chain in range(CHAINS):
        if not chains.get(chain):
            fail(f"chain {chain} is missing from {path}")
        if len(chains[chain]) > MAX_LENGTH:
            fail(f"chain {chain} has {len(chains[chain])} flops, over {MAX_LENGTH}")
    return chains


# The kit ships RVT models only. Each module is copied under the LVT and SLVT
# names, and flop outputs get 10 ps so that a flop behind a clock gate still
# samples its SI before the flop ahead of it changes. Specify blocks are
# dropped, since the run is functional and Icarus rejects some of them, and
# the timing checks' delayed pins are wired straight to the real ones.
def wire_delayed(block):
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", block)
    if header is None:
        return block
    ports = {name.strip() for name in header.group(1).split(",")}

    def assigns(match):
        names = [name.strip() for name in match.group(2).split(",")]
        lines = [f"\n\tassign {name} = {name[8:]};" for name in names if name[8:] in ports]
        return match.group(1) + "".join(lines)

    return re.sub(r"^(\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;)", assigns, block, flags=re.M)


def write_cell_models(work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    model_dir = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [model_dir / "empty.v"]
    if len(sources) < 6 or not all(path.exists() for path in sources):
        fail(f"the kit's cell models are incomplete in {model_dir}")
    module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
    output = ["`timescale 1ns/10ps"]
    names = set()
    for path in sources:
        text = path.read_text()
        modules = []
        for match in module_pattern.finditer(text):
            block = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(0), flags=re.S | re.M)
            block = wire_delayed(block)
            if re.match(r"(DFF|SDF)", match.group(1)):
                block = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #(0.01) (\1,", block)
            modules.append((match.group(1), block))
        output.append(module_pattern.sub("", text))
        for suffix in SUFFIXES:
            for base, block in modules:
                output.append(block.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{suffix}", 1))
                names.add(f"{base}_ASAP7_75t_{suffix}")
    models = work / "asap7_cells.v"
    models.write_text("\n".join(output) + "\n")
    return models, names


def netlist_cells(netlist):
    text = netlist.read_text()
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(", text, re.M))


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def break_chain(netlist, chains, chain, work):
    entries = chains[chain]
    victim = entries[len(entries) // 2][0]
    name = re.escape(verilog_name(victim).rstrip())
    text = netlist.read_text()
    pattern = re.compile(r"(SDFHx\d_ASAP7_75t_\w+\s+" + name + r"\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    broken, count = pattern.subn(r"\1.SI(1'b0)", text)
    if count != 1:
        fail(f"found {count} instances named {victim} in {netlist}")
    copy = work / "broken_netlist.v"
    copy.write_text(broken)
    print(f"scan shift: chain {chain} broken at {victim}, SI tied low in {copy}")
    return copy


def run(netlist, chains, work, timeout):
    models, modelled = write_cell_models(work)
    macros = [REPOSITORY / "rtl" / "macros" / "fakeram7_64x256.v", REPOSITORY / "rtl" / "macros" / "fakeregfile_128x64.v"]
    known = modelled | {"fakeram7_64x256", "fakeregfile_128x64"}
    unknown = sorted(netlist_cells(netlist) - known)
    if unknown:
        fail(f"no simulation model for {', '.join(unknown[:10])}")
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
               str(SCRIPT_DIR / "scan_shift_tb.v"), str(netlist), str(models)] + [str(path) for path in macros]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-4000:])
        fail(f"the netlist did not compile, see {work / 'compile.log'}")

    inverted = 0
    arguments = []
    for chain in range(CHAINS):
        last_inverted = chains[chain][-1][1]
        inverted |= (last_inverted ^ 1) << chain
        arguments.append(f"+length{chain}={len(chains[chain])}")
    arguments.append(f"+inverted={inverted:04x}")
    log_path = work / "simulation.log"
    with open(log_path, "w") as handle:
        try:
            simulated = subprocess.run(["vvp", "-n", str(image)] + arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran over {timeout} s")
    log = log_path.read_text()
    results = {}
    for match in re.finditer(r"scan shift: chain (\d+) length (\d+) compared (\d+) errors (\d+)", log):
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    passed = simulated.returncode == 0 and "scan shift: PASS" in log and "FAIL" not in log and len(results) == CHAINS
    return passed, results, log


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a stitched netlist in Icarus Verilog. "
                                     "With --break, one SI pin of a copy is tied low and the run must fail on that chain.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="chain map written by flow/scan_stitch.tcl")
    parser.add_argument("--work", required=True, type=Path, help="build folder for the run")
    parser.add_argument("--break", dest="broken_chain", type=int, help="tie one SI of this chain low and expect a failure")
    parser.add_argument("--timeout", type=int, default=7200)
    options = parser.parse_args()

    for path in (options.netlist, options.chains):
        if not path.is_file():
            fail(f"{path} does not exist")
    options.work.mkdir(parents=True, exist_ok=True)
    chains = read_chain_map(options.chains)
    netlist = options.netlist
    if options.broken_chain is not None:
        if not 0 <= options.broken_chain < CHAINS:
            fail(f"chain {options.broken_chain} does not exist")
        netlist = break_chain(netlist, chains, options.broken_chain, options.work)

    passed, results, log = run(netlist, chains, options.work, options.timeout)
    for line in log.splitlines():
        if line.startswith("scan shift:"):
            print(line)

    if options.broken_chain is None:
        if not passed:
            fail(f"see {options.work / 'simulation.log'}")
        sys.exit(0)
    failing = sorted(chain for chain, (_, _, errors) in results.items() if errors > 0)
    if not passed and failing == [options.broken_chain]:
        print(f"scan shift: the broken copy failed on chain {options.broken_chain} alone, as expected")
        sys.exit(0)
    print(f"scan shift: FAIL, the broken copy gave failing chains {failing}")
    sys.exit(1)


if __name__ == "__main__":
    main()
