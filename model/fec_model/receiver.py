import numpy as np

from . import framer, ldpc, marker, rs
from .code import DATA_BITS
from .deinterleaver import deinterleave

CONTROL_RESET = 0x122
LATENCY_BASE = 250
COUNTERS = ("CNT_INNER", "CNT_UNSAT", "CNT_ERASED", "CNT_RS", "CNT_CORRECTED",
            "CNT_FAILED", "CNT_OVERFLOW", "CNT_FRAMING", "CNT_SLIPS")


def latency(cores, base=LATENCY_BASE):
    return base + 36 * cores


def control_fields(control):
    return control & 0x7, (control >> 4) & 0x3, (control >> 8) & 0x1


class Outcome:
    def __init__(self):
        self.inner = []          # completed inner codewords, in order
        self.framed = []         # RS codewords that complete
        self.beats = []          # (uncorrectable, start, data) per output beat
        self.anchors = []        # stimulus line per RS codeword
        self.counts = dict.fromkeys(COUNTERS, 0)
        self.framer = None


def run(cycles, control=CONTROL_RESET, cores=6):
    """Whole receive path over (valid, start, llr_data) per core_clk cycle.

    `control` is one CONTROL value, or a sequence with the value in force at
    each stimulus line. A codeword takes the value of its accepted start line.
    """
    outcome = Outcome()
    completed, framing_errors = deinterleave(cycles)

    # inner decode and marking
    payload = np.zeros(DATA_BITS * len(completed), dtype=np.uint8)
    flags = np.zeros_like(payload)
    for n, codeword in enumerate(completed):
        setting = control if isinstance(control, int) else control[codeword.start_line]
        norm, thresh, erase_en = control_fields(setting)
        codeword.decisions = ldpc.decode(codeword.llr, cores, norm)
        codeword.flags, codeword.unsatisfied = marker.mark(codeword.decisions, thresh, erase_en)
        payload[DATA_BITS * n:DATA_BITS * (n + 1)] = codeword.decisions[:DATA_BITS]
        flags[DATA_BITS * n:DATA_BITS * (n + 1)] = codeword.flags
    outcome.inner = completed

    # RS framing and decode
    def decode(start):
        bits = payload[start:start + rs.CODEWORD_BITS]
        symbols = rs.bits_to_symbols(bits)
        marked = flags[start:start + rs.CODEWORD_BITS].reshape(rs.N, rs.M).any(axis=1)
        return rs.decode(symbols, np.nonzero(marked)[0])

    framed, state = framer.frame(len(payload), decode)
    outcome.framed = framed
    outcome.framer = state

    # output beats and anchors
    for codeword in framed:
        last_bit = codeword.start + rs.CODEWORD_BITS - 1
        codeword.anchor = completed[last_bit // DATA_BITS].start_line
        outcome.anchors.append(codeword.anchor)
        if codeword.uncorrectable:
            symbols = rs.bits_to_symbols(payload[codeword.start:codeword.start + rs.CODEWORD_BITS])
        else:
            symbols = codeword.result.word
        for beat in range(rs.N // 8):
            data = 0
            for k in range(8):
                data |= symbols[8 * beat + k] << (10 * k)
            outcome.beats.append((int(codeword.uncorrectable), int(beat == 0), data))

    # counters
    counts = outcome.counts
    counts["CNT_INNER"] = len(completed)
    counts["CNT_UNSAT"] = sum(int(c.unsatisfied) for c in completed)
    counts["CNT_FRAMING"] = framing_errors
    counts["CNT_SLIPS"] = state.slips
    for codeword in framed:
        result = codeword.result
        counts["CNT_RS"] += 1
        counts["CNT_ERASED"] += result.flagged
        counts["CNT_FAILED"] += int(result.failed)
        counts["CNT_OVERFLOW"] += int(result.overflow)
        if not codeword.uncorrectable:
            counts["CNT_CORRECTED"] += result.corrected
    return outcome
