#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import shift_search  # noqa: E402
from fec_model import channel, code, deinterleaver, framer, ldpc, marker, receiver, rs  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CORRUPTIONS = ("shift", "field", "magnitude", "candidate", "settings", "vectors")


# INDEPENDENT DECODER

def scalar_decode(llr, passes, norm, shift):
    """Straight transcription of the Arithmetic section, one variable at a time."""
    q = [max(-15, int(x)) for x in llr]
    sgn = [[0] * code.BITS for _ in range(code.LAYERS)]
    records = {}

    def message(record, layer, v):
        column, row = divmod(v, code.Z)
        min1, min2, idx, par = record[(row - shift[layer][column]) % code.Z]
        magnitude = min2 if column == idx else min1
        return -magnitude if par ^ sgn[layer][v] else magnitude

    for k in range(1, passes + 1):
        layer = (k - 1) % 3
        p = list(q)
        if k > 1:
            p = [q[v] + message(records[k - 1], (k - 2) % 3, v) for v in range(code.BITS)]
        if k > 3:
            p = [p[v] - message(records[k - 3], layer, v) for v in range(code.BITS)]
        q = [max(-127, min(127, x)) for x in p]
        record = []
        for row in range(code.Z):
            members = [code.Z * j + (row + shift[layer][j]) % code.Z for j in range(code.COLUMNS)]
            m = [min(abs(q[v]), 15) for v in members]
            min1 = min(m)
            idx = m.index(min1)
            min2 = min(m[:idx] + m[idx + 1:])
            par = 0
            for v in members:
                par ^= int(q[v] < 0)
            record.append((min1 * (8 - norm) // 8, min2 * (8 - norm) // 8, idx, par))
        records[k] = record
        for v in range(code.BITS):
            sgn[layer][v] = int(q[v] < 0)
    last = (passes - 1) % 3
    return [int(q[v] + message(records[passes], last, v) < 0) for v in range(code.BITS)]


# CHECKS

def spec_shift_table():
    text = open(os.path.join(ROOT, "doc", "specification.rst")).read()
    rows = re.findall(r"^\s*layer ([0-2]):((?:\s+\d+){36})\s*$", text, re.M)
    if len(rows) != 3:
        raise AssertionError("shift table not found in the specification")
    return tuple(tuple(int(s) for s in values.split()) for _, values in sorted(rows))


def check_code():
    failures, _ = shift_search.report("shift table", code.SHIFT)
    assert not failures, "; ".join(failures)
    assert code.SHIFT == spec_shift_table(), "shift table differs from the specification"
    assert shift_search.search(1, 20000, 7) == code.SHIFT, "the seeded search does not give the shift table"
    encoder = code.Encoder()
    assert encoder.free == [31, 47], "free parity bits %s" % encoder.free
    rng = np.random.default_rng(11)
    for _ in range(20):
        word = encoder.encode(rng.integers(0, 2, code.DATA_BITS))
        assert not code.syndrome(word).any(), "encoder output is not a codeword"
        assert word[code.DATA_BITS + 31] == 0 and word[code.DATA_BITS + 47] == 0, "free bit set"


def check_ldpc():
    encoder = code.Encoder()
    rng = np.random.default_rng(12)
    for trial in range(12):
        passes = 3 + trial % 4
        norm = trial % 8
        sigma = (0.4, 0.55, 0.8)[trial % 3]
        word = encoder.encode(rng.integers(0, 2, code.DATA_BITS))
        llr = channel.bpsk_awgn(word, sigma, rng)
        got = ldpc.decode(llr, passes, norm)
        want = scalar_decode(llr, passes, norm, code.SHIFT)
        assert list(got) == want, "decoder differs from the scalar transcription (passes %d, norm %d)" % (passes, norm)
    for norm in (0, 2, 7):
        word = encoder.encode(rng.integers(0, 2, code.DATA_BITS))
        llr = channel.hard_llr(word, 15)
        llr[rng.choice(code.BITS, 3, replace=False)] *= -1
        got = ldpc.decode(llr, 6, norm)
        assert list(got) == scalar_decode(llr, 6, norm, code.SHIFT), "strong LLRs, norm %d" % norm
    word = encoder.encode(rng.integers(0, 2, code.DATA_BITS))
    llr = channel.bpsk_awgn(word, 0.33, rng)
    assert (ldpc.decode(llr, 6, 2) == word).all(), "light noise not corrected"


def check_rs():
    assert rs.EXP[10] == 0b1001, "alpha^10 is not alpha^3 + 1"
    assert len(set(rs.EXP[:rs.ORDER])) == rs.ORDER, "alpha is not primitive"
    for root in range(rs.PARITY):
        assert rs.poly_eval(rs.GENERATOR, rs.power(root)) == 0, "generator root %d" % root
    rng = np.random.default_rng(13)
    clean = rs.encode(rng.integers(0, rs.FIELD, rs.K))
    assert rs.syndromes(clean) == [0] * rs.PARITY, "encoder output has nonzero syndromes"
    for errors, wrong, right in ((15, 0, 0), (5, 20, 0), (0, 24, 6), (10, 10, 0), (0, 30, 0)):
        positions = rng.choice(rs.N, errors + wrong + right, replace=False)
        word = list(clean)
        for position in positions[:errors + wrong]:
            word[position] ^= int(rng.integers(1, rs.FIELD))
        result = rs.decode(word, positions[errors:])
        assert not result.failed and result.word == clean, "decode of %d errors, %d erasures" % (errors, wrong + right)
        assert result.corrected == errors + wrong, "corrected count %d" % result.corrected
    for errors in (16, 17, 20):
        word = list(clean)
        for position in rng.choice(rs.N, errors, replace=False):
            word[position] ^= int(rng.integers(1, rs.FIELD))
        assert rs.decode(word).failed, "%d errors not flagged" % errors
    positions = rng.choice(rs.N, 40, replace=False)
    word = list(clean)
    for position in positions[:8]:
        word[position] ^= int(rng.integers(1, rs.FIELD))
    result = rs.decode(word, positions)
    assert result.overflow and not result.failed and result.word == clean, "errors-only decode after overflow"


def check_frame_rules():
    rng = np.random.default_rng(14)
    llr = rng.integers(-16, 16, code.BITS)
    beats = channel.interleave(llr)
    cycles = [(1, 1, beats[0]), (1, 0, beats[1]), (1, 1, beats[0])]
    cycles += [(1, 0, w) if b != 4 else (0, 0, 0) for b, w in enumerate(beats[1:], 1)]
    cycles += [(1, 0, beats[3]), (0, 1, 0)]
    completed, errors = deinterleaver.deinterleave(cycles)
    assert errors == 3, "framing errors %d, want 3" % errors
    assert len(completed) == 1 and completed[0].start_line == 2, "accepted start"
    want = llr.copy()
    want[want == -16] = -15
    group = channel.beat_group(4)
    for i in range(3):
        want[code.Z * (3 * group + i):code.Z * (3 * group + i + 1)] = 0
    assert (completed[0].llr == want).all(), "deinterleaved LLRs"

    word = np.zeros(code.BITS, dtype=np.uint8)
    word[100] = 1
    flags, unsatisfied = marker.mark(word, 2, 1)
    assert unsatisfied and flags[100] == 1, "lone error not marked"
    assert marker.unsatisfied_counts(word)[100] == 3, "lone error count"
    assert not marker.mark(word, 3, 1)[0].any() and not marker.mark(word, 0, 0)[0].any(), "THRESH 3 or ERASE_EN 0"


def check_framer():
    # The true phase is found at trial 3 from two inner codewords off.
    truth = 2 * framer.INNER_PAYLOAD

    class Good:
        def __init__(self, failed):
            self.failed = failed

    framed, state = framer.frame(60 * rs.CODEWORD_BITS, lambda start: Good(start % framer.PHASES != truth))
    phases = []
    for codeword in framed:
        phase = codeword.start % framer.PHASES
        if not phases or phases[-1] != phase:
            phases.append(phase)
    assert phases == [0, 5440 - 528, 528, 1056], "candidate order %s" % phases
    relock = next(c for c in framed[1:] if c.locked and not framed[c.index - 1].locked)
    assert relock.start % framer.PHASES == truth, "relock phase"
    assert [c.locked for c in framed[:6]] == [True] * 5 + [False], "lock drop after three failures"
    assert state.slips == 3 and state.locked, "slips %d" % state.slips

    # Worst acquisition: the true phase is the last one that the sweep visits.
    truth = -2 * framer.INNER_PAYLOAD % framer.PHASES
    framed, state = framer.frame(2000 * rs.CODEWORD_BITS, lambda start: Good(start % framer.PHASES != truth))
    relock = next(c for c in framed[1:] if c.locked and not framed[c.index - 1].locked)
    assert state.slips == 451, "worst acquisition takes %d slips, want 451" % state.slips
    print("      worst acquisition: %d slips, relock at stream bit %d, %d cycles at full rate"
          % (state.slips, relock.start, relock.start * 12 // framer.INNER_PAYLOAD))


def check_vectors():
    folder = os.path.join(ROOT, "tests", "cases")
    for name, (build, seed, check) in gen_cases.CASES.items():
        stimulus, control = build(np.random.default_rng(seed), gen_cases.VECTOR_CORES)
        outcome = receiver.run(stimulus.cycles, control, gen_cases.VECTOR_CORES)
        check(outcome, gen_cases.VECTOR_CORES)
        lines = gen_cases.case_lines(stimulus, control, outcome)
        for kind, want in lines.items():
            path = os.path.join(folder, "%s.%s.hex" % (name, kind))
            got = open(path).read().split()
            assert got == want, "%s differs from the model" % os.path.relpath(path, ROOT)


def check_settings():
    build, seed, _ = gen_cases.CASES["threshold"]
    stimulus, control = build(np.random.default_rng(seed), 6)
    lines = len(stimulus.cycles)
    fixed = receiver.run(stimulus.cycles, [control] * lines).counts["CNT_ERASED"]
    assert fixed == receiver.run(stimulus.cycles, control).counts["CNT_ERASED"], "per-line CONTROL"
    # THRESH 1 from the start line of inner codeword 3 on
    switched = [control] * 36 + [gen_cases.CONTROL_THRESH1] * (lines - 36)
    erased = receiver.run(stimulus.cycles, switched).counts["CNT_ERASED"]
    low = receiver.run(stimulus.cycles, control).counts["CNT_ERASED"]
    high = receiver.run(stimulus.cycles, gen_cases.CONTROL_THRESH1).counts["CNT_ERASED"]
    assert low < erased < high, "settings do not travel with the codeword (%d, %d, %d)" % (low, erased, high)


def check_case_notes():
    """The case table of tests/cases/README.rst against the committed files."""
    folder = os.path.join(ROOT, "tests", "cases")
    text = open(os.path.join(folder, "README.rst")).read()
    rows = re.findall(r"^([a-z0-9]+)\s+(0x[0-9a-f]+)((?:\s+\d+){8})\s*$", text, re.M)
    assert sorted(row[0] for row in rows) == sorted(gen_cases.CASES), "case table rows %s" % [r[0] for r in rows]
    for name, control, numbers in rows:
        lines, codewords, failed, corrected, erased, overflow, framing, slips = (int(n) for n in numbers.split())
        counts = [int(v, 16) for v in open(os.path.join(folder, name + ".counts.hex")).read().split()]
        got = (int(open(os.path.join(folder, name + ".cfg.hex")).read(), 16),
               len(open(os.path.join(folder, name + ".stim.hex")).read().split()),
               counts[3], counts[5], counts[4], counts[2], counts[6], counts[7], counts[8])
        want = (int(control, 16), lines, codewords, failed, corrected, erased, overflow, framing, slips)
        assert got == want, "%s: notes give %s, files give %s" % (name, want, got)


CHECKS = (
    ("code", check_code),
    ("ldpc", check_ldpc),
    ("rs", check_rs),
    ("frame rules and marker", check_frame_rules),
    ("framer", check_framer),
    ("settings per codeword", check_settings),
    ("committed vectors", check_vectors),
    ("case notes", check_case_notes),
)


# CORRUPTIONS

def corrupt(name):
    if name == "shift":
        table = [list(row) for row in code.SHIFT]
        table[1][5] = (table[1][5] + 1) % code.Z
        code.SHIFT = tuple(tuple(row) for row in table)
    elif name == "field":
        rs.EXP[7], rs.EXP[8] = rs.EXP[8], rs.EXP[7]
        rs.EXP[rs.ORDER + 7], rs.EXP[rs.ORDER + 8] = rs.EXP[rs.ORDER + 8], rs.EXP[rs.ORDER + 7]
    elif name == "magnitude":
        ldpc.MAGNITUDE_LIMIT = 14
    elif name == "candidate":
        framer.SWEEP_LENGTH = 337
        framer.INNER_PAYLOAD = 512
    elif name == "settings":
        whole_case = receiver.run
        receiver.run = lambda cycles, control=receiver.CONTROL_RESET, cores=6: whole_case(
            cycles, control if isinstance(control, int) else control[0], cores)
    elif name == "vectors":
        gen_cases.CASES["short"] = (gen_cases.stream_case(25, sigma=0.34), 110, gen_cases.check_light)


def main():
    parser = argparse.ArgumentParser(description="Self-check of the reference model.")
    parser.add_argument("--corrupt", choices=CORRUPTIONS,
                        help="break one table or constant first, to see the checks fail")
    args = parser.parse_args()
    if args.corrupt:
        corrupt(args.corrupt)
    failed = 0
    for name, check in CHECKS:
        began = time.time()
        try:
            check()
            print("pass  %-24s %5.1f s" % (name, time.time() - began))
        except Exception as error:  # every failure, a crash included, is a FAIL
            failed += 1
            print("FAIL  %-24s %s: %s" % (name, type(error).__name__, error))
    print("SELFTEST %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
