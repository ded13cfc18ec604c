import numpy as np

LAYERS = 3
COLUMNS = 36
DATA_COLUMNS = 33
Z = 16
BITS = COLUMNS * Z                # 576
DATA_BITS = DATA_COLUMNS * Z      # 528
PARITY_BITS = BITS - DATA_BITS    # 48

SHIFT = (
    (10, 4, 12, 1, 2, 3, 11, 1, 6, 1, 2, 13, 13, 2, 7, 2, 13, 1,
     3, 7, 1, 12, 1, 7, 1, 4, 9, 13, 4, 3, 9, 5, 3, 6, 11, 3),
    (11, 13, 1, 3, 7, 6, 12, 11, 8, 0, 13, 13, 1, 15, 13, 9, 10, 11,
     3, 10, 4, 8, 0, 15, 5, 12, 5, 11, 2, 10, 9, 15, 0, 1, 1, 12),
    (13, 14, 11, 12, 15, 3, 7, 13, 6, 9, 13, 2, 6, 1, 5, 9, 1, 2,
     4, 13, 3, 14, 15, 12, 15, 15, 9, 7, 13, 7, 0, 13, 6, 12, 13, 0),
)


def row_members(shift=SHIFT):
    """Variable index of (layer, row, block column): array of shape (3, 16, 36)."""
    members = np.zeros((LAYERS, Z, COLUMNS), dtype=np.int64)
    for layer in range(LAYERS):
        for row in range(Z):
            for column in range(COLUMNS):
                members[layer, row, column] = Z * column + (row + shift[layer][column]) % Z
    return members


def parity_check_matrix(shift=SHIFT):
    """H as a 48 x 576 array of 0/1, check 16l + r."""
    h = np.zeros((LAYERS * Z, BITS), dtype=np.uint8)
    members = row_members(shift)
    for layer in range(LAYERS):
        for row in range(Z):
            h[Z * layer + row, members[layer, row]] = 1
    return h


def eliminate(matrix, columns):
    """Gauss-Jordan over GF(2) on the first `columns` columns, in increasing order."""
    work = (np.array(matrix, dtype=np.uint8) & 1).copy()
    pivots = []
    for col in range(columns):
        rank = len(pivots)
        hits = np.nonzero(work[rank:, col])[0]
        if hits.size == 0:
            continue
        pivot = rank + hits[0]
        work[[rank, pivot]] = work[[pivot, rank]]
        others = np.nonzero(work[:, col])[0]
        others = others[others != rank]
        work[others] ^= work[rank]
        pivots.append(col)
    return work, pivots


def gf2_rank(matrix):
    return len(eliminate(matrix, np.shape(matrix)[1])[1])


def four_cycle_pairs(shift=SHIFT):
    """Column pairs that close a 4-cycle, per layer pair (0,1), (0,2), (1,2)."""
    counts = []
    for a, b in ((0, 1), (0, 2), (1, 2)):
        classes = [0] * Z
        for column in range(COLUMNS):
            classes[(shift[a][column] - shift[b][column]) % Z] += 1
        counts.append(sum(n * (n - 1) // 2 for n in classes))
    return counts


# Elimination runs over the parity columns in increasing order. The pivots are
# then the lowest-index basis of H_p, and the free bits are 559 and 575.
class Encoder:

    def __init__(self, shift=SHIFT):
        h = parity_check_matrix(shift)
        self.h = h
        self.h_data = h[:, :DATA_BITS]
        h_parity = h[:, DATA_BITS:]
        rows = LAYERS * Z
        work, pivots = eliminate(np.concatenate([h_parity, np.eye(rows, dtype=np.uint8)], axis=1), PARITY_BITS)
        self.rank = len(pivots)
        self.pivots = pivots
        self.free = [col for col in range(PARITY_BITS) if col not in pivots]
        self.transform = work[:, PARITY_BITS:]

    def parity_for(self, checks):
        """Parity bits whose part of the syndrome is `checks` (48 values)."""
        reduced = self.transform.astype(np.int64) @ (np.asarray(checks, dtype=np.int64) & 1) % 2
        if reduced[self.rank:].any():
            raise ValueError("syndrome is outside the column space of H_p")
        parity = np.zeros(PARITY_BITS, dtype=np.uint8)
        for row, col in enumerate(self.pivots):
            parity[col] = reduced[row]
        return parity

    def encode(self, data):
        data = np.asarray(data, dtype=np.uint8) & 1
        if data.shape != (DATA_BITS,):
            raise ValueError("encoder takes 528 data bits")
        return np.concatenate([data, self.parity_for(self.h_data.astype(np.int64) @ data % 2)])


def syndrome(bits, shift=SHIFT):
    """48 check values of a 576-bit word, check 16l + r."""
    bits = np.asarray(bits, dtype=np.int64) & 1
    return (parity_check_matrix(shift).astype(np.int64) @ bits % 2).astype(np.uint8)
