#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
REPOSITORY = SCRIPT_DIR.parent.parent
CASES = REPOSITORY / "tests" / "cases" / "bad_floorplan"
INPUTS = ("placed.def", "floorplan.def", "scan_chains.txt", "settings.tcl")


# A case of the routed stage gives the checker only the DEF, the chain map and
# the LEFs, as make check-chains does.
def run_checker(folder, lefs, missing=None, stage="placed"):
    files = {name: folder / name if (folder / name).exists() else CASES / "reference" / name for name in INPUTS}
    if missing is not None:
        files[missing] = folder / "absent" / missing
    command = [sys.executable, str(SCRIPT_DIR / "check_floorplan.py"),
               "--placed-def", str(files["placed.def"]), "--chains", str(files["scan_chains.txt"])]
    if stage == "placed":
        command += ["--floorplan-def", str(files["floorplan.def"]), "--settings", str(files["settings.tcl"]),
                    "--limits", str(REPOSITORY / "signoff" / "seedsnipe_fec.limits.toml")]
    else:
        command += ["--stage", stage]
    for lef in lefs:
        command += ["--lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL (\w+):", result.stdout, re.M))
    return result.returncode, failed, result.stdout + result.stderr


# The deinterleaver banks of a CORES = 6 placement moved 8 um toward the West edge, which leaves
# their pins less than the two-row West channel and puts the channel's cells in their halos.
def west_banks_case(folder, placed, floorplan, chains):
    folder.mkdir(parents=True, exist_ok=True)
    bank = re.compile(r"^(\s*- u_deinterleaver\.gen_bank\S+ fakeram7_64x256 \+ FIXED \( )(\d+)( \d+ \).*)$")
    moved = 0
    with open(placed) as source, open(folder / "placed.def", "w") as target:
        for line in source:
            match = bank.match(line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) - 8000}{match.group(3)}\n"
                moved += 1
            target.write(line)
    if moved != 4:
        sys.exit(f"FAIL: {placed} has {moved} deinterleaver banks, not 4")
    for name, source in (("floorplan.def", floorplan), ("scan_chains.txt", chains)):
        (folder / name).unlink(missing_ok=True)
        (folder / name).symlink_to(source.resolve())
    (folder / "settings.tcl").write_text((REPOSITORY / "flow" / "settings.tcl").read_text())
    (folder / "expect.txt").write_text("keepouts macro_pins_face_channel\n")
    (folder / "message.txt").write_text("from its pins (West) to the core edge\n")
    return folder


def main():
    parser = argparse.ArgumentParser(description="Run the floorplan checker on its reference and on every bad input.")
    parser.add_argument("--work", required=True, type=Path, help="build folder for the generated cases")
    parser.add_argument("--cores6", nargs=3, type=Path, metavar=("PLACED_DEF", "FLOORPLAN_DEF", "CHAINS"),
                        help="a CORES = 6 placement, from which a case of its own is made")
    options = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        print("FAIL: FLOW_HOME is not set")
        sys.exit(1)
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = [lef_dir / "asap7_tech_1x_201209.lef", lef_dir / "asap7sc7p5t_28_L_1x_220121a.lef",
            lef_dir / "asap7sc7p5t_28_R_1x_220121a.lef", lef_dir / "fakeram7_64x256.lef"]

    long_chain = options.work / "long_chain"
    subprocess.run([sys.executable, str(CASES / "make_cases.py"), "--long-chain", str(long_chain)], check=True)
    folders = sorted(path for path in CASES.iterdir() if path.is_dir() and path.name != "reference") + [long_chain]
    if options.cores6:
        folders.append(west_banks_case(options.work / "cores6_west_banks", *options.cores6))
        lefs.append(lef_dir / "fakeregfile_128x64.lef")

    misses = 0
    code, failed, log = run_checker(CASES / "reference", lefs)
    if code != 0 or failed:
        print(f"MISS reference: exit {code}, failing {sorted(failed)}")
        print(log)
        misses += 1
    else:
        print("PASS reference: every check passes")

    code, failed, log = run_checker(CASES / "reference", lefs, stage="routed")
    if code != 0 or failed:
        print(f"MISS reference, routed stage: exit {code}, failing {sorted(failed)}")
        print(log)
        misses += 1
    else:
        print("PASS reference, routed stage: every check passes")

    # An empty expect.txt marks a good case, which must pass. A message.txt
    # holds text that the failure must print.
    for folder in folders:
        expected = set((folder / "expect.txt").read_text().split())
        stage = (folder / "stage.txt").read_text().strip() if (folder / "stage.txt").exists() else "placed"
        message = (folder / "message.txt").read_text().strip() if (folder / "message.txt").exists() else ""
        code, failed, log = run_checker(folder, lefs, stage=stage)
        if not expected and code == 0 and not failed:
            print(f"PASS {folder.name}: every check passes ({stage})")
        elif expected and code == 1 and failed == expected and message in log:
            print(f"PASS {folder.name}: rejected by {' '.join(sorted(failed))} ({stage})")
        else:
            print(f"MISS {folder.name}: exit {code}, failing {sorted(failed)}, expected {sorted(expected)} ({stage})")
            if message and message not in log:
                print(f"     the log lacks: {message}")
            print(log)
            misses += 1

    for name in INPUTS:
        code, _, log = run_checker(CASES / "reference", lefs, missing=name)
        if code == 2 and "does not exist" in log:
            print(f"PASS missing {name}: exit {code}")
        else:
            print(f"MISS missing {name}: exit {code}")
            print(log)
            misses += 1

    print(f"test_bad_inputs: {len(folders) + 2 + len(INPUTS)} runs, {misses} missed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
