Crossbar
~~~~~~~~

fec_crossbar holds the window timebase of the block, deals each codeword from
the deinterleaver to the core of its window's slot, and collects the
decisions of the cores into one stream for the erasure marker and the RS
decoder. Its registers lie along the horizontal spine between the two rows
of core tiles.

Ports
^^^^^

===============  =====  ==========  =================================================
port             dir    width       function
===============  =====  ==========  =================================================
stamp            out    9           free-running cycle count, to the deinterleaver and
                                    the RS decoder
dl_window_start  out    1           phase 9
dl_*             in                 group stream of the deinterleaver
xb_sync          out    CORES       window start of core c, phase 3 of its slot
xb_valid         out    CORES       group present for core c
xb_first         out    CORES       group 0 for core c
xb_data          out    240 CORES   group data, core c in bits 240c to 240c + 239
xb_norm          out    3 CORES     valid with xb_first
xb_thresh        out    2 CORES     valid with xb_first
xb_erase_en      out    CORES       valid with xb_first
xb_anchor        out    9 CORES     valid with xb_first
cr_*             in                 decision stream of each core
col_valid        out    1           group of decisions present
col_first        out    1           group 0
col_data         out    48          ``col_data[16i + r]`` = row r of column 3g + i
col_thresh       out    2           valid with col_first
col_erase_en     out    1           valid with col_first
col_anchor       out    9           valid with col_first
clock_enable     out    1           root gate enable, from a flop on clk
===============  =====  ==========  =================================================

Timebase
^^^^^^^^

phase (0 to 11), slot (0 to CORES - 1, stepping at each phase 0) and stamp
(9 bits, one step a cycle) are registers on the ungated clock. All three are
cleared while rst is high, so they are 0 in the first cycle after rst ends.
dl_window_start and xb_sync are registers decoded from the timebase one cycle
ahead:

===================  ====================================================
register             visible in
===================  ====================================================
dl_window_start      every cycle with phase 9
xb_sync[c]           every cycle with phase 3 and slot c
===================  ====================================================

xb_sync is the window's phase 0 delayed by the three deal stages, taken
straight from the timebase because the slot does not change between phase 0
and phase 3. It is sent whether or not the window carries a codeword.

Deal
^^^^

A codeword leaves the deinterleaver with dl_first at phase 0 of a window and
is dealt to core c = slot of that window. Every core sees exactly three
register stages from dl_* to xb_*:

=====  ==================================  ================================
stage  data and side fields (255 bits)     control
=====  ==================================  ================================
1      one register, centre-west           deal1_select[c]: dl_valid and
                                           slot = c, deal1_first
2      one register along the spine        deal2_select, deal2_first
3      one register for each row of cores  deal3_select = xb_valid,
                                           deal3_first = xb_first, per core
=====  ==================================  ================================

The slot is decoded into a one-hot select at stage 1 and travels with the
beats, because the timebase has moved to the next window by the time the last
groups of a codeword leave. Cores 0 to UPPER - 1 form the upper row and the
others the lower row, with ``UPPER = (CORES + 1) / 2`` (three and three at
CORES = 6). A row register feeds xb_data and the side fields of every core in
its row, and loads only when a core of its row is dealt to, so the other row's
buses stay quiet. Sharing stage 3 by row saves 1,020 flops against a register
for each core at CORES = 6. The valid and first flags stay per core, so a core
sees xb_valid only for its own codewords.

Stage 1 loads with dl_valid. Stage 2 loads in every enabled cycle without a
load enable, and since stage 1 holds its word between codewords, it still
changes only with the beats.

Collect
^^^^^^^

Each core drives cr_* in its own N1 window, and the schedule lets at most one
core be valid in any cycle. Every core sees exactly three register stages
from cr_* to col_*:

=====  ===========================================================
stage  registers
=====  ===========================================================
1      one register of 60 bits for each core, beside its tile, loaded
       while its cr_valid is high
2      the OR of the stage 1 registers, each masked by its valid flag
3      output register, col_*
=====  ===========================================================

The merge is a plain OR, so two cores valid in one cycle would corrupt the
collected data without any other sign. An assertion in the RTL fails when
more than one bit of cr_valid is high while rst is low. Between codewords the
merge gives zeros, so stages 2 and 3 need no load enable either.

Clock gating
^^^^^^^^^^^^

The timebase, xb_sync and all valid, select and first flags are on the
ungated clock, with a reset. The deal and collect registers have no reset,
since every use of them is qualified by a flag. dl_valid and cr_valid come
from registers of other units with no warning a cycle ahead, so stage 1 of
the deal (255 bits) and of the collect (60 bits a core) is on the ungated
clock too and loads with its valid, which synthesis turns into local gates.
Stages 2 and 3 of both paths are on gated_clk. A gated register must take a
beat in a cycle with

``(|deal1_select) | (|deal2_select) | (|collect1_valid) | collect2_valid``

clock_enable is the inverted output of gate_closed_q, a flop on clk that
holds the inverted enable, loaded with rst or the need of the next cycle:

``dl_valid | (|deal1_select) | (|cr_valid) | (|collect1_valid)``

Each term is the input of one flag of the need, so the gate is open in
exactly the cycles of the need, apart from the cycles of rst and the one
after it. An assertion fails when a flag of the need is high while the gate
is closed. The path from cr_valid of the farthest core tile now ends at the
enable flop, and the root gate at the spine centre sees one flop output.

Verification
^^^^^^^^^^^^

tests/units/tb_fec_crossbar.sv runs the unit behind its root gate and checks,
in every cycle, stamp, dl_window_start and xb_sync against the timebase rule,
every dealt group (valid, first, data and side fields) exactly 3 cycles after
dl_*, only at the core of the window's slot, and every collected group
exactly 3 cycles after cr_*. The deal stream has codewords in three windows of
four at random, and the collect stream has 12-beat bursts from random cores
at random start cycles. tests/units/run_units.sh runs it at CORES = 3, 4, 5
and 6 with two seeds each. A run with two cores valid in one cycle must fail,
and does, on the assertion and on the collected data.

tests/units/tb_deal_chain.sv joins the deinterleaver and the crossbar, both
behind their root gates, and sends 600 clean codewords with gaps of 0 to 39
cycles. It checks that every codeword reaches the core of its window's slot
in the order sent, that xb_first coincides with xb_sync, and that xb_anchor
is the crossbar's own stamp of the cycle after the start edge. In the runs
at CORES = 3 and 6, xb_first followed the start edge by 17 to 28 cycles,
that is the deinterleaver's 14 to 25 and the three deal stages. A run with
one cut codeword, which that testbench does not expect, must fail, and does.

A mutation probe of 12 single edits to the unit (timebase decode, slot wrap,
row mapping, first flags, merge mask, field order and gating terms) was run
against these testbenches. It is not part of the unit scripts. The ten edits
of the logic fail a run. The two edits of gating terms name the old
combinational enable, whose text is gone, so they were not applied. Copies
without dl_valid, cr_valid or collect1_valid in the enable flop's input fail
the enable assertion (Clocks, resets and modes, Enable checks).
