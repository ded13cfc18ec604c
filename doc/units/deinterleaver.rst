Input deinterleaver
~~~~~~~~~~~~~~~~~~~

fec_deinterleaver registers the West LLR port, applies the frame rules, writes
each codeword into one of four banks in beat order and reads it back in group
order at the next window. It is the only unit that sees the DSP's beat order.
Everything behind it works in group order g = 0 to 11, three block columns a
group.

Ports
^^^^^

=================  =====  =====  ====================================================
port               dir    width  function
=================  =====  =====  ====================================================
llr_data           in     240    West port, lane q in bits [5q+4:5q]
llr_valid          in     1      West port
llr_start          in     1      West port
cfg_norm           in     3      CONTROL NORM, static cfg_clk register output
cfg_thresh         in     2      CONTROL THRESH
cfg_erase_en       in     1      CONTROL ERASE_EN
stamp              in     9      crossbar timebase, written with the start beat
dl_window_start    in     1      crossbar phase 9
dl_valid           out    1      group present
dl_first           out    1      group 0, crossbar phase 0
dl_data            out    240    ``dl_data[80i + 5r +: 5]`` = row r of column 3g + i
dl_norm            out    3      valid with dl_first
dl_thresh          out    2      valid with dl_first
dl_erase_en        out    1      valid with dl_first
dl_anchor          out    9      valid with dl_first
ev_framing         out    1      one framing error
clock_enable       out    1      root gate enable, from a flop on clk
=================  =====  =====  ====================================================

Input register
^^^^^^^^^^^^^^

The West inputs are registered first, on the ungated clock. The valid
register takes ``llr_valid & ~rst``, so a beat sampled at an edge that closes
a reset cycle is dropped. With the top's reset pipeline (two synchronizer
flops and core_rst_q) and the pin rising before edge E, rst is high in the
cycle after E + 1, so the start sampled at E + 2 is dropped and the one at
E + 3 is the first accepted.

The 240-bit data register loads llr_data when llr_valid is high and zeros at
the first edge without it, then holds. A missing beat inside a frame
therefore reads as zero LLRs without a mask on the write path, and synthesis
can give the register a local gate. The six CONTROL bits are loaded with every beat, so at an
accepted start they hold the settings sampled at the same edge as llr_start.

Frame handling
^^^^^^^^^^^^^^

The frame state is three registers: frame_open, the group of the next beat
(frame_group, stepping by 5 mod 12) and the bank being written (write_bank).
In each cycle exactly one of these cases holds:

===================================  =============================================  ============
registered input                     action                                         ev_framing
===================================  =============================================  ============
valid and start, frame closed        open a frame in write_bank, write group 0      no
valid and start, frame open          discard the cut codeword, restart in the same  yes
                                     bank, write group 0
no valid, frame open                 write zeros to the beat's group                yes
valid without start, frame open      write the beat's group                         no
valid without start, frame closed    drop the beat                                  yes
no valid, frame closed               nothing                                        no
===================================  =============================================  ============

The beat that writes group 7 (beat 11) closes the frame, advances write_bank
and marks the codeword pending. ev_framing is a register and shows the error
of a registered input in the next cycle, so it is high two cycles after the
edge that sampled the beat. At most one case holds per cycle, so there is at
most one error a cycle.

Each LLR of -16 (``5'b10000``) is written as -15 (``5'b10001``). Only bit 0
changes, so the fix costs a few gates per lane on the write path.

Banks
^^^^^

The four banks are sram_64x256_sp instances gen_bank[b].u_bank, b = 0 to 3.
Codeword n goes to bank n mod 4, counted over completed frames, since a
restart stays in its bank. One codeword takes 12 of the 64 words:

============  ==============================================================
bits          content of word g (address g, g = 0 to 11)
============  ==============================================================
239:0         group g in column order: bits 80i + 5r to 80i + 5r + 4 hold row r
              of block column 3g + i, taken from lane 3r + i of the beat
245:240       in word 0: NORM, THRESH and ERASE_EN sampled at the start
254:246       in word 0: stamp of the cycle after the start edge (the anchor)
255           tied low
============  ==============================================================

Every word is written with the settings and stamp of its own cycle, and only
those of word 0 are used. Keeping the side fields in the spare bits of word 0
means that they leave with group 0 and need no holding register. A holding
register would not be enough anyway, because the next frame can complete
before the pending codeword has left.

The read mux in front of the output register takes the rdata of the bank
being read. A bank is written only while its frame is open and read only
after the frame has closed, and the next write to it follows three further
complete frames (36 cycles at least), while its read ends at most 24 cycles
after its frame closed. So no bank is read and written in one cycle.

Read timing
^^^^^^^^^^^

A frame that closes in cycle t (the cycle in which its beat 11 is in the
input register) is read from the first cycle P >= t in which dl_window_start
is visible. The read issues one word a cycle from P + 1 on, and the output
register adds a cycle after the macro:

=========  ==========================================================
cycle      event
=========  ==========================================================
s          accepted llr_start sampled at the edge that starts cycle s (anchor
           edge), start beat in the input register, word 0 written with the
           stamp of cycle s
s + 11     beat 11 written, frame closed (t = s + 11)
P          dl_window_start visible, P = t to t + 11, read_begin
P + 1      word 0 read from the bank (read_active)
P + 2      macro output, bank select registered (fetch_valid)
P + 3      dl_first and group 0 visible, crossbar phase 0
P + 14     group 11 visible, last dl_valid
=========  ==========================================================

Counted from the edge that samples the accepted llr_start (the anchor edge),
dl_first is visible after 14 to 25 edges: 11 for the frame, 0 to 11 for the
window and 3 for the read. Frames close at least 12 cycles apart, and each
one is read in the first window that follows, so a codeword is pending for at
most 11 cycles and one pending flag suffices. Its read always ends before the
next codeword's read begins.

Two assertions in the RTL state these rules: no frame closes while another
codeword is pending, and no bank is read and written in one cycle. A proof
(tests/units/formal/deinterleaver.sby, task prove) shows that both hold for
every input sequence and every pattern of resets, with dl_window_start at
phase 9 of a timebase that restarts with rst. The proof runs the gated flops
on the free clock, so it covers the logic and not the gating terms. With
every flop clocked, it also proves the enable assertion below, which shows
that the enable flop always holds the need of the next cycle. The cycles
after a closed gate are left to the testbench.

Clock gating
^^^^^^^^^^^^

The input registers (in_valid, in_start, in_data, in_settings) are on the
ungated clock. The frame state, the read sequence, the banks and the output
register are on gated_clk. A gated flop must change in a cycle in which any
of seven flops is high: in_valid, frame_open, framing_error, read_pending,
read_active, fetch_valid and out_valid. This need includes the cycle that
clears ev_framing and the one that clears dl_valid.

clock_enable is the inverted output of gate_closed_q, a flop on clk that
holds the inverted enable. It is loaded with rst or the need of the next
cycle:

``llr_valid | in_valid | frame_open | read_pending | read_active | fetch_valid``

Each flop of the need is set only from a term of this list one cycle before
(framing_error from frame_open or in_valid, out_valid from fetch_valid), so
the gate closes at most one cycle after the need ends. An assertion
fails when a flop of the need is high while the gate is closed. In idle all
terms are low and the gate is closed.

Verification
^^^^^^^^^^^^

tests/units/tb_fec_deinterleaver.sv runs the unit behind its root gate and
the top's reset pipeline, with a timebase written from the specification, and
compares every output cycle with a model of the frame rules at the port. The
stimulus has back-to-back codewords, every gap of 0 to 30 cycles, missing
beats, starts without valid, cuts at every beat, stray beats, LLRs of -16,
CONTROL changes inside codewords, core resets in mid-traffic, and a start at
E + 2 (dropped) and at E + 3 (accepted). It checks dl_first to the cycle,
the data of every group, the side fields and every ev_framing cycle.

tests/units/run_units.sh runs it with seeds 1 to 4, with 3,000 random
segments each. In those runs the anchor-to-dl_first figure was 14 at least
and 25 at most. A run with a window start only in every fifth window must
fail, and does, on both assertions and on the data checks. The proof's task
sparse uses the same broken window rule and must find a counterexample,
which it does.

A mutation probe of 16 single edits to the unit (frame rules, group order,
-16 fix, read timing, anchor and gating terms) was run against these
testbenches. It is not part of the unit scripts. 13 edits fail a run. The
three edits of gating terms name the terms of the need, which now feeds only
the enable assertion. Each weakens the assertion and leaves the enable alone,
so all three survive, and no testbench notices the weaker need. Copies
without llr_valid, read_pending or fetch_valid in the enable flop's input do
fail the enable assertion (Clocks, resets and modes, Enable checks). Loading
in_settings on llr_start instead of llr_valid gives the same value at every
accepted start, so that edit is equivalent and survives as well.
