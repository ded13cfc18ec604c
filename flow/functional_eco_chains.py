#!/usr/bin/env python3
"""Scan chain map of the functional ECO: each new flop takes the place of the flop that it was
stitched ahead of, and every entry from there to the chain's end moves up one place and changes
its inversion, since each flop inverts."""

import sys


def main(start_map, inserts, output):
    with open(start_map) as stream:
        lines = stream.read().splitlines()
    with open(inserts) as stream:
        pairs = [line.split() for line in stream if line.strip()]
    for new, beside in pairs:
        beside = beside.replace("\\", "")
        found = [line.split() for line in lines if not line.startswith("#") and line.split()[2].replace("\\", "") == beside]
        if len(found) != 1:
            sys.exit(f"{beside} appears {len(found)} times in the scan chain map")
        chain, position = found[0][0], int(found[0][1])
        updated = []
        for line in lines:
            fields = line.split()
            if line.startswith("#") or fields[0] != chain or int(fields[1]) < position:
                updated.append(line)
                continue
            if len(fields) == 4 and fields[2].replace("\\", "") == beside:
                escaped = new.replace("\\", "").replace("[", "\\[").replace("]", "\\]")
                updated.append(" ".join([chain, str(position), escaped, str(position % 2)]))
            fields[1] = str(int(fields[1]) + 1)
            fields[3] = str(1 - int(fields[3]))
            updated.append(" ".join(fields))
        lines = updated
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: functional_eco_chains.py START_MAP INSERTS OUTPUT")
    main(*sys.argv[1:])
