Seedsnipe-FEC interface
=======================

Seedsnipe-FEC takes 48 channel LLRs a cycle from the receive DSP on the West
edge and gives 8 corrected RS symbols a cycle to the PCS on the East edge. It
is configured and observed over AXI4-Lite on the South edge. This document
gives what is seen at the ports and registers, fully enough to verify the
block from it. The arithmetic, the frame rules and the latency are in the
specification.

Ports
-----

==================  =====  =====  =========  ========================================
port                dir    width  clock      function
==================  =====  =====  =========  ========================================
core_clk            in     1                 1.35 GHz decoder clock
cfg_clk             in     1                 675 MHz register clock, half of core_clk, same source
core_rst_n          in     1      async      decoder reset, active low
cfg_rst_n           in     1      async      register reset, active low
llr_data            in     240    core_clk   48 LLRs of 5 bits, lane q in bits [5q+4:5q]
llr_valid           in     1      core_clk   beat present
llr_start           in     1      core_clk   first beat of an inner codeword
dec_data            out    80     core_clk   8 RS symbols, symbol k in bits [10k+9:10k]
dec_valid           out    1      core_clk   beat present
dec_start           out    1      core_clk   first beat of an RS codeword
dec_uncorrectable   out    1      core_clk   RS codeword flagged (Decoded output)
s_axi_awaddr        in     12     cfg_clk    write address
s_axi_awvalid       in     1      cfg_clk
s_axi_awready       out    1      cfg_clk
s_axi_wdata         in     32     cfg_clk
s_axi_wstrb         in     4      cfg_clk    byte enables
s_axi_wvalid        in     1      cfg_clk
s_axi_wready        out    1      cfg_clk
s_axi_bresp         out    2      cfg_clk    OKAY (0) or SLVERR (2)
s_axi_bvalid        out    1      cfg_clk
s_axi_bready        in     1      cfg_clk
s_axi_araddr        in     12     cfg_clk    read address
s_axi_arvalid       in     1      cfg_clk
s_axi_arready       out    1      cfg_clk
s_axi_rdata         out    32     cfg_clk
s_axi_rresp         out    2      cfg_clk    OKAY (0) or SLVERR (2)
s_axi_rvalid        out    1      cfg_clk
s_axi_rready        in     1      cfg_clk
scan_en             in     1                 scan shift enable, 0 in functional mode
scan_in             in     16                scan chain inputs
scan_out            out    16                scan chain outputs, 0 in the RTL
==================  =====  =====  =========  ========================================

Every output is driven from a register. The LLR input has no backpressure.

LLR input
---------

An inner codeword is 12 consecutive beats, llr_start on the first. Beat b
carries group g = 5b mod 12, and lane 3r + i holds row r of block column
3g + i (bit 16(3g + i) + r of the codeword). An LLR is 5-bit two's complement,
positive for bit 0, and -16 is read as -15. The frame rules (missing beats,
cut codewords, stray beats) are those of the specification's section on
deinterleaver frame rules. Codewords may follow each other back to back or
with gaps of any length. Every beat sampled while the decoder is in reset, or
before it accepts input after reset, is dropped. With core_rst_n falling
between core_clk edges F - 1 and F and rising between E - 1 and E, beats
sampled from edge F + 2 to E + 2 are dropped and are not framing errors. A
stray beat sampled at F + 1 is still one.

Decoded output
--------------

Each RS codeword is 68 beats with dec_valid, in consecutive cycles, dec_start
on the first. The 544 symbols are the 514 message and 30 parity symbols,
corrected when the codeword decodes. dec_uncorrectable is the same on every
beat of a codeword. With BYPASS_CORRECT at 0 it is 1 when the codeword failed
or the RS framer was out of lock at its start, and the symbols are then those
received.

With BYPASS_CORRECT taken as 1 for a codeword (section Requests that meet),
its symbols are sent exactly as they entered the RS decoder. Syndromes,
erasures, the key equation, the search and the failure decision run as with
the bit at 0. dec_uncorrectable is then 1 when the decoder detects an error
in the codeword, which means that the codeword failed or that at least one
symbol would change under correction, and also when the framer was out of
lock at its start. A codeword that would have been corrected is therefore
flagged rather than passed on silently. An erased symbol whose received
value is right is not a change, so erasures alone do not raise the flag.

dec_start comes exactly L cycles after the accepted llr_start of the inner
codeword that holds the RS codeword's last bit (L in the PARAMS register).
Between codewords dec_valid is 0, and dec_data, dec_start and
dec_uncorrectable are 0.

The first RS codeword after a core reset starts with the first accepted inner
codeword. Payload bits of codewords that are still in the decoder when a
core reset starts are lost. dec_* are idle from the cycle after core_clk
edge F + 3 (F as in section LLR input), so a codeword that is being sent
then ends early.

AXI4-Lite
---------

The slave takes one write and one read at a time, and a write and a read can
proceed in the same cycles.

- Write: s_axi_awready and s_axi_wready are asserted together for one cycle
  once both s_axi_awvalid and s_axi_wvalid are high and no write response is
  waiting. The register is written in that cycle and s_axi_bvalid rises in the
  next. A new write is accepted in the cycle after the response handshake.
- Read: s_axi_arready is high while no read response is waiting. The data is
  taken from the register in the cycle of the address handshake, and
  s_axi_rvalid rises in the next.
- Addresses are byte addresses; bits [1:0] are ignored. An address outside
  the map gets SLVERR, reads 0, and a write to it changes nothing.
- s_axi_wstrb selects the bytes written to CONTROL. A write to a counter with
  any strobe set clears it.

Registers
---------

========  =============  =========  ===========  ============================================
address   name           access     reset        fields
========  =============  =========  ===========  ============================================
0x000     ID             RO         0x5EED_FEC1  identification
0x004     PARAMS         RO         (build)      [3:0] CORES, [24:16] L in core_clk cycles
0x008     CONTROL        RW         0x0000_0122  [2:0] NORM n, [5:4] THRESH T, [8] ERASE_EN,
                                                 [9] BYPASS_CORRECT (release 2.1, CORES = 6)
0x00C     STATUS         RO         0x0000_0001  [0] RS_LOCKED (see below)
0x010     CNT_INNER      RO, clear  0            inner codewords decoded
0x014     CNT_UNSAT      RO, clear  0            inner codewords left with unsatisfied checks
0x018     CNT_ERASED     RO, clear  0            RS symbols erased
0x01C     CNT_RS         RO, clear  0            RS codewords decoded
0x020     CNT_CORRECTED  RO, clear  0            RS symbols corrected
0x024     CNT_FAILED     RO, clear  0            RS codewords failed
0x028     CNT_OVERFLOW   RO, clear  0            RS codewords with more than 30 erasures
0x02C     CNT_FRAMING    RO, clear  0            framing errors
0x030     CNT_SLIPS      RO, clear  0            RS frame slips
========  =============  =========  ===========  ============================================

CONTROL fields are NORM (normalization alpha = (8 - n)/8), THRESH (a data bit
whose count of unsatisfied checks is above T marks its RS symbol as an
erasure) and ERASE_EN. Bits that are not fields read 0 and ignore writes.

BYPASS_CORRECT (bit 9, reset 0) exists only in the release 2.1 build at
CORES = 6. It is written with byte strobe 1, like ERASE_EN, and turns the
correction off under the flag rule of section Decoded output. The readable
mask of CONTROL is then 0x337. In the CORES = 3 build and in both builds of
release 2.0, bit 9 is not a field, so it reads 0 and ignores writes, and the
mask is 0x137. The bit changes neither L, nor the input rate of one inner
codeword every 12 cycles, nor the timing of dec_*.

IEEE 802.3 Clause 91 (section on the Reed-Solomon decoder) also allows an
optional bypass indication, which is not offered. The clause ties it to a
symbol error rate monitor over a window of 8,192 codewords with a hold of 60
to 75 ms, and that monitor would be a unit of its own. Under bypass
correction, a codeword sent while the framer is out of lock is always
flagged.

Counters are 32 bits and stop at 0xFFFF_FFFF.

- An RS codeword is counted in CNT_RS, CNT_ERASED (its erased symbols),
  CNT_FAILED and CNT_OVERFLOW when its first output beat is loaded. Its
  corrections count in CNT_CORRECTED only when it is sent corrected.
- A codeword sent with BYPASS_CORRECT taken as 1 is not sent corrected, so
  it adds nothing to CNT_CORRECTED. CNT_RS, CNT_ERASED, CNT_FAILED and
  CNT_OVERFLOW count it as with the bit at 0.
- An inner codeword is counted in CNT_INNER and CNT_UNSAT when the erasure
  marker has checked it.
- The events of one core_clk cycle reach a counter within 6 cfg_clk cycles.
  A framing error is an event of the cycle in which its beat is sampled.
- RS_LOCKED and a slip (the event of CNT_SLIPS) change when the RS framer
  applies a result. It does so as the inner codeword ahead of the one that
  holds the RS codeword boundary enters the RS decoder, so the change leads
  the boundary in the stream by up to 24 core_clk cycles at full rate, and
  by any gap between those two inner codewords as well.

Requests that meet
------------------

- Increment and clear in one cfg_clk cycle: the counter holds the increment of
  that cycle.
- Read of a counter and increment in one cycle: the read returns the value
  before the increment.
- Write and read of one register in one cycle: the read returns the value
  before the write.
- A CONTROL write while a codeword is arriving: the codeword keeps the NORM,
  THRESH and ERASE_EN that were sampled at its llr_start; the new values
  apply from the next accepted llr_start.
- A CONTROL write and BYPASS_CORRECT: inner and RS codewords do not align,
  so the rule above cannot apply to this bit. The readout takes it once for
  each RS codeword, four core_clk cycles before the first beat is loaded
  into the output register, and keeps it for all 68 beats. Let the write
  take effect at cfg_clk edge E, the closing edge of the write handshake,
  which is also a core_clk edge. An RS codeword whose dec_start is 1 in the
  core_clk cycle that starts at core_clk edge E + k is sent with the new
  value when k >= 6, and with the old value when k <= 5.

Resets
------

core_rst_n and cfg_rst_n are asynchronous at the pins and active low. Each
is taken into core_clk by a two-flop synchronizer, and the synchronized cfg
reset is registered once more on cfg_clk for the registers and the AXI port.
Inside, both resets act synchronously, with the clocks running.

==========  ======================  ==============================================
reset       minimum length          effect of this reset alone
==========  ======================  ==============================================
core_rst_n  8 core_clk cycles       clears the decoder: every codeword in flight,
                                    the RS framer (locked, phase 0) and the core
                                    side of the event paths. Output is idle.
                                    Registers and the AXI port are unaffected.
cfg_rst_n   8 cfg_clk cycles        clears the registers to their reset values and
                                    the AXI port. Decoding goes on; codewords that
                                    start after it use the reset settings. Events
                                    during it are not counted.
==========  ======================  ==============================================

At power-up core_rst_n must have been low for its minimum length before
cfg_rst_n rises. A gated unit of the decoder that is still in its power-up
state can hold an event output high, and the counters would count it.

The AXI port and the registers follow a cfg reset at these cfg_clk rising
edges, with cfg_rst_n falling between edges F - 1 and F and rising between
edges E - 1 and E at the synchronizer's input:

======  ====================================================================
edge    AXI port and registers
======  ====================================================================
F + 1   s_axi_awready, s_axi_wready and s_axi_arready are loaded low and
        stay low through the reset. This is the last edge at which a
        handshake can close on either channel. It is answered in the next
        cycle, and a write that closes here is applied.
F + 2   s_axi_bvalid and s_axi_rvalid are cleared, and CONTROL and the
        counters take their reset values. A response that the master does
        not take at or before this edge is dropped.
E + 3   first handshake after the reset, since the readies can first be
        high in the cycle after E + 2. A request whose valids were held
        through the reset is taken here.
======  ====================================================================

A response raised at F + 1 is taken at F + 2 when s_axi_bready or
s_axi_rready is high in the cycle after F + 1. A master that is not reset
with the block can therefore go on writing and reading while cfg_rst_n
falls. A request that it raises during the reset waits with its valids high
until E + 3. It must expect a response that is still waiting at F + 2 to be
dropped, which AXI allows for a slave in reset.

A cfg reset alone clears BYPASS_CORRECT with the other CONTROL fields at
edge F + 2. An RS codeword that is being sent then keeps the value that it
took. The rule of section Requests that meet gives the first codeword that
is sent with the bit at 0, with F + 2 as its edge E. core_rst_n leaves
BYPASS_CORRECT as it is.

After a core reset, with core_rst_n rising between core_clk edges E - 1 and
E, the first accepted llr_start is the one sampled at core_clk edge E + 3.

Modes
-----

In functional mode scan_en is 0. In shift mode both clocks run at 200 MHz,
scan_en is 1 and both resets are held inactive. Every flop is on one of 16
chains from scan_in[k] to scan_out[k]. Chain 15 holds the cfg_clk flops and
chains 0 to 14 the core_clk flops. A flop's value appears inverted or not at
scan_out depending on its place in the chain, and the chain map is written by
the flow with the netlist.
