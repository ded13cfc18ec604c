import numpy as np

from .code import BITS, COLUMNS, LAYERS, SHIFT, Z, row_members

Q_LIMIT = 127
MAGNITUDE_LIMIT = 15

MEMBERS = row_members(SHIFT)            # (layer, row, column) -> variable
BLOCK_COLUMN = np.arange(COLUMNS)[None, :]


def channel_value(llr):
    values = np.asarray(llr, dtype=np.int64).copy()
    if values.shape != (BITS,):
        raise ValueError("decoder takes 576 LLRs")
    if values.min() < -16 or values.max() > 15:
        raise ValueError("LLR outside the 5-bit range")
    values[values == -16] = -15
    return values


class Record:
    def __init__(self, layer, min1, min2, idx, par):
        self.layer = layer
        self.min1 = min1
        self.min2 = min2
        self.idx = idx
        self.par = par

    def message(self, sign_bits):
        # sign_bits: (16, 36) sgn(layer, v) at the row positions of this layer
        magnitude = np.where(BLOCK_COLUMN == self.idx[:, None], self.min2[:, None], self.min1[:, None])
        negative = (self.par[:, None] ^ sign_bits) & 1
        return np.where(negative == 1, -magnitude, magnitude)


def sign(values):
    return (values < 0).astype(np.int64)


def scatter(row_values, layer):
    out = np.zeros(BITS, dtype=np.int64)
    out[MEMBERS[layer]] = row_values
    return out


def make_record(layer, q, norm):
    rows = q[MEMBERS[layer]]
    magnitude = np.minimum(np.abs(rows), MAGNITUDE_LIMIT)
    idx = np.argmin(magnitude, axis=1)
    min1 = magnitude[np.arange(Z), idx]
    others = magnitude.copy()
    others[np.arange(Z), idx] = MAGNITUDE_LIMIT + 1
    min2 = others.min(axis=1)
    par = sign(rows).sum(axis=1) & 1
    scale = 8 - norm
    return Record(layer, min1 * scale // 8, min2 * scale // 8, idx, par)


def run(llr, passes, norm):
    """All passes of one codeword. Returns (decisions, trace), trace per pass."""
    if not 1 <= passes:
        raise ValueError("at least one pass")
    if not 0 <= norm <= 7:
        raise ValueError("norm is 0 to 7")
    q = channel_value(llr)
    sgn = np.zeros((LAYERS, BITS), dtype=np.int64)
    records = {}                       # pass number -> Record
    trace = []

    for k in range(1, passes + 1):
        layer = (k - 1) % LAYERS

        # add the previous pass
        p = q.copy()
        if k > 1:
            previous = records[k - 1]
            p += scatter(previous.message(sgn[previous.layer][MEMBERS[previous.layer]]), previous.layer)

        # remove this layer's old message
        if k > 3:
            old = records[k - 3]
            p -= scatter(old.message(sgn[layer][MEMBERS[layer]]), layer)
        q = np.clip(p, -Q_LIMIT, Q_LIMIT)

        records[k] = make_record(layer, q, norm)
        sgn[layer] = sign(q)
        trace.append({"pass": k, "layer": layer, "q": q.copy(), "record": records[k]})

    last = records[passes]
    posterior = q + scatter(last.message(sgn[last.layer][MEMBERS[last.layer]]), last.layer)
    return sign(posterior).astype(np.uint8), trace


def decode(llr, passes, norm):
    """576 LLRs (-16..15, index 16j + r) to 576 decision bits (1 = negative posterior)."""
    decisions, _ = run(llr, passes, norm)
    return decisions
