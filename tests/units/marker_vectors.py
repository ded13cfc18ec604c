#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from fec_model.code import Encoder  # noqa: E402
from fec_model.marker import mark  # noqa: E402

Z = 16
COLUMNS = 36
GROUPS = 12
DATA_GROUPS = 11


# The table is read from the specification text, so the RTL constant is
# checked against the document rather than against another copy.
def spec_shift_table():
    text = (ROOT / "doc" / "specification.rst").read_text()
    table = []
    for layer in range(3):
        match = re.search(r"layer %d:((?:\s+\d+){36})" % layer, text)
        if match is None:
            raise SystemExit("shift table row %d not found in the specification" % layer)
        table.append([int(value) for value in match.group(1).split()])
    return table


def syndromes(bits, shift):
    checks = []
    for layer in range(3):
        for row in range(Z):
            value = 0
            for column in range(COLUMNS):
                value ^= bits[Z * column + (row + shift[layer][column]) % Z]
            checks.append(value)
    return checks


def marks(checks, shift, thresh, erase_en):
    beats = []
    for group in range(DATA_GROUPS):
        word = 0
        for lane in range(3):
            column = 3 * group + lane
            for row in range(Z):
                count = sum(checks[Z * layer + (row - shift[layer][column]) % Z] for layer in range(3))
                if erase_en and count > thresh:
                    word |= 1 << (16 * lane + row)
        beats.append(word)
    return beats


def group_word(bits, group):
    word = 0
    for lane in range(3):
        for row in range(Z):
            word |= bits[Z * (3 * group + lane) + row] << (16 * lane + row)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--codewords", type=int, default=400)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    shift = spec_shift_table()
    encoder = Encoder()

    stimulus = []
    expected = []
    for index in range(args.codewords):
        kind = index % 8
        if kind == 0:
            bits = [0] * (Z * COLUMNS)
        elif kind == 1:
            bits = [1] * (Z * COLUMNS)
        elif kind == 7:
            bits = [rng.getrandbits(1) for _ in range(Z * COLUMNS)]
        else:
            bits = [int(bit) for bit in encoder.encode([rng.getrandbits(1) for _ in range(528)])]
            for _ in range(rng.choice([0, 1, 1, 2, 3, 5, 8, 20])):
                bits[rng.randrange(Z * COLUMNS)] ^= 1
        thresh = rng.randrange(4)
        erase_en = rng.random() < 0.8

        # Gaps of 0 to 20 cycles, with back-to-back runs more often
        gap = 0 if rng.random() < 0.5 else rng.randrange(21)
        for _ in range(gap):
            stimulus.append((0, 0, rng.randrange(4), rng.getrandbits(1), rng.getrandbits(48)))
        for group in range(GROUPS):
            first = group == 0
            side_thresh = thresh if first else rng.randrange(4)
            side_erase = int(erase_en) if first else rng.getrandbits(1)
            stimulus.append((1, int(first), side_thresh, side_erase, group_word(bits, group)))

        checks = syndromes(bits, shift)
        beats = marks(checks, shift, thresh, erase_en)
        expected.extend(beats)
        expected.append(int(any(checks)))

        # Cross-check against the reference model
        flags, unsat = mark(bits, thresh, erase_en)
        for group in range(DATA_GROUPS):
            if group_word([int(flag) for flag in flags] + [0] * 48, group) != beats[group]:
                raise SystemExit("codeword %d: marks differ from the reference model" % index)
        if unsat != any(checks):
            raise SystemExit("codeword %d: unsatisfied flag differs from the reference model" % index)
    for _ in range(40):
        stimulus.append((0, 0, 0, 0, 0))

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "marker_stimulus.hex", "w") as handle:
        for valid, first, thresh, erase_en, data in stimulus:
            handle.write("%014x\n" % ((valid << 52) | (first << 51) | (erase_en << 50) | (thresh << 48) | data))
    with open(args.out / "marker_expected.hex", "w") as handle:
        for word in expected:
            handle.write("%012x\n" % word)
    with open(args.out / "marker_sizes.txt", "w") as handle:
        handle.write("%d %d\n" % (len(stimulus), args.codewords))
    print("marker vectors: %d cycles, %d codewords" % (len(stimulus), args.codewords))


if __name__ == "__main__":
    main()
