#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fec_model import code  # noqa: E402
from fec_model.code import COLUMNS, DATA_BITS, LAYERS, Z  # noqa: E402

LAYER_PAIRS = ((0, 1), (0, 2), (1, 2))


def pair_bound():
    """Least number of column pairs that share a difference class in one layer pair."""
    base, extra = divmod(COLUMNS, Z)
    return extra * (base + 1) * base // 2 + (Z - extra) * base * (base - 1) // 2


def identical_columns(shift):
    """Column pairs that share their class in all three layer pairs (a weight-2 codeword)."""
    return [(a, b) for a in range(COLUMNS) for b in range(a + 1, COLUMNS)
            if len({(shift[layer][a] - shift[layer][b]) % Z for layer in range(LAYERS)}) == 1]


def parity_rank(shift):
    return code.gf2_rank(code.parity_check_matrix(shift)[:, DATA_BITS:])


def cost(shift):
    """4-cycle pairs first, then weight-2 pairs, then the rank of H_p once both are at their least."""
    pairs = sum(code.four_cycle_pairs(shift))
    twins = len(identical_columns(shift))
    deficit = 46
    if pairs == pair_bound() * len(LAYER_PAIRS) and twins == 0:
        deficit = 46 - parity_rank(shift)
    return (pairs * COLUMNS + twins) * 64 + deficit


def search(seed, steps):
    """Local search over layers 1 and 2 with layer 0 at zero, then a random offset per column."""
    rng = np.random.default_rng(seed)
    table = np.zeros((LAYERS, COLUMNS), dtype=np.int64)
    table[1:] = rng.integers(0, Z, (LAYERS - 1, COLUMNS))
    best = cost(table.tolist())
    for _ in range(steps):
        layer = int(rng.integers(1, LAYERS))
        column = int(rng.integers(COLUMNS))
        old = table[layer, column]
        table[layer, column] = rng.integers(Z)
        trial = cost(table.tolist())
        if trial <= best:
            best = trial
        else:
            table[layer, column] = old
    offset = rng.integers(0, Z, COLUMNS)
    return ((table + offset) % Z).tolist()


def report(name, shift):
    pairs = code.four_cycle_pairs(shift)
    rank_h = code.gf2_rank(code.parity_check_matrix(shift))
    rank_p = parity_rank(shift)
    twins = identical_columns(shift)
    print("%s: 4-cycle column pairs %s (bound %d each), rank H %d, rank H_p %d, "
          "columns sharing all three classes %s" % (name, pairs, pair_bound(), rank_h, rank_p, twins))
    failures = []
    if pairs != [pair_bound()] * len(LAYER_PAIRS):
        failures.append("4-cycle pairs above the bound")
    if rank_h != 46 or rank_p != 46:
        failures.append("rank of H or H_p is not 46")
    return failures, twins


def main():
    parser = argparse.ArgumentParser(description="Shift table search and check.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=20000)
    parser.add_argument("--check-only", action="store_true")
    args = parser.parse_args()

    failures, twins = report("specification table", code.SHIFT)
    if twins:
        print("note: each such pair gives codewords of weight 2 in the inner code")
    if not args.check_only:
        found = search(args.seed, args.steps)
        for layer in range(LAYERS):
            print("layer %d: %s" % (layer, " ".join("%2d" % s for s in found[layer])))
        search_failures, _ = report("search seed %d" % args.seed, found)
        failures += ["search: " + text for text in search_failures]
        if found != [list(row) for row in code.SHIFT]:
            print("the search does not reproduce the specification table")
    for text in failures:
        print("FAIL " + text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
