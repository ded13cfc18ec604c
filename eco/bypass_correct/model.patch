diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -58,12 +58,23 @@
 ``receiver.run``                 all of it over a stimulus, as in the vectors
 ===============================  ===================================================
 
-``receiver.run(cycles, control, cores)`` takes one CONTROL value or a list
+``receiver.run(cycles, control, cores, writes)`` takes one CONTROL value or a list
 with the value in force at each stimulus line, and every codeword uses the
-value of its accepted start line. It returns an outcome whose ``inner`` list holds every completed
+value of its accepted start line. BYPASS_CORRECT (release 2.1) is the
+exception, because each RS codeword takes it a few cycles before its first
+beat. Its changes are given as ``writes``, each ``(codeword, lead, data,
+strobe)``, which is a CONTROL write taking effect ``lead`` core_clk cycles ahead of the
+cycle of that RS codeword's first beat. An RS codeword takes every write
+that comes 6 cycles or more ahead of its own first beat (``TAKE_LEAD``). The
+first beats lie L cycles after the anchors, so the result does not depend on
+L. A cfg reset is given as a write of 0x122 with every strobe, placed at
+the cfg_clk edge at which it clears CONTROL. That is two cfg_clk edges after
+the first edge that samples the pin low, as ``gen_cases.plan_writes`` takes it. With
+``writes`` the CONTROL value must be a single one, and a write may change
+BYPASS_CORRECT alone. It returns an outcome whose ``inner`` list holds every completed
 inner codeword (``start_line``, ``llr``, ``decisions``, ``flags``,
 ``unsatisfied``) and whose ``framed`` list holds every output RS codeword
-(``start``, ``locked``, ``anchor`` and ``result`` with ``failed``,
+(``start``, ``locked``, ``anchor``, ``bypass`` and ``result`` with ``failed``,
 ``corrected``, ``flagged``, ``overflow`` and the corrected ``word``).
 
 Channel and vectors
@@ -76,7 +87,7 @@
 
 The vectors are written by::
 
-    python3 model/gen_cases.py [--cores N] [--out DIR] [--only NAME ...]
+    python3 model/gen_cases.py [--cores N] [--out DIR] [--only NAME ...] [--bypass]
 
 The file formats, the counting rules and the cases are described in
 ``tests/cases/README.rst``. The generator checks every case against its plan
@@ -130,6 +141,14 @@
   ignored, and inside one it is a missing beat.
 - The two free parity bits are bits 31 and 47 of the parity part, that is
   codeword bits 559 and 575 (row 15 of block columns 34 and 35).
+- With BYPASS_CORRECT taken, an RS codeword is flagged when it fails or
+  when its corrected count (symbols whose value the correction changes) is
+  not zero, and when the framer is out of lock. A codeword whose erasures
+  all fall on right symbols is therefore not flagged.
+- The model does not time the counters around a cfg reset. Where a case
+  gives the counters after one (``COUNTED_AFTER_RESET``), the generator
+  keeps every first beat and every take point well clear of the reset
+  (``CFG_RESET_CLEAR``).
 - A slip that would fall exactly on the end of the stimulus is not defined
   by the specification, so the generator refuses such a case.
 
@@ -150,7 +169,8 @@
 specification text and the seeded search, its 4-cycle count and ranks, the encoder, the inner
 decoder against the scalar transcription, the field and the RS code up to and
 beyond capacity, the frame rules, the marker, the framer's candidate order,
-that CONTROL travels with each codeword, that every committed vector file
+that CONTROL travels with each codeword, the BYPASS_CORRECT take, flag and
+count rules on the corrlist stimulus, that every committed vector file
 equals what the model gives now, and that the case table in
 ``tests/cases/README.rst`` matches the files. It takes about 20 s. ``--corrupt NAME`` breaks one thing first, and each of these
 was run and ends in ``SELFTEST FAIL``:
@@ -164,6 +184,7 @@
 candidate   wrong sweep length and step             framer, committed vectors
 settings    first CONTROL value for every codeword  settings per codeword
 vectors     other noise in the short case           committed vectors
+take        take lead of 5 cycles instead of 6      bypass per RS codeword
 ==========  ======================================  ===============================
 
 Shift table
diff -ruN a/model/fec_model/receiver.py b/model/fec_model/receiver.py
--- a/model/fec_model/receiver.py
+++ b/model/fec_model/receiver.py
@@ -5,6 +5,9 @@
 from .deinterleaver import deinterleave
 
 CONTROL_RESET = 0x122
+CONTROL_FIELDS = 0x337
+BYPASS_CORRECT = 0x200
+TAKE_LEAD = 6                # core_clk cycles from a CONTROL write to the first beat that can take it
 LATENCY_BASE = 250
 COUNTERS = ("CNT_INNER", "CNT_UNSAT", "CNT_ERASED", "CNT_RS", "CNT_CORRECTED",
             "CNT_FAILED", "CNT_OVERFLOW", "CNT_FRAMING", "CNT_SLIPS")
@@ -18,6 +21,46 @@
     return control & 0x7, (control >> 4) & 0x3, (control >> 8) & 0x1
 
 
+def write_control(register, data, strobe):
+    """CONTROL after an AXI write of `data` with byte strobes `strobe`."""
+    mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
+    return (register & ~mask | data & mask) & CONTROL_FIELDS
+
+
+def taken_bypass(framed, control, writes):
+    """BYPASS_CORRECT taken by each output RS codeword.
+
+    A write (codeword, lead, data, strobe) takes effect at the core_clk edge
+    `lead` cycles ahead of the cycle of that codeword's first beat. A codeword
+    takes it when its own first beat comes TAKE_LEAD cycles or more after that
+    edge. The first beats are L cycles after the anchors, so L cancels out.
+    """
+    timed = sorted((framed[codeword].anchor - lead, n, data, strobe)
+                   for n, (codeword, lead, data, strobe) in enumerate(writes))
+    register = control
+    for _, _, data, strobe in timed:
+        written = write_control(register, data, strobe)
+        if (written ^ register) & ~BYPASS_CORRECT:
+            raise ValueError("a write placed against the output changes more than BYPASS_CORRECT")
+        register = written
+
+    taken = []
+    for codeword in framed:
+        register = control
+        for edge, _, data, strobe in timed:
+            if codeword.anchor - edge < TAKE_LEAD:
+                break
+            register = write_control(register, data, strobe)
+        taken.append(bool(register & BYPASS_CORRECT))
+    return taken
+
+
+def sent_flag(codeword):
+    """dec_uncorrectable of an output RS codeword."""
+    detected = codeword.result.failed or codeword.result.corrected > 0
+    return codeword.uncorrectable or (codeword.bypass and detected)
+
+
 class Outcome:
     def __init__(self):
         self.inner = []          # completed inner codewords, in order
@@ -28,12 +71,18 @@
         self.framer = None
 
 
-def run(cycles, control=CONTROL_RESET, cores=6):
+def run(cycles, control=CONTROL_RESET, cores=6, writes=()):
     """Whole receive path over (valid, start, llr_data) per core_clk cycle.
 
     `control` is one CONTROL value, or a sequence with the value in force at
-    each stimulus line. A codeword takes the value of its accepted start line.
+    each stimulus line. An inner codeword takes the value of its accepted start
+    line. BYPASS_CORRECT is taken by each RS codeword shortly before its output,
+    so a change of it is given in `writes`, placed against the output (see
+    taken_bypass), and `control` must then be one value. A cfg reset is a write
+    of CONTROL_RESET with every strobe.
     """
+    if not isinstance(control, int) and (writes or len({value & BYPASS_CORRECT for value in control}) > 1):
+        raise ValueError("BYPASS_CORRECT changes only through writes against one CONTROL value")
     outcome = Outcome()
     completed, framing_errors = deinterleave(cycles)
 
@@ -60,12 +109,19 @@
     outcome.framed = framed
     outcome.framer = state
 
-    # output beats and anchors
+    # anchors and the bypass setting of each RS codeword
     for codeword in framed:
         last_bit = codeword.start + rs.CODEWORD_BITS - 1
         codeword.anchor = completed[last_bit // DATA_BITS].start_line
         outcome.anchors.append(codeword.anchor)
-        if codeword.uncorrectable:
+    first = control if isinstance(control, int) else control[0]
+    for codeword, bypass in zip(framed, taken_bypass(framed, first, writes)):
+        codeword.bypass = bypass
+
+    # output beats
+    for codeword in framed:
+        flag = sent_flag(codeword)
+        if codeword.uncorrectable or codeword.bypass:
             symbols = rs.bits_to_symbols(payload[codeword.start:codeword.start + rs.CODEWORD_BITS])
         else:
             symbols = codeword.result.word
@@ -73,7 +129,7 @@
             data = 0
             for k in range(8):
                 data |= symbols[8 * beat + k] << (10 * k)
-            outcome.beats.append((int(codeword.uncorrectable), int(beat == 0), data))
+            outcome.beats.append((int(flag), int(beat == 0), data))
 
     # counters
     counts = outcome.counts
@@ -87,6 +143,6 @@
         counts["CNT_ERASED"] += result.flagged
         counts["CNT_FAILED"] += int(result.failed)
         counts["CNT_OVERFLOW"] += int(result.overflow)
-        if not codeword.uncorrectable:
+        if not codeword.uncorrectable and not codeword.bypass:
             counts["CNT_CORRECTED"] += result.corrected
     return outcome
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -207,15 +207,19 @@
 OVERFLOW_ERRORS = 8
 
 
+def plan_overflow(rng, transmitter, codeword):
+    # every check of one inner codeword unsatisfied flags all its data bits
+    inner = codeword * rs.CODEWORD_BITS // DATA_BITS + 2
+    transmitter.parity_errors[inner] = ENCODER.parity_for(np.ones(LAYERS * Z, dtype=np.int64))
+    transmitter.mode[inner] = "weak"
+    transmitter.corrupt(codeword, rng.choice(rs.N, OVERFLOW_ERRORS, replace=False))
+
+
 def case_erasures(rng, cores):
     transmitter = Transmitter(rng, len(ERASURE_PLAN) + 1)
     for codeword, plan in enumerate(ERASURE_PLAN):
         if plan is None:
-            # every check of one inner codeword unsatisfied flags all its data bits
-            inner = codeword * rs.CODEWORD_BITS // DATA_BITS + 2
-            transmitter.parity_errors[inner] = ENCODER.parity_for(np.ones(LAYERS * Z, dtype=np.int64))
-            transmitter.mode[inner] = "weak"
-            transmitter.corrupt(codeword, rng.choice(rs.N, OVERFLOW_ERRORS, replace=False))
+            plan_overflow(rng, transmitter, codeword)
         else:
             plan_codeword(rng, transmitter, codeword, *plan)
     stimulus = Stimulus()
@@ -536,6 +540,223 @@
     return stimulus, CONTROL_DEFAULT
 
 
+# BYPASS CORRECTION
+
+CONTROL_BYPASS = 0x322
+PLAN_WRITE = 1
+PLAN_CFG_RESET = 2
+PLAN_SPACING = 80            # core_clk cycles between events, for the bench's write and read-back
+RESET_SPACING = 130          # ahead of a cfg reset, which the bench also precedes with a CNT_INNER read
+CFG_RESET_CLEAR = (-24, 64)  # core_clk cycles around a cfg reset's fall kept free of first beats and take points
+
+# The pin is sampled by cfg_clk edge A, and the synchronizer and the
+# synchronous reset clear CONTROL at edge A + 2, where the AXI readies go low.
+RESET_CLEAR_LEAD = 4         # core_clk cycles from edge A to the clear
+
+BYPASS_PLAN = (
+    # wrong flagged, right flagged, unflagged errors
+    (0, 0, 0),
+    (0, 0, 3),
+    (0, 10, 0),      # erasures on right symbols only, so nothing changes
+    (20, 0, 5),
+    (0, 0, 16),      # fails
+    (0, 0, 0),
+    None,            # erasure overflow
+    (0, 0, 1),
+    (0, 0, 15),
+    (3, 5, 0),
+    (0, 0, 0),
+)
+
+# Every RS codeword of the write and cfg reset cases carries errors, so that
+# each one shows the setting it took in its flag and data.
+WRITE_CODEWORDS = 12
+WRITE_PLAN = (
+    # RS codeword, lead in core_clk cycles, data, strobe
+    (2, 6, 0x0000_0300, 0x2),
+    (3, -34, 0x0000_0122, 0xF),      # inside the output of codeword 3
+    (5, 5, 0x0000_0322, 0xF),
+    (7, 4, 0x0000_0100, 0x2),
+    (9, 7, 0x0000_0322, 0xF),
+    (10, 20, 0xFFFF_FD22, 0xD),      # byte 1 not written, so the bit stays set
+)
+WRITE_TAKEN = (0, 0, 1, 1, 0, 0, 1, 1, 0, 1, 1, 1)
+WRITE_PARITY_GAPS = (3, 5, 8, 9)     # one idle cycle after the last inner codeword of each
+CFG_RESET_CODEWORDS = 8
+CFG_RESET_AT = (3, -30)              # pin falls at beat 30 of codeword 3
+EDGE_CODEWORDS = 10
+EDGE_PLAN = (
+    # kind, RS codeword, lead of edge A, data, strobe
+    (PLAN_CFG_RESET, 4, 9, 0x0000_0122, 0xF),   # clears 5 cycles ahead of codeword 4, which keeps the bit
+    (PLAN_WRITE, 6, 20, 0x0000_0322, 0xF),
+    (PLAN_CFG_RESET, 7, 10, 0x0000_0122, 0xF),  # clears 6 cycles ahead of codeword 7
+)
+EDGE_TAKEN = (1, 1, 1, 1, 1, 0, 1, 0, 0, 0)
+EDGE_PARITY_GAPS = (3, 4)
+# Cases whose counters after the cfg reset are exact, written as NAME.after.hex
+COUNTED_AFTER_RESET = ("bypass_cfgreset",)
+LOCK_ERRORS = 3                      # in every other RS codeword of the lock case
+
+
+def error_stream(rng, codewords, gaps_after=()):
+    """RS codewords with a few errors each, back to back at light noise, with one idle cycle
+    after the inner codeword that ends each RS codeword of `gaps_after`."""
+    transmitter = Transmitter(rng, codewords + 1)
+    for codeword in range(codewords):
+        plan_codeword(rng, transmitter, codeword, 0, 0, 1 + codeword % 6)
+    idle_after = {((codeword + 1) * rs.CODEWORD_BITS - 1) // DATA_BITS for codeword in gaps_after}
+    stimulus = Stimulus()
+    send(stimulus, transmitter, -(-codewords * rs.CODEWORD_BITS // DATA_BITS),
+         gaps=lambda n: int(n in idle_after))
+    return stimulus
+
+
+def case_bypass(rng, cores):
+    transmitter = Transmitter(rng, len(BYPASS_PLAN) + 1)
+    for codeword, plan in enumerate(BYPASS_PLAN):
+        if plan is None:
+            plan_overflow(rng, transmitter, codeword)
+        else:
+            plan_codeword(rng, transmitter, codeword, *plan)
+    stimulus = Stimulus()
+    send(stimulus, transmitter, -(-len(BYPASS_PLAN) * rs.CODEWORD_BITS // DATA_BITS))
+    return stimulus, CONTROL_BYPASS, ()
+
+
+def case_bypass_write(rng, cores):
+    stimulus = error_stream(rng, WRITE_CODEWORDS, WRITE_PARITY_GAPS)
+    plan = tuple((PLAN_WRITE, codeword, lead, data, strobe) for codeword, lead, data, strobe in WRITE_PLAN)
+    return stimulus, CONTROL_DEFAULT, plan
+
+
+def case_bypass_cfgedge(rng, cores):
+    return error_stream(rng, EDGE_CODEWORDS, EDGE_PARITY_GAPS), CONTROL_BYPASS, EDGE_PLAN
+
+
+def case_bypass_cfgreset(rng, cores):
+    stimulus = error_stream(rng, CFG_RESET_CODEWORDS)
+    codeword, lead = CFG_RESET_AT
+    return stimulus, CONTROL_BYPASS, ((PLAN_CFG_RESET, codeword, lead, receiver.CONTROL_RESET, 0xF),)
+
+
+def lock_stimulus(seed, total):
+    transmitter = Transmitter(np.random.default_rng(seed), total * DATA_BITS // rs.CODEWORD_BITS + 3,
+                              offset=rs.CODEWORD_BITS - FRAMELOCK_PHASE * DATA_BITS)
+    for codeword in range(1, len(transmitter.sent), 2):
+        transmitter.corrupt(codeword, transmitter.rng.choice(rs.N, LOCK_ERRORS, replace=False))
+    stimulus = Stimulus()
+    send(stimulus, transmitter, total)
+    return stimulus
+
+
+# The framelock acquisition with errors in every other RS codeword, so that
+# codewords decoded out of lock come both with and without corrections.
+def case_bypass_lock(rng, cores):
+    seed = int(rng.integers(1 << 30))
+    outcome = receiver.run(lock_stimulus(seed, 400).cycles, CONTROL_BYPASS, cores)
+    locked = relock_point(outcome, 0)
+    last = outcome.framed[locked.index + 4]
+    total = (last.start + rs.CODEWORD_BITS - 1) // DATA_BITS + 2
+    return lock_stimulus(seed, total), CONTROL_BYPASS, ()
+
+
+def plan_writes(plan):
+    """The plan as writes of the reference model. A cfg reset writes the reset value where it clears CONTROL."""
+    return [(codeword, lead, data, strobe) if kind == PLAN_WRITE
+            else (codeword, lead - RESET_CLEAR_LEAD, receiver.CONTROL_RESET, 0xF)
+            for kind, codeword, lead, data, strobe in plan]
+
+
+def plan_edges(outcome, plan):
+    """Edge of each event against the anchors, in core_clk cycles."""
+    return [outcome.framed[codeword].anchor - lead for _, codeword, lead, _, _ in plan]
+
+
+def after_cfg_reset(outcome, plan):
+    """Counters of the RS codewords whose first beat comes after the cfg reset of the plan. CNT_INNER,
+    CNT_UNSAT, CNT_FRAMING and CNT_SLIPS are those of the whole case, as bounds."""
+    edge = next(e for (kind, *_), e in zip(plan, plan_edges(outcome, plan)) if kind == PLAN_CFG_RESET)
+    counts = dict(outcome.counts)
+    for counter in ("CNT_ERASED", "CNT_RS", "CNT_CORRECTED", "CNT_FAILED", "CNT_OVERFLOW"):
+        counts[counter] = 0
+    for codeword in outcome.framed:
+        if codeword.anchor > edge:
+            result = codeword.result
+            counts["CNT_RS"] += 1
+            counts["CNT_ERASED"] += result.flagged
+            counts["CNT_FAILED"] += int(result.failed)
+            counts["CNT_OVERFLOW"] += int(result.overflow)
+            if not codeword.uncorrectable and not codeword.bypass:
+                counts["CNT_CORRECTED"] += result.corrected
+    return counts
+
+
+def check_plan(outcome, plan, counted):
+    edges = plan_edges(outcome, plan)
+    require(edges == sorted(edges), "plan events out of time order")
+    for (kind, *_), before, edge in zip(plan[1:], edges, edges[1:]):
+        spacing = RESET_SPACING if kind == PLAN_CFG_RESET else PLAN_SPACING
+        require(edge - before >= spacing, "plan event at %d closer than %d cycles to the one before" % (edge, spacing))
+    require(len({e % 2 for e in edges}) == 1, "the events of a plan do not fall on one clock phase")
+    low, high = CFG_RESET_CLEAR
+    for (kind, *_), edge in zip(plan, edges):
+        if kind == PLAN_CFG_RESET and counted:
+            for codeword in outcome.framed:
+                for point in (codeword.anchor - edge, codeword.anchor - receiver.TAKE_LEAD - edge):
+                    require(not low <= point <= high, "RS codeword %d meets the cfg reset" % codeword.index)
+
+
+def require_errors(outcome):
+    require(all(c.result.corrected > 0 and not c.result.failed and c.locked for c in outcome.framed),
+            "an RS codeword of the case has nothing to correct, fails or is out of lock")
+
+
+def check_bypass(outcome, cores):
+    expected = []
+    for plan in BYPASS_PLAN:
+        if plan is None:
+            expected.append(None)
+        else:
+            wrong, right, errors = plan
+            fails = 2 * errors + wrong + right > rs.PARITY
+            expected.append((int(fails), 0 if fails else wrong + errors, wrong + right, 0))
+    for got, want in zip(results(outcome), expected):
+        if want is None:
+            require(got[0] == 0 and got[1] == OVERFLOW_ERRORS and got[3] == 1, "overflow codeword decoded as %s" % (got,))
+        else:
+            require(got == want, "bypass codeword decoded as %s, planned %s" % (got, want))
+    require(len(outcome.framed) == len(BYPASS_PLAN), "bypass case lost a codeword")
+    require(all(c.bypass and c.locked for c in outcome.framed), "bypass case has a codeword corrected or out of lock")
+
+
+def check_bypass_write(outcome, cores):
+    require_errors(outcome)
+    taken = tuple(int(c.bypass) for c in outcome.framed)
+    require(taken == WRITE_TAKEN, "writes taken as %s, planned %s" % (taken, WRITE_TAKEN))
+
+
+def check_bypass_cfgedge(outcome, cores):
+    require_errors(outcome)
+    taken = tuple(int(c.bypass) for c in outcome.framed)
+    require(taken == EDGE_TAKEN, "cfg resets taken as %s, planned %s" % (taken, EDGE_TAKEN))
+
+
+def check_bypass_cfgreset(outcome, cores):
+    require_errors(outcome)
+    codeword = CFG_RESET_AT[0]
+    taken = [int(c.bypass) for c in outcome.framed]
+    require(taken == [1] * (codeword + 1) + [0] * (len(taken) - codeword - 1),
+            "cfg reset case takes %s" % taken)
+
+
+def check_bypass_lock(outcome, cores):
+    kinds = {(c.locked, c.result.corrected > 0) for c in outcome.framed if not c.result.failed}
+    require(kinds == {(False, False), (False, True), (True, False), (True, True)},
+            "lock case lacks a good codeword in or out of lock, with or without corrections: %s" % kinds)
+    require(all(c.bypass for c in outcome.framed), "lock case has a codeword without bypass")
+    require(outcome.framed[-1].locked, "lock case ends out of lock")
+
+
 # CASE CHECKS
 
 def require(condition, message):
@@ -695,6 +916,17 @@
 }
 
 
+# Release 2.1 cases at CORES = 6, written with --bypass. Each build also gives
+# the plan of writes and cfg resets that the bench places against the output.
+BYPASS_CASES = {
+    "bypass": (case_bypass, 116, check_bypass),
+    "bypass_write": (case_bypass_write, 117, check_bypass_write),
+    "bypass_lock": (case_bypass_lock, 118, check_bypass_lock),
+    "bypass_cfgreset": (case_bypass_cfgreset, 119, check_bypass_cfgreset),
+    "bypass_cfgedge": (case_bypass_cfgedge, 120, check_bypass_cfgedge),
+}
+
+
 # OUTPUT FILES
 
 def case_lines(stimulus, control, outcome):
@@ -708,6 +940,11 @@
     }
 
 
+def plan_line(event):
+    kind, codeword, lead, data, strobe = event
+    return "%018x" % ((kind << 68) | (strobe << 64) | (codeword << 48) | ((lead & 0xFFFF) << 32) | data)
+
+
 def write_case(folder, name, lines):
     for kind, values in lines.items():
         with open(os.path.join(folder, "%s.%s.hex" % (name, kind)), "w") as out:
@@ -742,6 +979,7 @@
                                                       "..", "tests", "cases"))
     parser.add_argument("--only", nargs="*", default=None)
     parser.add_argument("--extra", choices=sorted(EXTRA_CASES), default=None)
+    parser.add_argument("--bypass", action="store_true", help="the BYPASS_CORRECT cases of release 2.1")
     args = parser.parse_args()
     os.makedirs(args.out, exist_ok=True)
     print("CORES %d, L = %d with LATENCY_BASE %d (anchors do not depend on L)"
@@ -752,19 +990,33 @@
         build, seed, check, test = EXTRA_CASES[args.extra]
         cases = {args.extra: (build, seed, check)}
         files = {args.extra: test}
+    if args.bypass:
+        cases = BYPASS_CASES
     misses = []
     for name, (build, seed, check) in cases.items():
         if args.only and name not in args.only:
             continue
         try:
-            stimulus, control = build(np.random.default_rng(seed), args.cores)
+            stimulus, control, *planned = build(np.random.default_rng(seed), args.cores)
         except RuntimeError as error:
             misses.append("%s not written: %s" % (name, error))
             continue
-        outcome = receiver.run(stimulus.cycles, control, args.cores)
-        write_case(args.out, files.get(name, name), case_lines(stimulus, control, outcome))
+        plan = planned[0] if planned else ()
+        outcome = receiver.run(stimulus.cycles, control, args.cores, plan_writes(plan))
+        lines = case_lines(stimulus, control, outcome)
+        if plan:
+            lines["plan"] = [plan_line(event) for event in plan]
+        if name in COUNTED_AFTER_RESET:
+            after = after_cfg_reset(outcome, plan)
+            lines["after"] = ["%08x" % after[counter] for counter in receiver.COUNTERS]
+        write_case(args.out, files.get(name, name), lines)
         print(summary(name, stimulus, outcome))
+        if args.bypass:
+            print("%-11s taken %s  flagged %s" % ("", "".join(str(int(c.bypass)) for c in outcome.framed),
+                                                 "".join(str(int(receiver.sent_flag(c))) for c in outcome.framed)))
         try:
+            if plan:
+                check_plan(outcome, plan, name in COUNTED_AFTER_RESET)
             check(outcome, args.cores)
         except RuntimeError as error:
             misses.append("%s written, but %s" % (name, error))
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -14,7 +14,7 @@
 from fec_model import channel, code, deinterleaver, framer, ldpc, marker, receiver, rs  # noqa: E402
 
 ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
-CORRUPTIONS = ("shift", "field", "magnitude", "candidate", "settings", "vectors")
+CORRUPTIONS = ("shift", "field", "magnitude", "candidate", "settings", "vectors", "take")
 
 
 # INDEPENDENT DECODER
@@ -214,6 +214,33 @@
     assert low < erased < high, "settings do not travel with the codeword (%d, %d, %d)" % (low, erased, high)
 
 
+def check_bypass():
+    build, seed, _ = gen_cases.CASES["corrlist"]
+    stimulus, control = build(np.random.default_rng(seed), 6)
+
+    def sent(setting, writes=()):
+        outcome = receiver.run(stimulus.cycles, setting, 6, writes)
+        return [beat[0] for beat in outcome.beats[::68]], outcome.counts["CNT_CORRECTED"], outcome.beats
+
+    flags, corrected, corrected_beats = sent(control)
+    assert flags == [0, 0] and corrected == 50, "corrlist without bypass: flags %s, %d corrected" % (flags, corrected)
+    flags, corrected, beats = sent(control | 0x200)
+    assert flags == [1, 1] and corrected == 0, "corrlist with bypass: flags %s, %d corrected" % (flags, corrected)
+    assert beats != corrected_beats, "bypass sends the corrected symbols"
+
+    # take rule at a lead of 6 and 5 cycles, and a cfg reset
+    assert sent(control, [(1, 6, 0x322, 0xF)])[:2] == ([0, 1], 30), "write 6 cycles ahead not taken"
+    assert sent(control, [(1, 5, 0x322, 0xF)])[:2] == ([0, 0], 50), "write 5 cycles ahead taken"
+    assert sent(control | 0x200, [(0, -30, receiver.CONTROL_RESET, 0xF)])[:2] == ([1, 0], 20), "cfg reset"
+    assert sent(control, [(1, 6, 0x0322, 0x1)])[:2] == ([0, 0], 50), "byte 0 strobe writes bit 9"
+    try:
+        sent(control, [(1, 6, 0x323, 0xF)])
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("a NORM change placed against the output is accepted")
+
+
 def check_case_notes():
     """The case table of tests/cases/README.rst against the committed files."""
     folder = os.path.join(ROOT, "tests", "cases")
@@ -237,6 +264,7 @@
     ("frame rules and marker", check_frame_rules),
     ("framer", check_framer),
     ("settings per codeword", check_settings),
+    ("bypass per RS codeword", check_bypass),
     ("committed vectors", check_vectors),
     ("case notes", check_case_notes),
 )
@@ -259,8 +287,10 @@
         framer.INNER_PAYLOAD = 512
     elif name == "settings":
         whole_case = receiver.run
-        receiver.run = lambda cycles, control=receiver.CONTROL_RESET, cores=6: whole_case(
-            cycles, control if isinstance(control, int) else control[0], cores)
+        receiver.run = lambda cycles, control=receiver.CONTROL_RESET, cores=6, writes=(): whole_case(
+            cycles, control if isinstance(control, int) else control[0], cores, writes)
+    elif name == "take":
+        receiver.TAKE_LEAD = 5
     elif name == "vectors":
         gen_cases.CASES["short"] = (gen_cases.stream_case(25, sigma=0.34), 110, gen_cases.check_light)
 
