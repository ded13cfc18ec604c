import numpy as np

from .code import BITS, Z

# One LLR step is 1/8 of the BPSK amplitude, so a clean bit reads +8 or -8.
LLR_SCALE = 8
LLR_MIN = -16
LLR_MAX = 15
BEATS = 12
LANES = 48


def bpsk_awgn(bits, sigma, rng):
    """Quantized 5-bit LLRs of BPSK (bit 0 sent as +1) over AWGN of deviation sigma."""
    bits = np.asarray(bits, dtype=np.int64)
    received = 1.0 - 2.0 * bits + rng.normal(0.0, sigma, bits.shape)
    return np.clip(np.floor(received * LLR_SCALE + 0.5), LLR_MIN, LLR_MAX).astype(np.int64)


def hard_llr(bits, magnitude):
    bits = np.asarray(bits, dtype=np.int64)
    return np.where(bits == 1, -magnitude, magnitude).astype(np.int64)


def beat_group(beat):
    return 5 * beat % BEATS


def beat_lanes(llr, beat):
    """48 lane values of one beat: lane 3r + i holds row r of block column 3g + i."""
    group = beat_group(beat)
    lanes = np.zeros(LANES, dtype=np.int64)
    for row in range(Z):
        for i in range(3):
            lanes[3 * row + i] = llr[Z * (3 * group + i) + row]
    return lanes


def pack_lanes(lanes):
    """llr_data as an integer, lane q in bits 5q+4:5q, two's complement."""
    word = 0
    for q, value in enumerate(lanes):
        word |= (int(value) & 0x1F) << (5 * q)
    return word


def unpack_lanes(word):
    lanes = np.zeros(LANES, dtype=np.int64)
    for q in range(LANES):
        value = (word >> (5 * q)) & 0x1F
        lanes[q] = value - 32 if value & 0x10 else value
    return lanes


def interleave(llr):
    """12 beats of one inner codeword as llr_data integers."""
    llr = np.asarray(llr, dtype=np.int64)
    if llr.shape != (BITS,):
        raise ValueError("interleave takes 576 LLRs")
    return [pack_lanes(beat_lanes(llr, beat)) for beat in range(BEATS)]
