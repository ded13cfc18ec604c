#!/usr/bin/env python3
import argparse
import os
import sys
from unittest import mock

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fec_model import channel, code, ldpc, marker, receiver, rs  # noqa: E402
from fec_model.code import DATA_BITS, LAYERS, Z  # noqa: E402

LIGHT_SIGMA = 0.30
NOISY_SIGMA = 0.41
WEAK = 1                     # |LLR| that the normalized messages floor to zero
CONTROL_DEFAULT = 0x122
CONTROL_THRESH1 = 0x112
CONTROL_THRESH0 = 0x102
CONTROL_NORM0 = 0x020        # NORM 0, ERASE_EN 0
CONTROL_NORM7 = 0x127
NORM7_SIGMA = 0.32
VECTOR_CORES = 3             # core count of the committed vectors
ENCODER = code.Encoder()


# TRANSMITTER

class Transmitter:
    """RS codewords as one payload stream, cut into inner codewords from `offset` on."""

    def __init__(self, rng, rs_codewords, offset=0):
        self.rng = rng
        self.offset = offset
        self.sent = [rs.encode(rng.integers(0, rs.FIELD, rs.K)) for _ in range(rs_codewords)]
        self.parity_errors = {}      # inner codeword -> parity error pattern
        self.bit_errors = {}         # inner codeword -> 576-bit error pattern after the encoder
        self.mode = {}               # inner codeword -> "weak" or "garbage", else noise

    def corrupt(self, codeword, symbols):
        for symbol in symbols:
            self.sent[codeword][symbol] ^= int(self.rng.integers(1, rs.FIELD))

    def stream_bits(self):
        return np.concatenate([rs.symbols_to_bits(word) for word in self.sent])

    def inner_word(self, n, stream):
        start = self.offset + DATA_BITS * n
        word = ENCODER.encode(stream[start:start + DATA_BITS]).astype(np.int64)
        if n in self.parity_errors:
            word[DATA_BITS:] ^= self.parity_errors[n]
        if n in self.bit_errors:
            word ^= self.bit_errors[n]
        return word

    def llrs(self, n, stream, sigma):
        mode = self.mode.get(n)
        if mode == "garbage":
            return self.rng.integers(channel.LLR_MIN, channel.LLR_MAX + 1, code.BITS)
        word = self.inner_word(n, stream)
        if mode == "weak":
            return channel.hard_llr(word, WEAK)
        return channel.bpsk_awgn(word, sigma, self.rng)


def symbol_of(transmitter, inner, bit):
    """(RS codeword, symbol) of data bit `bit` of inner codeword `inner`."""
    position = transmitter.offset + DATA_BITS * inner + bit
    return position // rs.CODEWORD_BITS, position % rs.CODEWORD_BITS // rs.M


# FLAG DESIGN

def bit_checks(bit):
    column, row = divmod(bit, Z)
    return [(layer, (row - code.SHIFT[layer][column]) % Z) for layer in range(LAYERS)]


def checks_vector(checks):
    vector = np.zeros(LAYERS * Z, dtype=np.int64)
    for layer, row in checks:
        vector[Z * layer + row] ^= 1
    return vector


def flagged_bits(checks, thresh=2):
    word = np.zeros(code.BITS, dtype=np.uint8)
    word[DATA_BITS:] = ENCODER.parity_for(checks)
    flags, _ = marker.mark(word, thresh, 1)
    return np.nonzero(flags)[0]


def design_flags(rng, transmitter, regions, codeword, wanted, restarts=100, attempts=2000):
    """Parity errors in the inner codewords of `regions` that flag exactly `wanted`
    symbols of RS codeword `codeword`, and none outside the regions."""
    assert all(symbol_of(transmitter, inner, low)[0] == codeword for inner, (low, _) in regions.items())
    inners = [inner for inner in regions if inner not in transmitter.parity_errors]
    for _ in range(restarts):
        state = {inner: np.zeros(LAYERS * Z, dtype=np.int64) for inner in inners}
        symbols = {inner: set() for inner in inners}
        total = 0
        for _ in range(attempts):
            if total == wanted:
                break
            inner = inners[int(rng.integers(len(inners)))]
            low, high = regions[inner]
            added = checks_vector(bit_checks(int(rng.integers(low, high))))
            if (added & state[inner]).any():
                continue
            flagged = flagged_bits(state[inner] | added)
            if flagged.size == 0 or flagged.min() < low or flagged.max() >= high:
                continue
            mine = {symbol_of(transmitter, inner, b)[1] for b in flagged}
            others = set().union(*(symbols[other] for other in inners if other != inner))
            if len(others | mine) > wanted:
                continue
            state[inner] |= added
            symbols[inner] = mine
            total = len(others | mine)
        if total == wanted:
            for inner, checks in state.items():
                if checks.any():
                    transmitter.parity_errors[inner] = ENCODER.parity_for(checks)
                    transmitter.mode[inner] = "weak"
            return sorted(set().union(*symbols.values()))
    raise RuntimeError("flag design did not reach %d symbols" % wanted)


def inner_span(transmitter, codeword, first_symbol, last_symbol):
    """Inner codewords and data-bit ranges that hold symbols first..last of an RS codeword."""
    begin = codeword * rs.CODEWORD_BITS + first_symbol * rs.M - transmitter.offset
    end = codeword * rs.CODEWORD_BITS + (last_symbol + 1) * rs.M - transmitter.offset
    regions = {}
    for inner in range(begin // DATA_BITS, (end - 1) // DATA_BITS + 1):
        low = max(begin - DATA_BITS * inner, 0)
        high = min(end - DATA_BITS * inner, DATA_BITS)
        regions[inner] = (low, high)
    return regions


def plan_codeword(rng, transmitter, codeword, wrong_flagged, right_flagged, errors,
                  first_symbol=0, last_symbol=rs.N - 1):
    """Flags and symbol errors for one RS codeword, all inside the given symbol range."""
    regions = inner_span(transmitter, codeword, first_symbol, last_symbol)
    flagged = []
    if wrong_flagged + right_flagged:
        flagged = design_flags(rng, transmitter, regions, codeword, wrong_flagged + right_flagged)
    order = rng.permutation(flagged)
    transmitter.corrupt(codeword, order[:wrong_flagged])
    free = [s for s in range(first_symbol, last_symbol + 1) if s not in flagged]
    transmitter.corrupt(codeword, rng.choice(free, errors, replace=False))


# STIMULUS

class Stimulus:
    def __init__(self):
        self.cycles = []

    def idle(self, count):
        self.cycles.extend([(0, 0, 0)] * count)

    def codeword(self, llr, missing=(), beats=channel.BEATS):
        for beat, word in enumerate(channel.interleave(llr)[:beats]):
            if beat in missing:
                self.cycles.append((0, 0, 0))
            else:
                self.cycles.append((1, int(beat == 0), word))


def send(stimulus, transmitter, count, sigma=LIGHT_SIGMA, gaps=None, first=0):
    stream = transmitter.stream_bits()
    for n in range(first, first + count):
        stimulus.codeword(transmitter.llrs(n, stream, sigma))
        if gaps:
            stimulus.idle(gaps(n))


# CASES

def stream_case(inner, sigma=LIGHT_SIGMA, gaps=None, control=CONTROL_DEFAULT):
    def build(rng, cores):
        transmitter = Transmitter(rng, -(-inner * DATA_BITS // rs.CODEWORD_BITS))
        stimulus = Stimulus()
        send(stimulus, transmitter, inner, sigma=sigma, gaps=gaps)
        return stimulus, control
    return build


ERASURE_PLAN = (
    # wrong flagged, right flagged, unflagged errors
    (0, 0, 0),
    (20, 0, 5),
    (24, 6, 0),
    (10, 0, 10),
    None,            # erasure overflow, see below
    (0, 0, 15),
    (0, 0, 16),
    (0, 0, 0),
    (0, 0, 17),
    (0, 0, 0),
    (0, 0, 20),
    (0, 0, 0),
    (11, 0, 10),     # 2e + f = 31
    (0, 0, 0),
)
OVERFLOW_ERRORS = 8


def case_erasures(rng, cores):
    transmitter = Transmitter(rng, len(ERASURE_PLAN) + 1)
    for codeword, plan in enumerate(ERASURE_PLAN):
        if plan is None:
            # every check of one inner codeword unsatisfied flags all its data bits
            inner = codeword * rs.CODEWORD_BITS // DATA_BITS + 2
            transmitter.parity_errors[inner] = ENCODER.parity_for(np.ones(LAYERS * Z, dtype=np.int64))
            transmitter.mode[inner] = "weak"
            transmitter.corrupt(codeword, rng.choice(rs.N, OVERFLOW_ERRORS, replace=False))
        else:
            plan_codeword(rng, transmitter, codeword, *plan)
    stimulus = Stimulus()
    send(stimulus, transmitter, -(-len(ERASURE_PLAN) * rs.CODEWORD_BITS // DATA_BITS))
    return stimulus, CONTROL_DEFAULT


def case_corrlist(rng, cores):
    transmitter = Transmitter(rng, 3)
    plan_codeword(rng, transmitter, 0, 30, 0, 0, first_symbol=rs.N - 100)
    plan_codeword(rng, transmitter, 1, 10, 0, 10, last_symbol=99)
    stimulus = Stimulus()
    send(stimulus, transmitter, -(-2 * rs.CODEWORD_BITS // DATA_BITS))
    return stimulus, CONTROL_DEFAULT


# The second RS codeword after a reset fills correction list 1, so here list 1
# takes the full 30 corrections.
def case_corrlist1(rng, cores):
    transmitter = Transmitter(rng, 3)
    plan_codeword(rng, transmitter, 0, 10, 0, 10, last_symbol=99)
    plan_codeword(rng, transmitter, 1, 30, 0, 0, first_symbol=rs.N - 100)
    stimulus = Stimulus()
    send(stimulus, transmitter, -(-2 * rs.CODEWORD_BITS // DATA_BITS))
    return stimulus, CONTROL_DEFAULT


def pair_sharing_two_checks(rng):
    """Two data bits that share their checks in two layers (a 4-cycle)."""
    pairs = []
    for a, b in ((0, 1), (0, 2), (1, 2)):
        for j1 in range(code.DATA_COLUMNS):
            for j2 in range(j1 + 1, code.DATA_COLUMNS):
                da = (code.SHIFT[a][j1] - code.SHIFT[a][j2]) % Z
                db = (code.SHIFT[b][j1] - code.SHIFT[b][j2]) % Z
                third = 3 - a - b
                dc = (code.SHIFT[third][j1] - code.SHIFT[third][j2]) % Z
                if da == db and dc != da:
                    pairs.append((j1, j2, da))
    j1, j2, difference = pairs[int(rng.integers(len(pairs)))]
    row = int(rng.integers(Z))
    return Z * j1 + row, Z * j2 + (row - difference) % Z


def threshold_stimulus(rng):
    transmitter = Transmitter(rng, 2)
    for inner in range(6):
        error = np.zeros(code.BITS, dtype=np.int64)
        error[int(rng.integers(DATA_BITS))] = 1
        transmitter.bit_errors[inner] = error
        transmitter.mode[inner] = "weak"
    error = np.zeros(code.BITS, dtype=np.int64)
    error[list(pair_sharing_two_checks(rng))] = 1
    transmitter.bit_errors[6] = error
    transmitter.mode[6] = "weak"
    stimulus = Stimulus()
    send(stimulus, transmitter, -(-rs.CODEWORD_BITS // DATA_BITS))
    return stimulus


def case_threshold(rng, cores):
    return threshold_stimulus(rng), CONTROL_DEFAULT


def case_threshold1(rng, cores):
    return threshold_stimulus(rng), CONTROL_THRESH1


def case_threshold0(rng, cores):
    return threshold_stimulus(rng), CONTROL_THRESH0


def case_malformed(rng, cores):
    transmitter = Transmitter(rng, 7)
    stream = transmitter.stream_bits()
    stimulus = Stimulus()

    # starts every 3 cycles, each cutting the one before
    for _ in range(10):
        junk = rng.integers(channel.LLR_MIN, channel.LLR_MAX + 1, code.BITS)
        stimulus.codeword(junk, beats=3)

    # frames with missing beats, stray beats and a start without valid
    stimulus.codeword(transmitter.llrs(0, stream, LIGHT_SIGMA))
    stimulus.codeword(transmitter.llrs(1, stream, LIGHT_SIGMA), missing=(7,))
    stimulus.idle(2)
    stimulus.cycles.append((1, 0, channel.pack_lanes(rng.integers(-16, 16, channel.LANES))))
    stimulus.idle(1)
    stimulus.cycles.append((0, 1, 0))
    stimulus.cycles.append((1, 0, channel.pack_lanes(rng.integers(-16, 16, channel.LANES))))
    stimulus.codeword(transmitter.llrs(2, stream, LIGHT_SIGMA), missing=(5,))
    llr = transmitter.llrs(3, stream, LIGHT_SIGMA)
    beats = channel.interleave(llr)
    for beat, word in enumerate(beats):
        if beat == 6:
            stimulus.cycles.append((0, 1, 0))
        else:
            stimulus.cycles.append((1, int(beat == 0), word))

    # clean traffic
    send(stimulus, transmitter, 60, first=4)
    return stimulus, CONTROL_DEFAULT


FRAMELOCK_PHASE = 2          # the true RS boundary lies two inner codewords ahead


def framelock_stimulus(rng, cut_at, burst, total):
    transmitter = Transmitter(rng, total * DATA_BITS // rs.CODEWORD_BITS + 3,
                              offset=rs.CODEWORD_BITS - FRAMELOCK_PHASE * DATA_BITS)
    for inner in burst:
        transmitter.mode[inner] = "garbage"
    stream = transmitter.stream_bits()
    stimulus = Stimulus()
    for n in range(total):
        llr = transmitter.llrs(n, stream, LIGHT_SIGMA)
        stimulus.codeword(llr, beats=7 if n == cut_at else channel.BEATS)
    return stimulus


def relock_point(outcome, after_codeword):
    """First RS codeword framed in lock after the framer has been out of lock."""
    searching = False
    for codeword in outcome.framed[after_codeword:]:
        if not codeword.locked:
            searching = True
        elif searching:
            return codeword
    raise RuntimeError("framer did not lock again")


def case_framelock(rng, cores):
    seed = int(rng.integers(1 << 30))
    control = CONTROL_DEFAULT

    def build(cut_at, burst, total):
        stimulus = framelock_stimulus(np.random.default_rng(seed), cut_at, burst, total)
        return receiver.run(stimulus.cycles, control, cores)

    # acquisition from phase 2
    outcome = build(None, (), 400)
    locked = relock_point(outcome, 0)
    cut_at = locked.start // DATA_BITS + 2 * rs.CODEWORD_BITS // DATA_BITS

    # cut codeword
    outcome = build(cut_at, (), cut_at + 300)
    cut_codeword = next(c.index for c in outcome.framed if c.start + rs.CODEWORD_BITS > cut_at * DATA_BITS)
    relocked = relock_point(outcome, cut_codeword)

    # noise burst over four RS codewords at the new phase
    first = relocked.index + 2
    begin = outcome.framed[first].start
    end = begin + 4 * rs.CODEWORD_BITS
    # Stimulus numbering runs one ahead of the stream after the cut codeword.
    burst = tuple(range(-(-begin // DATA_BITS) + 1, end // DATA_BITS + 1))
    outcome = build(cut_at, burst, cut_at + 700)
    recovered = relock_point(outcome, first)
    last = outcome.framed[recovered.index + 2]
    total = (last.start + rs.CODEWORD_BITS - 1) // DATA_BITS + 2
    return framelock_stimulus(np.random.default_rng(seed), cut_at, burst, total), control


SWEEP_LEAD = 7               # clean inner codewords ahead of the garbage
SWEEP_GARBAGE = 1500
SWEEP_RETRY_TRIAL = 40       # first retry of b_L whose step is below one inner codeword


def sweep_stimulus(seed, garbage_end, total):
    # The RS codeword count stays fixed, so the garbage draws do not depend on the length.
    transmitter = Transmitter(np.random.default_rng(seed),
                              (SWEEP_LEAD + SWEEP_GARBAGE) * DATA_BITS // rs.CODEWORD_BITS + 30)
    for inner in range(SWEEP_LEAD, garbage_end):
        transmitter.mode[inner] = "garbage"
    stimulus = Stimulus()
    send(stimulus, transmitter, total)
    return stimulus


def inner_restarts(outcome):
    """RS codewords whose new phase starts them inside the inner codeword of the old boundary."""
    found = []
    for before, codeword in zip(outcome.framed, outcome.framed[1:]):
        boundary = before.start + rs.CODEWORD_BITS
        if codeword.start != boundary and codeword.start // DATA_BITS == boundary // DATA_BITS:
            found.append(codeword)
    return found


def slips_until(outcome, codeword):
    return sum(1 for before, after in zip(outcome.framed, outcome.framed[1:codeword.index + 1])
               if after.start != before.start + rs.CODEWORD_BITS)


def case_sweep(rng, cores):
    seed = int(rng.integers(1 << 30))
    control = CONTROL_DEFAULT

    # garbage long enough for the retry, then cut a few inner codewords ahead of its boundary
    length = SWEEP_LEAD + SWEEP_GARBAGE
    outcome = receiver.run(sweep_stimulus(seed, length, length).cycles, control, cores)
    restarts = inner_restarts(outcome)
    require(restarts, "no retry starts inside the inner codeword of the old boundary")
    garbage_end = restarts[0].start // DATA_BITS - 4

    # clean traffic until two RS codewords after the relock
    outcome = receiver.run(sweep_stimulus(seed, garbage_end, garbage_end + 120).cycles, control, cores)
    relocked = relock_point(outcome, restarts[0].index)
    last = outcome.framed[relocked.index + 2]
    total = (last.start + rs.CODEWORD_BITS - 1) // DATA_BITS + 2
    return sweep_stimulus(seed, garbage_end, total), control


SLIP_CODEWORDS = 16          # RS codewords drawn, fixed so that the draws do not depend on the length
SLIP_CUT = 12                # inner codeword cut after 7 beats, inside RS codeword 1
SLIP_PAUSE = 480             # idle cycles ahead of the inner codeword that holds the new start
SLIP_GAP = 48                # idle cycles behind it
CHUNK_BITS = 16
SLIP_FIRST_CHUNK = 6         # the new start lies behind the first two marker beats


def slip_stimulus(seed, total, restart=None):
    transmitter = Transmitter(np.random.default_rng(seed), SLIP_CODEWORDS)
    stream = transmitter.stream_bits()
    stimulus = Stimulus()
    for n in range(total):
        if n == restart:
            stimulus.idle(SLIP_PAUSE)
        llr = transmitter.llrs(n, stream, LIGHT_SIGMA)
        stimulus.codeword(llr, beats=7 if n == SLIP_CUT else channel.BEATS)
        if n == restart:
            stimulus.idle(SLIP_GAP)
    return stimulus


def first_restart(outcome):
    """First RS codeword that a frame slip moves away from the end of the one before."""
    for before, codeword in zip(outcome.framed, outcome.framed[1:]):
        if codeword.start != before.start + rs.CODEWORD_BITS:
            return codeword
    raise RuntimeError("no frame slip")


# The cut moves the true boundary to b_L - 528, so the slip to trial 1 finds
# it. The inner codeword that holds the new start is sent alone, after the
# decoder has sent every RS codeword before it.
def case_slipidle(rng, cores):
    seed = int(rng.integers(1 << 30))
    control = CONTROL_DEFAULT
    outcome = receiver.run(slip_stimulus(seed, 160).cycles, control, cores)
    restart = first_restart(outcome)
    relocked = relock_point(outcome, restart.index)
    last = outcome.framed[relocked.index + 2]
    total = (last.start + rs.CODEWORD_BITS - 1) // DATA_BITS + 2
    # Stimulus numbering runs one ahead of the stream after the cut codeword.
    return slip_stimulus(seed, total, restart.start // DATA_BITS + 1), control


# CLIP OF LARGE MAGNITUDES

CLIP_LAYER = 2               # the last layer of the passes at CORES = 3 and 6
CLIP_ROW = 9
CLIP_LANE = 2
CLIP_STRONG = 15
CLIP_TRAP = 11               # two messages of 11 take its Q to -33, which a 4-bit wrap reads as 1
CLIP_WRONG = 8
CLIP_INNER = 11              # the fewest that complete one RS codeword
CLIP_DRAWS = 20
MAKE_RECORD = ldpc.make_record


def wrapped_record(layer, q, norm):
    """Record of a min tree that takes negative Q below -16 in row CLIP_ROW of lane
    CLIP_LANE modulo 16, as with the clip above 15 stuck off."""
    members = ldpc.MEMBERS[layer, CLIP_ROW, CLIP_LANE::3]
    wrap = members[q[members] < -16]
    q = q.copy()
    q[wrap] = -((-q[wrap] - 1) % 16 + 1)
    return MAKE_RECORD(layer, q, norm)


def wrapped_decode(llr, cores, norm):
    with mock.patch.object(ldpc, "make_record", wrapped_record):
        return ldpc.decode(llr, cores, norm)


def clip_llr(rng, word, cores, norm):
    """LLRs of one inner codeword with a wrong bit that the decoder corrects and the
    wrapped record leaves wrong."""
    row = ldpc.MEMBERS[CLIP_LAYER, CLIP_ROW]
    traps = [bit for bit in row[CLIP_LANE::3] if word[bit]]
    for _ in range(CLIP_DRAWS):
        trap = traps[int(rng.integers(len(traps)))]
        wrong = int(rng.choice([bit for bit in row if bit < DATA_BITS and bit != trap]))

        # weak everywhere, strong in the three checks of the trap bit
        llr = channel.hard_llr(word, WEAK)
        for layer, check in bit_checks(trap):
            strong = ldpc.MEMBERS[layer, check]
            llr[strong] = channel.hard_llr(word[strong], CLIP_STRONG)
        llr[trap] = -CLIP_TRAP
        llr[wrong] = CLIP_WRONG if word[wrong] else -CLIP_WRONG

        # A wrong bit in a second check of the trap bit is corrected by that check alone, so it is drawn again.
        if (ldpc.decode(llr, cores, norm) == word).all() and (wrapped_decode(llr, cores, norm) != word).any():
            return llr
    raise RuntimeError("no clip trap within %d draws" % CLIP_DRAWS)


# Every inner codeword carries its own trap, so the case does not depend on
# the core that the deal gives it.
def case_clip(rng, cores):
    transmitter = Transmitter(rng, 2)
    stream = transmitter.stream_bits()
    norm = receiver.control_fields(CONTROL_DEFAULT)[0]
    stimulus = Stimulus()
    for n in range(CLIP_INNER):
        stimulus.codeword(clip_llr(rng, transmitter.inner_word(n, stream), cores, norm))
    return stimulus, CONTROL_DEFAULT


# CASE CHECKS

def require(condition, message):
    if not condition:
        raise RuntimeError(message)


def results(outcome):
    return [(int(c.result.failed), c.result.corrected, c.result.flagged, int(c.result.overflow))
            for c in outcome.framed]


def check_light(outcome, cores):
    require(outcome.counts["CNT_UNSAT"] == 0, "light noise left unsatisfied checks")
    require(outcome.counts["CNT_FAILED"] == 0, "light noise failed an RS codeword")


def check_noisy(outcome, cores):
    corrected = sum(1 for c in outcome.framed if c.result.corrected and not c.uncorrectable)
    require(outcome.counts["CNT_UNSAT"] > 0, "noisy case left no unsatisfied checks")
    require(2 * corrected > len(outcome.framed), "noisy case corrects too few RS codewords")
    require(all(c.locked for c in outcome.framed), "noisy case lost the frame lock")


def check_erasures(outcome, cores):
    expected = []
    for plan in ERASURE_PLAN:
        if plan is None:
            expected.append(None)
        else:
            wrong, right, errors = plan
            fails = 2 * errors + wrong + right > rs.PARITY
            expected.append((int(fails), 0 if fails else wrong + errors, wrong + right, 0))
    for got, want in zip(results(outcome), expected):
        if want is None:
            require(got[0] == 0 and got[1] == OVERFLOW_ERRORS and got[2] > rs.PARITY and got[3] == 1,
                    "overflow codeword decoded as %s" % (got,))
        else:
            require(got == want, "erasure codeword decoded as %s, planned %s" % (got, want))
    require(len(outcome.framed) == len(ERASURE_PLAN), "erasure case lost a codeword")


def check_framelock(outcome, cores):
    framed = outcome.framed
    locks = [c.index for c in framed[1:] if c.locked and not framed[c.index - 1].locked]
    require(len(locks) == 3, "framelock case locks %d times, planned 3" % len(locks))
    phases = [framed[i].start % rs.CODEWORD_BITS for i in locks]
    require(phases[0] == FRAMELOCK_PHASE * DATA_BITS, "acquisition phase %d" % phases[0])
    require(phases[1] == phases[0] - DATA_BITS, "phase after the cut %d" % phases[1])
    require(phases[2] == phases[1], "phase after the burst %d" % phases[2])
    require(framed[-1].locked and not framed[-1].result.failed, "framelock case ends out of lock")


def check_sweep(outcome, cores):
    restarts = inner_restarts(outcome)
    require(len(restarts) == 1, "sweep case has %d retries inside one inner codeword, planned 1" % len(restarts))
    retry = restarts[0]
    require(slips_until(outcome, retry) == SWEEP_RETRY_TRIAL,
            "sweep retry at trial %d" % slips_until(outcome, retry))
    require(retry.start % rs.CODEWORD_BITS == 0, "sweep retry at phase %d" % (retry.start % rs.CODEWORD_BITS))
    framed = outcome.framed
    locks = [c.index for c in framed[1:] if c.locked and not framed[c.index - 1].locked]
    require(len(locks) == 1 and framed[-1].locked, "sweep case does not lock again once at the end")


def check_slipidle(outcome, cores):
    restart = first_restart(outcome)
    inner = restart.start // DATA_BITS
    alone, following = (c.start_line for c in outcome.inner[inner:inner + 2])
    require(restart.start % DATA_BITS >= SLIP_FIRST_CHUNK * CHUNK_BITS,
            "new start at bit %d of its inner codeword" % (restart.start % DATA_BITS))
    sent = outcome.framed[restart.index - 1].anchor + receiver.latency(cores) + rs.N // 8
    require(alone >= sent, "the inner codeword of the new start comes before the decoder has sent the RS codeword ahead")
    require(following - alone >= 4 * channel.BEATS, "the inner codeword of the new start is followed within three windows")
    require(not restart.result.failed, "the RS codeword at the new phase fails")
    require(outcome.framed[-1].locked and not outcome.framed[-1].result.failed, "slipidle case ends out of lock")


def changed_decisions(outcome, cores):
    """Inner codewords whose decisions differ from those at the default NORM."""
    norm = receiver.control_fields(CONTROL_DEFAULT)[0]
    return sum(int((c.decisions != ldpc.decode(c.llr, cores, norm)).any()) for c in outcome.inner)


def check_norm0(outcome, cores):
    require(changed_decisions(outcome, cores) > 0, "NORM 0 decides as NORM 2")
    require(outcome.counts["CNT_UNSAT"] > 0, "NORM 0 case left no unsatisfied checks")
    require(outcome.counts["CNT_ERASED"] == 0, "ERASE_EN 0 still marks symbols")
    require(outcome.counts["CNT_CORRECTED"] > 0, "NORM 0 case corrects no RS symbol")
    require(all(c.locked for c in outcome.framed), "NORM 0 case lost the frame lock")


def check_norm7(outcome, cores):
    require(changed_decisions(outcome, cores) > 0, "NORM 7 decides as NORM 2")
    require(outcome.counts["CNT_ERASED"] > 0, "NORM 7 case marks no symbol")
    require(outcome.counts["CNT_FAILED"] == 0, "NORM 7 case failed an RS codeword")
    require(all(c.locked for c in outcome.framed), "NORM 7 case lost the frame lock")


def check_malformed(outcome, cores):
    require(outcome.counts["CNT_FRAMING"] == 15, "malformed case counts %d framing errors"
            % outcome.counts["CNT_FRAMING"])
    require(outcome.counts["CNT_FAILED"] == 0, "malformed case failed an RS codeword")


def check_threshold(outcome, cores):
    require(results(outcome) == [(0, 8, 6, 0)], "threshold case decoded as %s" % results(outcome))


def check_threshold1(outcome, cores):
    require(outcome.counts["CNT_ERASED"] > 6, "THRESH = 1 flags no more than THRESH = 2")


def check_threshold0(outcome, cores):
    require(outcome.counts["CNT_OVERFLOW"] == 1 and outcome.counts["CNT_FAILED"] == 0,
            "THRESH = 0 decoded as %s, not as an erasure overflow" % results(outcome))


def check_corrlist(outcome, cores):
    require(results(outcome) == [(0, 30, 30, 0), (0, 20, 10, 0)], "corrlist decoded as %s" % results(outcome))


def check_corrlist1(outcome, cores):
    require(results(outcome) == [(0, 20, 10, 0), (0, 30, 30, 0)], "corrlist1 decoded as %s" % results(outcome))


def check_clip(outcome, cores):
    counts = outcome.counts
    require(counts["CNT_UNSAT"] == 0 and counts["CNT_ERASED"] == 0 and counts["CNT_CORRECTED"] == 0,
            "clip case leaves a wrong bit: %s" % results(outcome))
    require(len(outcome.framed) == 1, "clip case outputs %d RS codewords" % len(outcome.framed))


CASES = {
    "sustained": (stream_case(230), 101, check_light),
    "idle": (stream_case(45), 102, check_light),
    "gaps": (stream_case(130, gaps=lambda n: n % 30), 103, check_light),
    "noisy": (stream_case(120, sigma=NOISY_SIGMA), 104, check_noisy),
    "norm0": (stream_case(120, sigma=NOISY_SIGMA, control=CONTROL_NORM0), 104, check_norm0),
    "norm7": (stream_case(60, sigma=NORM7_SIGMA, control=CONTROL_NORM7), 112, check_norm7),
    "erasures": (case_erasures, 105, check_erasures),
    "framelock": (case_framelock, 106, check_framelock),
    "sweep": (case_sweep, 111, check_sweep),
    "slipidle": (case_slipidle, 114, check_slipidle),
    "malformed": (case_malformed, 107, check_malformed),
    "threshold": (case_threshold, 108, check_threshold),
    "threshold1": (case_threshold1, 108, check_threshold1),
    "threshold0": (case_threshold0, 108, check_threshold0),
    "corrlist": (case_corrlist, 109, check_corrlist),
    "corrlist1": (case_corrlist1, 113, check_corrlist1),
    "short": (stream_case(25), 110, check_light),
}

# Cases of their own folders, each written under the name of the bench test that plays it
EXTRA_CASES = {
    "clip": (case_clip, 115, check_clip, "short"),
}


# OUTPUT FILES

def case_lines(stimulus, control, outcome):
    """Contents of the five files of a case, by file kind."""
    return {
        "stim": ["%061x" % ((start << 241) | (valid << 240) | data) for valid, start, data in stimulus.cycles],
        "out": ["%021x" % ((flag << 81) | (start << 80) | data) for flag, start, data in outcome.beats],
        "anchor": ["%08x" % anchor for anchor in outcome.anchors],
        "counts": ["%08x" % outcome.counts[counter] for counter in receiver.COUNTERS],
        "cfg": ["%08x" % control],
    }


def write_case(folder, name, lines):
    for kind, values in lines.items():
        with open(os.path.join(folder, "%s.%s.hex" % (name, kind)), "w") as out:
            out.write("".join(value + "\n" for value in values))


def first_lock_slips(outcome):
    """Trials the framer needed before its first relock (0 when it never lost lock)."""
    phases = set()
    for codeword in outcome.framed:
        if not codeword.locked:
            phases.add(codeword.start % rs.CODEWORD_BITS)
        elif phases:
            return len(phases) - 1
    return 0


def summary(name, stimulus, outcome):
    counts = outcome.counts
    return ("%-11s lines %5d  inner %3d  rs %3d  failed %2d  corrected %3d  erased %4d  "
            "overflow %d  framing %2d  slips %2d  trials to first lock %d"
            % (name, len(stimulus.cycles), counts["CNT_INNER"], counts["CNT_RS"],
               counts["CNT_FAILED"], counts["CNT_CORRECTED"], counts["CNT_ERASED"],
               counts["CNT_OVERFLOW"], counts["CNT_FRAMING"], counts["CNT_SLIPS"],
               first_lock_slips(outcome)))


def main():
    parser = argparse.ArgumentParser(description="Writes the top-level testbench vectors.")
    parser.add_argument("--cores", type=int, default=VECTOR_CORES, choices=range(3, 7))
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--extra", choices=sorted(EXTRA_CASES), default=None)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    print("CORES %d, L = %d with LATENCY_BASE %d (anchors do not depend on L)"
          % (args.cores, receiver.latency(args.cores), receiver.LATENCY_BASE))
    cases = CASES
    files = {}
    if args.extra:
        build, seed, check, test = EXTRA_CASES[args.extra]
        cases = {args.extra: (build, seed, check)}
        files = {args.extra: test}
    misses = []
    for name, (build, seed, check) in cases.items():
        if args.only and name not in args.only:
            continue
        try:
            stimulus, control = build(np.random.default_rng(seed), args.cores)
        except RuntimeError as error:
            misses.append("%s not written: %s" % (name, error))
            continue
        outcome = receiver.run(stimulus.cycles, control, args.cores)
        write_case(args.out, files.get(name, name), case_lines(stimulus, control, outcome))
        print(summary(name, stimulus, outcome))
        try:
            check(outcome, args.cores)
        except RuntimeError as error:
            misses.append("%s written, but %s" % (name, error))

    # A case that misses its plan is still the model's answer, but it no longer shows its point.
    for text in misses:
        print("PLAN MISS " + text)
    sys.exit(1 if misses else 0)

if __name__ == "__main__":
    main()
