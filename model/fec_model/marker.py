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


def group_word(bits, group):
    """48 bits of one group as an integer, bit 16i + r = row r of block column 3g + i."""
    word = 0
    for i in range(3):
        for row in range(Z):
            if bits[Z * (3 * group + i) + row]:
                word |= 1 << (Z * i + row)
    return word


def decision_beats(decisions):
    """cr_data / col_data of the 12 groups of one inner codeword."""
    return [group_word(decisions, group) for group in range(12)]


def erase_beats(flags):
    """mk_erase of the 11 data groups of one inner codeword."""
    return [group_word(flags, group) for group in range(11)]
