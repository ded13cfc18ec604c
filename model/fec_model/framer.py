from . import rs

PHASES = rs.CODEWORD_BITS        # 5,440 stream positions
INNER_PAYLOAD = 528
SWEEP_LENGTH = 338
STALE_DEPTH = 3                  # result of codeword k applies at the start of k + 3
DROP_AFTER = 3
RELOCK_AFTER = 2


class Framed:
    def __init__(self, index, start, locked):
        self.index = index
        self.start = start          # stream position of the first bit
        self.locked = locked        # framer state at the start
        self.result = None

    @property
    def uncorrectable(self):
        return self.result.failed or not self.locked


class Framer:
    def __init__(self):
        self.phase = 0
        self.locked = True
        self.locked_phase = 0
        self.failure_run = 0
        self.good_run = 0
        self.trial = 0
        self.sweep = 0
        self.phase_since = 0        # first codeword framed at the present phase
        self.slips = 0

    def candidate(self):
        if self.trial % 8 == 1:
            return (self.locked_phase - INNER_PAYLOAD) % PHASES
        if self.trial % 8 == 0:
            return self.locked_phase
        self.sweep = self.sweep % SWEEP_LENGTH + 1
        return (self.locked_phase + INNER_PAYLOAD * self.sweep) % PHASES

    def apply(self, framed, index):
        """Result of codeword `framed` taken at the start of codeword `index`."""
        if framed.index < self.phase_since:
            return
        good = not framed.result.failed
        if self.locked:
            if good:
                self.failure_run = 0
                return
            self.failure_run += 1
            if self.failure_run == DROP_AFTER:
                self.locked = False
                self.locked_phase = self.phase
                self.good_run = 0
                self.trial = 0
                self.sweep = 0
            return
        if good:
            self.good_run += 1
            if self.good_run == RELOCK_AFTER:
                self.locked = True
                self.locked_phase = self.phase
                self.failure_run = 0
            return
        self.good_run = 0
        self.trial += 1
        self.phase = self.candidate()
        self.phase_since = index
        self.slips += 1


def frame(stream_length, decode):
    """Frames the payload stream; decode(start) gives the rs.Result of the codeword at start.

    Returns the completed codewords and the framer. A result that would change
    the phase exactly at the end of the stream raises, because whether that
    slip is counted then depends on the implementation.
    """
    framer = Framer()
    framed = []
    position = 0
    index = 0
    while True:
        slips = framer.slips
        if index >= STALE_DEPTH:
            framer.apply(framed[index - STALE_DEPTH], index)
        if framer.slips != slips and position >= stream_length:
            raise ValueError("frame slip due exactly at the end of the stream")
        start = position + (framer.phase - position) % PHASES
        if start + PHASES > stream_length:
            break
        codeword = Framed(index, start, framer.locked)
        codeword.result = decode(start)
        framed.append(codeword)
        position = start + PHASES
        index += 1
    return framed, framer
