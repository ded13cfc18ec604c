#!/usr/bin/env python3
import argparse
import os
import random
import sys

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


def cost(table):
    return sum(code.four_cycle_pairs(table)) * COLUMNS + len(identical_columns(table))


def search(seed, steps, offset_seed):
    """Layer 0 at zero, layers 1 and 2 random, non-worsening single changes, then a column offset."""
    rng = random.Random(seed)
    table = [[0] * COLUMNS]
    for _ in range(1, LAYERS):
        table.append([rng.randrange(Z) for _ in range(COLUMNS)])
    current = cost(table)
    for _ in range(steps):
        layer = rng.randrange(LAYERS - 1) + 1
        column = rng.randrange(COLUMNS)
        value = rng.randrange(Z)
        old = table[layer][column]
        table[layer][column] = value
        trial = cost(table)
        if trial <= current:
            current = trial
        else:
            table[layer][column] = old
    offset_rng = random.Random(offset_seed)
    offset = [offset_rng.randrange(Z) for _ in range(COLUMNS)]
    return tuple(tuple((row[j] + offset[j]) % Z for j in range(COLUMNS)) for row in table)


def report(name, shift):
    pairs = code.four_cycle_pairs(shift)
    rank_h = code.gf2_rank(code.parity_check_matrix(shift))
    rank_p = code.gf2_rank(code.parity_check_matrix(shift)[:, DATA_BITS:])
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
    parser.add_argument("--offset-seed", type=int, default=7)
    args = parser.parse_args()

    found = search(args.seed, args.steps, args.offset_seed)
    for layer in range(LAYERS):
        print("layer %d: %s" % (layer, " ".join("%2d" % s for s in found[layer])))
    failures, twins = report("search", found)
    if twins:
        failures.append("column pairs share all three classes, which gives inner codewords of weight 2")
    if found != code.SHIFT:
        failures.append("the search does not reproduce the specification table")
    for text in failures:
        print("FAIL " + text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
