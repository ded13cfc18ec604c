"""Stimulus and expected output of the RS decoder unit check.

The payload stream is a run of RS codewords from the reference model's
encoder, with symbol errors and erasure flags laid on per codeword, cut into
inner codewords on col_* and mk_*. The expected dec_* beats and events come
from the model's framer and decoder.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from fec_model import framer, rs  # noqa: E402

INNER_BITS = 528
BEATS = 12
PLANS = ("clean", "mixed", "errors15", "errors16", "edge31", "erase30", "overflow", "burst", "ends",
         "beyond544", "beyond545", "collide", "collide_bank0", "erase_tail", "erase_head", "beat_errors", "last_group")

# Values on positions 514 to 543 whose syndromes equal those of a single error
# of value 1 at position 544. The generator solves for them again and stops on
# a difference, as a check of its own GF arithmetic.
BEYOND_544 = [798, 758, 562, 770, 780, 562, 798, 388, 5, 905, 782, 327, 24, 293, 546, 34, 915, 233, 360,
              156, 527, 245, 760, 348, 75, 291, 311, 871, 123, 278]


def beyond(position):
    """Values on the last 30 positions with the syndromes of a unit error at a position past 543."""
    first = rs.N - rs.PARITY
    rows = []
    for j in range(rs.PARITY):
        row = [rs.power(j * (rs.N - 1 - p)) for p in range(first, rs.N)]
        rows.append(row + [rs.power(j * (rs.N - 1 - position))])
    for column in range(rs.PARITY):
        pivot = next(r for r in range(column, rs.PARITY) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = rs.div(1, rows[column][column])
        rows[column] = [rs.mul(scale, x) for x in rows[column]]
        for r in range(rs.PARITY):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [x ^ rs.mul(factor, y) for x, y in zip(rows[r], rows[column])]
    return [row[rs.PARITY] for row in rows]


def impair(codeword, kind, rnd):
    """Received symbols and per-bit erasure flags of one transmitted codeword."""
    received = list(codeword)
    flags = [0] * rs.CODEWORD_BITS
    errors = erasures = 0
    if kind == "mixed":
        erasures = rnd.randint(0, 30)
        errors = rnd.randint(0, (30 - erasures) // 2)
    elif kind == "errors15":
        errors = 15
    elif kind == "errors16":
        errors = rnd.randint(16, 20)
    elif kind == "edge31":
        erasures = rnd.randrange(1, 30, 2)
        errors = (31 - erasures) // 2
    elif kind == "erase30":
        erasures = 30
    elif kind == "overflow":
        errors = rnd.randint(0, 7)
        erasures = rnd.randint(31, 50)
    positions = rnd.sample(range(rs.N), errors + erasures)
    if kind == "burst":
        first = rnd.randrange(0, rs.N - 15)
        positions = list(range(first, first + 15))
        errors = 15
    if kind == "ends":
        # first and last search cycles, including the last position (543)
        positions = list(range(0, 5)) + list(range(rs.N - 5, rs.N))
        errors = 10
    if kind in ("beyond544", "beyond545"):
        # The locator is 1 + alpha^(-1) x or 1 + alpha^(-2) x, whose root lies in
        # lane 4 or 5 of the last search cycle. The codeword must fail.
        values = beyond(int(kind[-3:]))
        if kind == "beyond544" and values != BEYOND_544:
            raise SystemExit("the values for position 544 differ from the typed ones")
        for k, value in enumerate(values):
            received[rs.N - rs.PARITY + k] ^= value
        return received, flags
    if kind == "collide":
        # roots in search cycles 0 and 6 to 8, the scatter beside the first quotients
        positions = list(range(0, 6)) + list(range(36, 54))
        errors = 0
    if kind == "collide_bank0":
        # roots in search cycles 0 and 8: the scatter writes entry 8 in the
        # cycle in which the quotient of entry 0 is written, both in bank 0
        positions = list(range(0, 6)) + list(range(48, 54))
        errors = 0
    if kind == "erase_tail":
        # 30 erasures in the last six search cycles, the longest wait for a division
        positions = list(range(rs.N - 30, rs.N))
        errors = 0
    if kind == "erase_head":
        # 30 erasures in the first positions, so the scatter writes entries
        # that the divider still reads for the codeword before
        positions = list(range(0, 30))
        errors = 0
    if kind == "beat_errors":
        # eight errors in beat 20, a hit in every bank
        positions = list(range(160, 168))
        errors = 8
    if kind == "last_group":
        # erasures only in the last group, so entry 0 is written by it
        positions = [17] + list(range(rs.N - 8, rs.N - 3))
        errors = 1
    for position in positions[:errors]:
        received[position] ^= rnd.randrange(1, 1024)
    for position in positions[errors:]:
        if rnd.random() < 0.6:
            received[position] ^= rnd.randrange(1, 1024)
        flags[10 * position + rnd.randrange(10)] = 1
        if rnd.random() < 0.3:
            flags[10 * position + rnd.randrange(10)] = 1
    return received, flags


def build(args):
    rnd = random.Random(args.seed)
    plan = args.plan.split(",")
    for kind in plan:
        if kind not in PLANS:
            raise SystemExit("unknown plan entry %s" % kind)

    # PAYLOAD STREAM
    bits = []
    flags = []
    for k in range(args.codewords):
        codeword = rs.encode([rnd.randrange(1024) for _ in range(rs.K)])
        received, marked = impair(codeword, plan[k % len(plan)], rnd)
        bits.extend(int(b) for b in rs.symbols_to_bits(received))
        flags.extend(marked)
    bits = bits[args.skip_bits:]
    flags = flags[args.skip_bits:]

    def decode(start):
        word = rs.bits_to_symbols(bits[start:start + rs.CODEWORD_BITS])
        marked = flags[start:start + rs.CODEWORD_BITS]
        erased = [i for i in range(rs.N) if any(marked[10 * i:10 * i + 10])]
        return rs.decode(word, erased)

    # The unit works out the framing of the inner codeword after the last one
    # sent, so the stream is cut where that codeword holds no slip either.
    inner = len(bits) // INNER_BITS - 1
    while inner > 0:
        try:
            framed, state = framer.frame(inner * INNER_BITS, decode)
            _, longer = framer.frame((inner + 1) * INNER_BITS, decode)
        except ValueError:
            inner -= 1
            continue
        if longer.slips == state.slips:
            break
        inner -= 1

    # TIMING
    # Inner codeword n shows col_first in cycle col[n] and mk_first
    # marker_delay cycles later; its anchor is the stamp upstream cycles
    # before col_first.
    col = []
    cycle = args.upstream + 20
    for n in range(inner):
        col.append(cycle)
        gap = rnd.choice((0, 0, 0, 1, 3, 7, 20, 41)) if args.gaps else 0
        if args.idle and n % args.idle == args.idle - 1:
            gap = 1500
        cycle += BEATS + gap
    cycles = col[-1] + BEATS + args.marker_delay + args.latency + 100

    stimulus = [0] * cycles
    for n in range(inner):
        base = INNER_BITS * n
        anchor = (col[n] - args.upstream) % 512
        for g in range(BEATS):
            if g < 11:
                data = sum(bits[base + 48 * g + k] << k for k in range(48))
                marks = sum(flags[base + 48 * g + k] << k for k in range(48))
                stimulus[col[n] + args.marker_delay + g] |= (1 << 49) | ((g == 0) << 48) | marks
            else:
                data = rnd.getrandbits(48)
            word = (1 << 108) | ((g == 0) << 107) | (data << 50)
            if g == 0:
                word |= anchor << 98
            stimulus[col[n] + g] |= word

    # EXPECTED OUTPUT
    # dec_start of an RS codeword is visible anchor + latency - 1 cycles after
    # the anchor of the inner codeword that holds its last bit.
    expected = [0] * cycles
    counts = dict(codewords=0, failed=0, uncorrectable=0, overflow=0, corrected=0, erased=0)
    last = 0
    for codeword in framed:
        holder = (codeword.start + rs.CODEWORD_BITS - 1) // INNER_BITS
        first = col[holder] - args.upstream + args.latency - 1
        if first + 68 > cycles:
            continue
        result = codeword.result
        corrected = not codeword.uncorrectable
        symbols = result.word if corrected else rs.bits_to_symbols(bits[codeword.start:codeword.start + rs.CODEWORD_BITS])
        for m in range(68):
            word = sum(symbols[8 * m + k] << (10 * k) for k in range(8))
            word |= (1 << 100) | ((m == 0) << 99) | ((not corrected) << 98)
            if m == 0:
                word |= (1 << 97) | (result.failed << 96) | (result.overflow << 95)
                word |= ((result.corrected if corrected else 0) << 90) | (result.flagged << 80)
            if expected[first + m]:
                raise SystemExit("two RS codewords overlap at the output")
            expected[first + m] = word
        counts["codewords"] += 1
        counts["failed"] += result.failed
        counts["uncorrectable"] += not corrected
        counts["overflow"] += result.overflow
        counts["corrected"] += result.corrected if corrected else 0
        counts["erased"] += result.flagged
        last = first + 68
    cycles = last + 20

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "rs_stimulus.hex"), "w") as handle:
        handle.writelines("%028x\n" % word for word in stimulus[:cycles])
    with open(os.path.join(args.out, "rs_expected.hex"), "w") as handle:
        handle.writelines("%026x\n" % word for word in expected[:cycles])
    with open(os.path.join(args.out, "rs_sizes.txt"), "w") as handle:
        handle.write("%d %d %d %d\n" % (cycles, counts["codewords"], state.slips, int(state.locked)))
    print("inner codewords %d, RS codewords out %d, failed %d, uncorrectable %d, overflow %d, "
          "corrected %d, erased %d, slips %d, cycles %d"
          % (inner, counts["codewords"], counts["failed"], counts["uncorrectable"], counts["overflow"],
             counts["corrected"], counts["erased"], state.slips, cycles))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--codewords", type=int, default=12, help="RS codewords in the stream")
    parser.add_argument("--plan", default="mixed", help="impairment of successive codewords: " + ", ".join(PLANS))
    parser.add_argument("--skip-bits", type=int, default=0, help="stream starts this far into the first codeword")
    parser.add_argument("--latency", type=int, default=466, help="L of the design")
    parser.add_argument("--upstream", type=int, default=258, help="anchor to col_first, cycles")
    parser.add_argument("--marker-delay", type=int, default=30)
    parser.add_argument("--gaps", action="store_true", help="random gaps between inner codewords")
    parser.add_argument("--idle", type=int, default=0, help="1,500 idle cycles after every N inner codewords")
    parser.add_argument("--out", required=True)
    build(parser.parse_args())


if __name__ == "__main__":
    main()
