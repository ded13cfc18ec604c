import numpy as np

M = 10
FIELD = 1 << M              # 1024
ORDER = FIELD - 1           # 1023
POLY = 0x409                # x^10 + x^3 + 1
N = 544
K = 514
PARITY = N - K              # 30
T = PARITY // 2             # 15
SYMBOL_BITS = M
CODEWORD_BITS = N * M       # 5440

EXP = [0] * (2 * ORDER)
LOG = [0] * FIELD
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & FIELD:
        _value ^= POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^10) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def power(exponent):
    return EXP[exponent % ORDER]


# Polynomials are lists of coefficients, lowest degree first.
def poly_mul(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x == 0:
            continue
        for j, y in enumerate(b):
            out[i + j] ^= mul(x, y)
    return out


def poly_eval(poly, x):
    acc = 0
    for coefficient in reversed(poly):
        acc = mul(acc, x) ^ coefficient
    return acc


def generator():
    g = [1]
    for root in range(PARITY):
        g = poly_mul(g, [power(root), 1])
    return g


GENERATOR = generator()      # degree 30, monic


def encode(message):
    """514 message symbols (symbol 0 first, coefficient of x^543) to 544 symbols."""
    message = [int(s) for s in message]
    if len(message) != K or max(message) >= FIELD or min(message) < 0:
        raise ValueError("RS encoder takes 514 symbols of 10 bits")
    remainder = [0] * PARITY   # remainder[i] is the coefficient of x^(29 - i)
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= mul(feedback, GENERATOR[PARITY - 1 - i])
    return message + remainder


def syndromes(word):
    """S_j = r(alpha^j) for j = 0..29, with symbol i the coefficient of x^(543 - i)."""
    out = []
    for j in range(PARITY):
        acc = 0
        x = power(j)
        for symbol in word:
            acc = mul(acc, x) ^ symbol
        out.append(acc)
    return out


class Result:
    def __init__(self, word, failed, corrected, flagged, overflow, errors, degree):
        self.word = word              # corrected symbols, or the received ones on a failure
        self.failed = failed
        self.corrected = corrected    # symbols whose value the correction changes
        self.flagged = flagged        # symbols with at least one marked bit
        self.overflow = overflow
        self.errors = errors          # e, from the locator degree
        self.degree = degree


def decode(word, erasures=()):
    """Errors-and-erasures decode of 544 received symbols with a list of flagged positions."""
    word = [int(s) for s in word]
    flagged = sorted(set(int(i) for i in erasures))
    overflow = len(flagged) > PARITY
    used = [] if overflow else flagged
    f = len(used)
    s = syndromes(word)

    # erasure locator
    locator = [1]
    for position in used:
        locator = poly_mul(locator, [1, power(N - 1 - position)])

    # Berlekamp-Massey from the erasure locator
    previous = list(locator)
    length = f
    shift = 1
    last = 1
    for step in range(f, PARITY):
        discrepancy = 0
        for i in range(min(length, len(locator) - 1) + 1):
            discrepancy ^= mul(locator[i], s[step - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = div(discrepancy, last)
        update = [0] * shift + [mul(scale, c) for c in previous]
        candidate = [0] * max(len(locator), len(update))
        for i, c in enumerate(locator):
            candidate[i] ^= c
        for i, c in enumerate(update):
            candidate[i] ^= c
        if 2 * length <= step + f:
            previous = locator
            length = step + 1 + f - length
            last = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()

    errors = length - f
    if 2 * errors + f > PARITY:
        return Result(word, True, 0, len(flagged), overflow, errors, length)

    # Chien search over the 544 positions
    roots = [i for i in range(N) if poly_eval(locator, power(-(N - 1 - i))) == 0]
    if len(roots) != length:
        return Result(word, True, 0, len(flagged), overflow, errors, length)

    # Forney, first root alpha^0
    omega = poly_mul(s, locator)[:PARITY]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    fixed = list(word)
    corrected = 0
    for position in roots:
        x = power(N - 1 - position)
        x_inverse = power(-(N - 1 - position))
        value = mul(x, div(poly_eval(omega, x_inverse), poly_eval(derivative, x_inverse)))
        if value:
            fixed[position] ^= value
            corrected += 1
    return Result(fixed, False, corrected, len(flagged), overflow, errors, length)


def bits_to_symbols(bits):
    """5,440 stream bits to 544 symbols: stream bit 10i + b is bit b of symbol i."""
    bits = np.asarray(bits, dtype=np.int64).reshape(N, M)
    return [int(v) for v in (bits << np.arange(M)).sum(axis=1)]


def symbols_to_bits(symbols):
    symbols = np.asarray(symbols, dtype=np.int64)
    return ((symbols[:, None] >> np.arange(M)) & 1).astype(np.uint8).reshape(-1)
