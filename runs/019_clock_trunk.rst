019 Clock trunk from the South pins to a tap in every region
============================================================

Run 015 left one change to the clock tree unbuilt: a buffered trunk of our
own from the South clock pins to taps in the tiles, with the tree builder
growing the tree below each tap. We built it in ``flow/cts.tcl`` and judged
it against the flow of release 1.0, both run from the same placed database
in build folders of their own (``make cts``, then ``make global_route`` and
``make route eco final``). It is not kept. All figures rest on the abstract
SRAM models and are estimates.

The tree as built
-----------------

- A root buffer (BUFx16f) stands at the core_clk pin and takes every load of
  the port. The seven root gates stay in two rows at the spine centre, now
  as ICGx4 (LVT), since each drives several trunk lines.
- The sinks of each branch (each root gate, and the ungated core_clk) are
  grouped by region: the columns of the West column, the three tiles and the
  East column, in rows of half a tile height counted from the spine. A
  region with 30 sinks or more gets a tap (BUFx16f) at the median of its
  sinks, and 56 taps result.
- Near taps get a line of their own from the spine centre. The far taps of
  a branch on each side share one chain of repeaters along the spine, every
  100 um, and each branches off below its tap. The 158 trunk cells are kept
  from the builder and the repairs by ``set_dont_touch``.
- 185 local clock gates whose registers lie in more than one region get a
  copy for each further region, on the same enable and test enable, and
  every local gate stands at the median of its registers.
- The builder then runs from the clock sources as before and balances the
  taps against each other with delay cells of its own.
- Each bank wire farther than 60 um from its tap gets a repeater beside the
  tap and another halfway, and these are in place while the bank's tap is
  chosen.

Clock tree stage
----------------

Placement estimate at SS (FF for hold). The tree figures come from a copy
of ``scripts/clock_tree/clock_tree.tcl`` in which the extraction is
replaced by ``estimate_parasitics -placement``, because the script needs
routed wires. That copy is a probe outside the repository.

=========================================  =======================  =======================
figure                                     1.0 flow                 trunk
=========================================  =======================  =======================
builder latency, skew (CTS-0901)           383.4 - 407.3, 23.9      365.2 - 384.3, 19.1
skew routing may add (CTS-0912)            32.1                     25.3
insertion min / mean / max                 402.4 / 419.2 / 450.6    383.5 / 396.5 / 412.2
skew in tile 0 / 1 / 2                     29.9 / 35.0 / 38.8       16.3 / 17.7 / 18.4
skew in deinterleaver / crossbar / RS      44.4 / 24.1 / 23.7       16.9 / 20.2 / 28.0
skew between branches                      36.5                     10.1
report_clock_skew, core_clk (setup)        373.7                    324.0
hold buffers (RSZ-0032)                    43 + 5,809               34 + 5,530 + 148 (shift)
setup WNS SS / hold WNS FF                 +14.1 / -7.5             +5.6 / -4.1
hold TNS FF                                -107.1                   -51.3
deinterleaver banks early at FF            +0.9 to +44.9            -8.4 to +51.8
clock network cells (not registers)        3,046                    4,001
=========================================  =======================  =======================

The clock network cells of the trunk are 1,878 builder buffers, 158 trunk
cells, 1,883 gates (185 of them copies), 73 bank buffers and repeaters and
9 cfg_clk delay cells, against 1,294 builder buffers, 1,698 gates, 44 bank
cells and 10 delay cells. The report_clock_skew figure is in both cases the
pair of a unit's enable flop and its root gate.

Routed database
---------------

``make clock-tree`` on the final database of each build (extracted, SS and
FF). Setup and hold slack are those of the ECO stage reports. Clock power
is the clock group of ``make idle-power-global POWER_GLOBAL=build/final``
(TT, parasitics estimated from the final DEF, bench activity), which is not
the extracted figure of run 014. Both bench runs ended in ``BENCH PASS`` on
each netlist.

=========================================  =======================  =======================
figure                                     1.0 flow                 trunk
=========================================  =======================  =======================
insertion min / mean / max                 372.3 / 404.4 / 440.8    366.3 / 387.5 / 405.7
skew in tile 0 / 1 / 2                     36.6 / 43.1 / 53.3       26.8 / 35.3 / 28.3
skew in deinterleaver / crossbar / RS      51.6 / 30.4 / 28.2       25.9 / 29.1 / 25.8
skew between branches                      42.0                     16.7
hold buffers, clock tree stage             5,852                    5,712
hold buffers, global route                 2,428                    2,324
hold buffers, ECO                          2,012                    1,478
hold buffers in all (at macro inputs)      10,292 (271)             9,514 (12)
setup WNS SS / hold WNS FF after ECO       +6.8 / +5.5              +14.2 / +9.8
banks early at FF, tiles                   +20.7 to +73.1           +38.7 to +63.4
banks early at FF, deinterleaver           +5.3 to +45.2            +15.1 to +59.3
gcell edges over capacity, global route    0                        1 (limit 0)
router violations after ECO                0                        0
clock power, sustained / idle (mW)         20.98 / 1.84             29.67 / 2.74
standard cells, sustained / idle (mW)      106.24 / 3.39            114.79 / 4.28
idle power ratio                           3.19%                    3.73%
=========================================  =======================  =======================

The 1.0 column of the routed table equals the release figures of run 014
for the tree, which shows that the flow rebuilt the same layout.

What we learned on the way
--------------------------

Each step below was judged at the clock tree stage with the same probe.

- With each core's gate at its own tile tap, the tree came out at 510 to
  563 ps. Every core has registers outside its tile (the deal registers
  of all three cores stand in the West channel beside the deinterleaver,
  and core 2 has 223 in the East column), whose clock then ran from the pins
  to the tile and back along the spine. The gates stay at the spine centre.
- The builder does balance through buffers of our own. With hand-placed,
  ``set_dont_touch`` taps it kept them and delayed the early ones to match
  the late ones. With ``-clk_nets`` it builds no tree behind a local gate,
  and listing those nets left registers behind local gates about 80 ps
  late, so the trunk hands every tap to one run from the clock sources.
- Local gates placed far from their registers (up to 280 um) drew the tree
  across the die. Moving each gate to its registers took the builder's
  latency from 514 - 541 to 474 - 520 ps in that early form, and the copies
  of gates that span regions followed.
- The bank step hung banks on nets at the spine centre, whose wire to the
  bank loaded the root gate and made every tap of a tile 20 to 36 ps late
  (tile skew 45.6 ps). Limiting banks to drivers within 60 um broke the
  bank offsets (deinterleaver -1.7 to +58.0 ps at SS). The repeater beside
  the tap, timed in place, cured the shift and brought the tile skews to 25.3
  ps and below.
- Delay buffers at the early taps, balanced at SS on the timed arrivals,
  made everything worse: insertion mean 409 ps, tile skew 53 and 56 ps,
  setup -12.8 ps and 6,596 hold buffers, because the latest taps were the
  bank-loaded ones and each round overshot. Freezing the clock network for
  the repairs left the arrivals unchanged and cost setup. Both were dropped.
- One line for each of the 56 taps ended global route with one gcell edge
  over capacity in the lower strip (x 271, y 31). The shared spine chains
  took out 27 trunk cells and 2,250 um of tree wire but not that edge, and
  added 21 ps to the insertion at the clock tree stage.
- The first netlist gave instances and their nets the same name, which the
  netlist bench refused to build. Nets now end in ``_net``.

Tree repair at the clock tree stage
-----------------------------------

On the flow of release 1.1 (run 018, build a) we also ran the layout
program's ``repair_clock_tree -no_timing -max_skew 20`` after the bank taps
and before the scan order, on the placement estimate. It read a core_clk skew
of 143.2 ps, which holds the banks' early clock and the early RS decoder
registers that the plan wants, changed 506 clock cells in its first round and
kept 142.8 ps. The hold buffers of the clock tree stage rose from 2,199 to
2,403, and it was dropped before routing.

Verdict
-------

Not kept. The tree meets the skew of the clock plan in every unit but tile
1 (35.3 ps routed) and between branches, saves 778 hold buffers and leaves
more setup slack, but the layout stops at global route on one gcell edge
over the limit of ``max_overflow_edges``, and the clock power rises by 8.7
mW under load and 0.9 mW in idle (41% of the clock group), for the 185
gate copies, the extra buffer levels and the always-running trunk ahead of
the gates. The insertion delay still misses the plan (mean 387.5 ps against
270 to 330), because the farthest registers stand 330 to 400 um of trunk
from the pins. The lines cost about 0.39 ps a micron and the builder's tree
below a large tap another 100 to 150 ps. The bank offset of the
deinterleaver still misses at FF, because its banks stand as far from the
gate as its registers. Two parts could be tried on the 1.0 tree alone: the
repeater beside the tap for far bank wires and the copies of local gates
that span regions. M5 and M6 were not shown to be the cause of any miss,
so M7 was not tried.

Not run
-------

- The equivalence proof of the netlist with the 185 gate copies, and the
  scan shift check with the copies on scan_en. Only the two bench runs of
  the power check passed on that netlist.
- Detailed routing of the trunk went on past the failed global route by
  hand. The flow as committed stops there.
- The sign-off command and the extracted power of run 014's method.
- Core counts other than 3, and the second row of tiles that the region code
  allows for.
