#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from fec_model import channel, code, ldpc  # noqa: E402

ENCODER = code.Encoder()
KINDS = ("clean", "noisy", "heavy", "random", "extreme", "hard")
SIGMA = {"clean": 0.3, "noisy": 0.55, "heavy": 0.8}

# Arrival patterns by round: 1 for a codeword, 0 for an empty window. "gaps"
# holds back-to-back runs, single gaps and gaps of four rounds and more, after
# which the core is empty and its gate closed.
GAPS = [1, 1, 1, 1, 0, 1, 1, 0, 0, 0, 0, 1, 0, 1, 1, 1, 0, 0, 0, 0, 0, 1, 1, 1]


def group_words(values, width):
    """12 words of one codeword, entry 16i + r of word g = row r of column 3g + i."""
    words = []
    for g in range(12):
        word = 0
        for i in range(3):
            for r in range(16):
                word |= (int(values[16 * (3 * g + i) + r]) & ((1 << width) - 1)) << (width * (16 * i + r))
        words.append(word)
    return words


def make_llr(rng, kind):
    if kind == "random":
        return rng.integers(-16, 16, code.BITS)
    if kind == "extreme":
        return rng.choice([-16, -15, -1, 0, 1, 15], code.BITS)
    bits = ENCODER.encode(rng.integers(0, 2, code.DATA_BITS))
    if kind == "hard":
        # Full-scale LLRs with a few flipped bits, so that large messages meet
        # -16 and the reading of -16 as -15 shows in the decisions.
        bits = bits ^ (rng.random(code.BITS) < 0.02)
        llr = np.where(bits == 1, -15, 15)
        return np.where((bits == 1) & (rng.random(code.BITS) < 0.5), -16, llr)
    return channel.bpsk_awgn(bits, SIGMA[kind], rng)


def record_word(record):
    """A record as the core stores it: row r in bits 15r + 14:15r, idx as {g, i}."""
    word = 0
    for r in range(16):
        column = int(record.idx[r])
        idx = 4 * (column // 3) + column % 3
        row = int(record.min1[r]) | int(record.min2[r]) << 4 | idx << 8 | int(record.par[r]) << 14
        word |= row << (15 * r)
    return word


def main():
    parser = argparse.ArgumentParser(description="Codewords and expected decisions for tb_ldpc_core")
    parser.add_argument("--cores", type=int, required=True)
    parser.add_argument("--rounds", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pattern", choices=("full", "gaps", "random"), default="random")
    parser.add_argument("--out", required=True)
    parser.add_argument("--q-limit", type=int, default=45,
                        help="largest |Q| that the core's 7-bit arithmetic is built for")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    if args.pattern == "full":
        present = [1] * args.rounds
    elif args.pattern == "gaps":
        present = [GAPS[r % len(GAPS)] for r in range(args.rounds)]
    else:
        present = [int(x != 0) for x in rng.integers(0, 4, args.rounds)]

    control, llr_words, expected, records = [], [], [], []
    highest = 0
    for r in range(args.rounds):
        norm, thresh, erase, anchor = (int(x) for x in rng.integers([0, 0, 0, 0], [8, 4, 2, 512]))
        if present[r]:
            llr = make_llr(rng, KINDS[int(rng.integers(0, len(KINDS)))])
            bits, trace = ldpc.run(llr, args.cores, norm)
            records += [record_word(step["record"]) for step in trace]
            highest = max([highest] + [int(np.abs(step["q"]).max()) for step in trace])
        else:
            llr = np.zeros(code.BITS, dtype=np.int64)
            bits = np.zeros(code.BITS, dtype=np.int64)
            records += [0] * args.cores
        control.append((present[r] << 15) | (norm << 12) | (thresh << 10) | (erase << 9) | anchor)
        llr_words += group_words(llr, 5)
        expected += group_words(bits, 1)

    # P adds one message of at most 15 to Q, so this bound also holds P within 60.
    if highest > args.q_limit:
        sys.exit("core_vectors: |Q| reaches %d, above the core's limit of %d" % (highest, args.q_limit))
    print("highest |Q| %d" % highest)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "core_control.hex").write_text("".join("%04x\n" % c for c in control))
    (out / "core_llr.hex").write_text("".join("%060x\n" % w for w in llr_words))
    (out / "core_expected.hex").write_text("".join("%012x\n" % w for w in expected))
    (out / "core_records.hex").write_text("".join("%060x\n" % w for w in records))
    (out / "core_sizes.txt").write_text("%d %d\n" % (args.rounds, sum(present)))


if __name__ == "__main__":
    main()
