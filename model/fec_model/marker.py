import numpy as np

from .code import BITS, DATA_BITS, LAYERS, SHIFT, Z, row_members

MEMBERS = row_members(SHIFT)


def check_syndromes(decisions):
    """(3, 16) array of check values, check r of layer l."""
    decisions = np.asarray(decisions, dtype=np.int64) & 1
    return decisions[MEMBERS].sum(axis=2) & 1


def unsatisfied_counts(decisions):
    """Number of unsatisfied checks (0..3) of every one of the 576 bits."""
    checks = check_syndromes(decisions)
    counts = np.zeros(BITS, dtype=np.int64)
    for layer in range(LAYERS):
        for row in range(Z):
            counts[MEMBERS[layer, row]] += checks[layer, row]
    return counts


def mark(decisions, thresh, erase_en):
    """Erasure flags of the 528 data bits, and whether any check is unsatisfied."""
    checks = check_syndromes(decisions)
    counts = unsatisfied_counts(decisions)
    flags = (counts[:DATA_BITS] > thresh) & bool(erase_en)
    return flags.astype(np.uint8), bool(checks.any())
