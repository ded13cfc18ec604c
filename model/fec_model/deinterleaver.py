import numpy as np

from .channel import BEATS, beat_group, unpack_lanes
from .code import BITS, Z


class Codeword:
    def __init__(self, start_line, llr):
        self.start_line = start_line   # stimulus line of the accepted llr_start
        self.llr = llr


def place_beat(llr, beat, word):
    lanes = unpack_lanes(word)
    group = beat_group(beat)
    for row in range(Z):
        for i in range(3):
            llr[Z * (3 * group + i) + row] = lanes[3 * row + i]


def deinterleave(cycles):
    """Frame rules over (valid, start, llr_data) per cycle: completed codewords and framing errors."""
    completed = []
    framing_errors = 0
    frame = None
    beat = 0

    for line, (valid, start, word) in enumerate(cycles):
        if valid and start:
            if frame is not None:
                framing_errors += 1
            frame = Codeword(line, np.zeros(BITS, dtype=np.int64))
            beat = 0
        elif frame is not None:
            beat += 1
            if not valid:
                framing_errors += 1
        elif valid:
            framing_errors += 1

        if frame is not None:
            if valid:
                place_beat(frame.llr, beat, word)
            if beat == BEATS - 1:
                frame.llr[frame.llr == -16] = -15
                completed.append(frame)
                frame = None

    return completed, framing_errors
