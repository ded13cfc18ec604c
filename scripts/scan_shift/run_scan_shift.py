#!/usr/bin/env python3

import argparse
import gzip
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
MAX_LENGTH = 2400
SCRIPT_DIR = Path(__file__).resolve().parent
REPOSITORY = SCRIPT_DIR.parent.parent

MACROS = ("fakeram7_64x256", "fakeregfile_128x64")


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


# Returns the flops of each chain as (instance, inverted) and the lockup
# latches as (latch, launching flop, next flop).
def read_chain_map(path):
    chains = {}
    lockups = {}
    seen = set()
    pending = None
    last_line = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            lockup = len(fields) == 5 and fields[4] == "lockup"
            if len(fields) != 4 and not lockup:
                fail(f"{path}:{number}: expected chain, position, instance, inverted and an optional lockup")
            try:
                chain, position, inverted = int(fields[0]), int(fields[1]), int(fields[3])
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            if not 0 <= chain < CHAINS or inverted not in (0, 1):
                fail(f"{path}:{number}: chain or inversion out of range")
            name = fields[2].replace("\\", "")
            if name in seen:
                fail(f"{path}:{number}: {name} is on a chain twice")
            seen.add(name)
            entries = chains.setdefault(chain, [])
            if pending is not None:
                if pending[0] != chain or lockup:
                    fail(f"{path}:{pending[2]}: lockup latch {pending[1]} is not followed by a flop of chain {pending[0]}")
                lockups[chain][-1] += (name,)
                pending = None
            if lockup:
                if last_line != (chain, False) or position != len(entries) - 1:
                    fail(f"{path}:{number}: lockup latch {name} does not follow the flop at position {position} of chain {chain}")
                if inverted != entries[-1][1] ^ 1:
                    fail(f"{path}:{number}: lockup latch {name} records inversion {inverted}, its launching flop gives {entries[-1][1] ^ 1}")
                lockups.setdefault(chain, []).append((name, entries[-1][0]))
                pending = (chain, name, number)
                last_line = (chain, True)
                continue
            if position != len(entries):
                fail(f"{path}:{number}: chain {chain} position {position} is out of order")
            entries.append((name, inverted))
            last_line = (chain, False)
    if pending is not None:
        fail(f"{path}:{pending[2]}: lockup latch {pending[1]} ends chain {pending[0]}")
    for chain in range(CHAINS):
        if not chains.get(chain):
            fail(f"chain {chain} is missing from {path}")
        if len(chains[chain]) > MAX_LENGTH:
            fail(f"chain {chain} has {len(chains[chain])} flops, over {MAX_LENGTH}")
    return chains, lockups


def run_tool(command, timeout, **streams):
    try:
        return subprocess.run(command, timeout=timeout, **streams)
    except OSError as error:
        fail(f"{command[0]} did not start: {error}")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {timeout} s")


# CELL MODELS

def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def clock_gate_cells(libraries):
    cells = []
    for library in libraries:
        text = read_text(library)
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text[match.start():end])
            if kind:
                cells.append((match.group(1), kind.group(1)))
    return cells


# The model writer leaves out the clock gates, whose function is a
# statetable. Those are written here.
def write_cell_models(libraries, work, options):
    models = work / "cells.v"
    models.unlink(missing_ok=True)
    command = shlex.split(options.models) + [str(models)]
    with open(work / "cells.log", "w") as handle:
        result = run_tool(command, 300, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not models.is_file():
        print((work / "cells.log").read_text()[-2000:])
        fail("the cell models could not be written from the Liberty files")

    written = modelled_cells(models)
    if not written:
        fail(f"{models} holds no cell model")
    gates = []
    for name, kind in clock_gate_cells(libraries):
        if kind != "latch_posedge_precontrol":
            continue
        if name in written:
            fail(f"the model writer wrote a model of the clock gate {name}")
        gates.append(f"""
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
""")
    if not gates:
        fail("no clock gate cell found in the Liberty files")
    with open(models, "a") as handle:
        handle.write("".join(gates))
    return models


def modelled_cells(models):
    return set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), re.M))


# NETLIST

def netlist_cells(netlist):
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.)", netlist, re.M):
        if match.group(1) not in ("module", "assign"):
            cells.setdefault(match.group(1), match.group(3) == ")")
            cells[match.group(1)] &= match.group(3) == ")"
    return cells


def plain_name(name):
    return name.strip().lstrip("\\").strip()


# Pin connections of every instance of the cells that match prefix.
def instances(netlist, prefix):
    found = {}
    pattern = re.compile(r"^\s*(" + prefix + r"\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(netlist):
        pins = {pin: plain_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        found[plain_name(match.group(2))] = (match.group(1), pins)
    return found


def check_chain_map(netlist, chains, lockups):
    flops = instances(netlist, "SDF")
    mapped = {instance for entries in chains.values() for instance, _ in entries}
    missing = sorted(mapped - set(flops))
    if missing:
        fail(f"{len(missing)} flops of the chain map are not scan flops of the netlist, first {missing[0]}")
    unmapped = sorted(set(flops) - mapped)
    if unmapped:
        fail(f"{len(unmapped)} scan flops of the netlist are on no chain, first {unmapped[0]}")

    # A lockup latch takes D from the launching QN, is clocked from the
    # launching clock net and drives the next SI. D and SI are traced back
    # through buffers and inverters, which repair may add on scan nets.
    latches = instances(netlist, "D[LH]L")
    repeaters = instances(netlist, "(?:BUF|HB|INV|CKINV)")
    driven = {pins["Y"]: pins.get("A") for _, pins in repeaters.values() if "Y" in pins}

    def upstream(net):
        for _ in range(64):
            if net not in driven:
                break
            net = driven[net]
        return net

    on_chains = set()
    for chain, entries in sorted(lockups.items()):
        for latch, launching, following in entries:
            on_chains.add(latch)
            if latch not in latches:
                fail(f"lockup latch {latch} of chain {chain} is not in the netlist")
            cell, pins = latches[latch]
            if not cell.startswith("DLLx1_ASAP7_75t_"):
                fail(f"lockup latch {latch} of chain {chain} is {cell}, not DLLx1_ASAP7_75t_*")
            found = {"D": upstream(pins.get("D")), "CLK": pins.get("CLK"), "Q": pins.get("Q")}
            wanted = {"D": flops[launching][1].get("QN"), "CLK": flops[launching][1].get("CLK"),
                      "Q": upstream(flops[following][1].get("SI"))}
            for pin, net in wanted.items():
                if net is None or found[pin] != net:
                    fail(f"lockup latch {latch} of chain {chain} has {pin} on {found[pin]}, not {net}")
    stray = sorted(latch for latch in latches if latch.startswith("scan_lockup_") and latch not in on_chains)
    if stray:
        fail(f"{len(stray)} lockup latches of the netlist are on no chain, first {stray[0]}")
    return len(flops), len(on_chains)


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def break_chain(netlist, chains, chain, work):
    entries = chains[chain]
    victim = entries[len(entries) // 2][0]
    name = re.escape(verilog_name(victim).rstrip())
    pattern = re.compile(r"(SDF\w+\s+" + name + r"\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    broken, count = pattern.subn(r"\1.SI(1'b0)", netlist)
    if count != 1:
        fail(f"found {count} scan flops named {victim}")
    copy = work / "broken_netlist.v"
    copy.write_text(broken)
    print(f"scan shift: chain {chain} broken at {victim}, SI tied low in {copy}")
    return copy


# SIMULATION

def simulate(netlist_path, models, chains, work, options):
    netlist = netlist_path.read_text()
    macros = [REPOSITORY / "rtl" / "macros" / f"{name}.v" for name in MACROS]
    known = modelled_cells(models) | set(MACROS)
    cells = netlist_cells(netlist)
    unknown = sorted(cell for cell, physical in cells.items() if cell not in known and not physical)
    if unknown:
        fail(f"no simulation model for {', '.join(unknown[:10])}")
    physical = work / "physical_cells.v"
    physical.write_text("".join(f"module {cell};\nendmodule\n" for cell, portless in sorted(cells.items())
                                if portless and cell not in known))

    inverted = 0
    arguments = []
    for chain in range(CHAINS):
        last_inverted = chains[chain][-1][1]
        inverted |= (last_inverted ^ 1) << chain
        arguments.append(f"+length{chain}={len(chains[chain])}")
    arguments.append(f"+inverted={inverted:04x}")
    sources = [SCRIPT_DIR / "scan_shift_tb.v", netlist_path, models, physical] + macros
    file_list = work / "files.f"
    file_list.write_text("\n".join([str(path) for path in sources] + arguments) + "\n")
    command = shlex.split(options.simulator) + [str(file_list)]
    log_path = work / "simulation.log"
    with open(log_path, "w") as handle:
        simulated = run_tool(command, options.timeout, stdout=handle, stderr=subprocess.STDOUT)
    log = log_path.read_text()
    results = {}
    for match in re.finditer(r"scan shift: chain (\d+) length (\d+) compared (\d+) errors (\d+)", log):
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    passed = simulated.returncode == 0 and "scan shift: PASS" in log and "FAIL" not in log and len(results) == CHAINS
    return passed, results, log


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a stitched netlist in shift mode. "
                                     "With --break, one SI pin of a copy is tied low and the run must fail on that chain.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="chain map of the stage, lockup latches included")
    parser.add_argument("--liberty", required=True, type=Path, action="append", help="cell library, once a file")
    parser.add_argument("--models", required=True, help="command that writes the cell models, completed by the output file")
    parser.add_argument("--work", required=True, type=Path, help="build folder for the run")
    parser.add_argument("--break", dest="broken_chain", type=int, help="tie one SI of this chain low and expect a failure")
    parser.add_argument("--simulator", required=True, help="simulator command, completed by the file list")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    for path in [options.netlist, options.chains] + options.liberty:
        if not path.is_file():
            fail(f"{path} does not exist")
    options.work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    chains, lockups = read_chain_map(options.chains)
    flops, latches = check_chain_map(options.netlist.read_text(), chains, lockups)
    models = write_cell_models(options.liberty, options.work, options)
    netlist = options.netlist
    if options.broken_chain is not None:
        if not 0 <= options.broken_chain < CHAINS:
            fail(f"chain {options.broken_chain} does not exist")
        netlist = break_chain(netlist.read_text(), chains, options.broken_chain, options.work)

    passed, results, log = simulate(netlist, models, chains, options.work, options)
    for line in log.splitlines():
        if line.startswith("scan shift:"):
            print(line)
    print(f"scan shift: {flops} scan flops and {latches} lockup latches on {CHAINS} chains, run in {time.monotonic() - started:.0f} s")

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
