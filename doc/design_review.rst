Design review
=============

The plan was broken against concrete cases before the RTL was written, in
three passes: ordinary operation, limits and mode changes, and the budgets. A
second pass of cases on the RS framer, the erasure threshold and the
correction list followed, and the closure of the layout added the CL rows
(runs 013 and 014). The plan of release 1.1, which reorders the scan chains
and rebuilds the clock tree for hold, was broken the same way against the
layout of release 1.0 (JR rows), and the work on it added the RL rows (runs
017 to 021). The plan of release 1.2, which recovers area in the RS decoder
and the cores and tries CORES = 6, was broken against the 1.1 documents and
records (RA rows), and the new structure of the RS chapter against the
requirements alone (RS rows). The plan of release 2.0, which builds the
planned CORES = 6, was broken against the trial's records and the release
1.2 figures (RB rows), and its closure plan, which mends the drop and the
clock tree of the first CORES = 6 pass, against the figures of run 030 (RC
rows). The plan of release 2.1, which adds bypass correction to the CORES = 6
layout as a functional ECO, was broken against the built 2.0 design (RD
rows). Each row gives the failing case, its severity, the fix
now in the specification or the flow, and the test or run that covers it. A
row whose cover has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An RS codeword with 16 symbol errors gives a degree-15 locator. The
       root count fails only at beat 67, after 67 beats sent corrected wrongly
       with dec_uncorrectable low.
     - blocking
     - Chien search and Forney run over all 544 positions before readout
       (6 a cycle, 91 cycles) into a correction list, so the decision is known
       before the first beat.
     - bench run erasures (15 errors decode, 16, 17 and 20 fail: flag on every
       beat, data uncorrected)
   * - DR-2
     - The RS decoder as first sized (8-wide Chien during readout, 60-cycle
       key equation) counts about 36,000 cells and puts CORES = 6 near the
       machine's 110,000-cell limit.
     - blocking
     - 31-multiplier key equation at two cycles a step, 6-wide Chien and
       Forney ahead of readout, about 22,000 cells. CORES is set from the
       first synthesis.
     - first synthesis cell count per unit (runs 002 and 008). Outcome: the
       RS decoder came to 46,554 cells against the 22,000 of the fix, and the
       design to 159,420 to 171,867 cells at CORES = 6, so CORES was set to 3
       (108,142 cells, run 008; 108,766 in the sign-off count of run 014, with
       the table guards of CL-4)
   * - DR-3
     - After a core reset at superframe phase 1 every RS boundary is 528 bits
       off and every RS codeword fails for ever.
     - serious
     - RS frame lock (specification, RS frame lock): three failures drop lock,
       trials move the phase, two good codewords relock, output flagged out
       of lock, lock state and slips in registers.
     - bench run framelock (start at superframe phase 2)
   * - DR-4
     - llr_start every 3 to 5 cycles completes up to four zero-filled
       codewords a window against one dealt, overflows the four deinterleaver
       banks and moves L.
     - serious
     - A frame is exactly 12 cycles from an accepted start, missing beats
       read as zero, a start inside a frame discards the cut codeword and
       restarts in the same bank, each counted.
     - bench run malformed
   * - DR-5
     - A core reset during idle leaves the RS decoder's root gate closed, so
       its synchronous reset never acts and the next RS codeword is
       misframed. At power-up dec_valid keeps a random value.
     - serious
     - Every root clock gate enable is forced on from the second cycle of its
       domain's internal reset, because the enable is a flop that reset sets
       at the first edge.
     - bench run resets (core reset during idle after a partial RS codeword),
       four-state reset simulation, gate simulation from random starts
   * - DR-6
     - A 620 ps stage budget assumed 70 ps of flop overhead. LVT SDFHx1 at SS
       takes 98 ps, OCV 40 to 56 ps and skew up to 30 ps. SLVT flops would
       break the 25% cap on their own.
     - serious
     - Flops are LVT. The RTL is pipelined to 550 ps of logic and wire inside
       a tile and 525 ps between regions.
     - placed timing at SS with scan flops, gates, OCV and uncertainty
       (runs/)
   * - DR-7
     - The banks' 50 ps hold holds at every corner. A 50 ps early macro clock
       built from buffers at SS is about 28 ps at FF, giving -8 ps on some
       9,400 macro inputs.
     - serious
     - The early macro clock offset is specified at FF (at least 45 ps), and
       the write and address paths keep about 480 ps at SS.
     - hold at FF in sign-off (met, runs 010 and 014) and the clock tree
       report (``make clock-tree``, run 014): the offset reaches 45 ps at FF
       only in part, +5.3 to +73.1 ps by bank, with 10,292 hold buffers, 271
       of them at macro inputs. The offset of the plan stays open (run 015).
   * - DR-8
     - Back to back, the marker's count pass of codeword n and its syndrome
       pass of codeword n + 1 both need nine rotations a cycle. Nine rotators
       give one codeword per 24 cycles.
     - minor
     - 18 rotators.
     - bench run sustained (one codeword per 12 cycles with erasures on)
   * - DR-9
     - In window N1 stage A was needed for the departing codeword's final
       posterior and for the arriving codeword's LLRs in one cycle.
     - minor
     - Arriving LLRs bypass stage A into S, since their R_new is zero.
     - every bench run
   * - DR-10
     - ASAP7 scan flops have no asynchronous clear and the flop with one has
       no scan input, so an asynchronous-assert reset synchronizer can't be
       a scan flop.
     - minor
     - Resets are sampled by two plain scan flops and act synchronously with
       the clocks running. Both reset pins are held inactive in shift mode.
     - scan shift simulation through every chain, crossings check
   * - DR-11
     - The last RS codeword before idle fails, its count register keeps 1
       behind a closed gate, and the counter adds it every cfg cycle through
       idle.
     - minor
     - Core-side event sums are cleared whenever they are not loaded and sit
       on the ungated clock.
     - bench run registers (counters read before and after a long idle)
   * - DR-12
     - The budget pass counted the East output delay from the clock pin and
       found the insertion delay eating it.
     - rejected in part
     - Port budgets count from the mean clock arrival at the registers, so
       insertion does not count. Port registers must still arrive within
       30 ps of that mean, so they get no early or late branch.
     - clocks check (port skew) in sign-off (run 014) and the clock tree
       report (run 014): port registers -15.3 to -6.3 ps from the mean
       core_clk arrival and -1.8 to +1.2 ps from the cfg_clk mean
   * - RV-1
     - After a core reset the frame search starts, but results come about
       179 cycles after a codeword's last bits while codewords arrive every
       124 cycles. Results of codewords framed at an old phase keep moving the
       boundary, so two good codewords in a row never occur.
     - serious
     - Results are applied at the start of codeword k + 3 in stream terms,
       and the results of codewords that started before the last phase change
       are stale and ignored. The acquisition bound is restated (168,000
       cycles at full rate).
     - bench run framelock
   * - RV-2
     - With THRESH reset to 1, a lone wrong bit gives itself count 3 and
       about four neighbours count 2, so one residual error marks about five
       symbols. Six lone errors and one pair give 2e + f = 32 and half of such
       words decode to wrong data marked good.
     - serious
     - THRESH resets to 2, so a lone error marks only its own symbol.
     - bench run threshold (THRESH 2 decodes, THRESH 1 shown beside it)
   * - RV-3
     - At full rate the Chien search of codeword n + 1 starts while codeword n
       still needs its correction list. n with 30 corrections in its last 100
       symbols and n + 1 with 20 in its first 100 need 50 entries of a
       30-entry list.
     - serious
     - Two correction lists, used by alternate RS codewords.
     - bench run corrlist
   * - RV-4
     - A short noise burst fails ten RS codewords, drops lock and moves a
       correct boundary about seven inner codewords on. Slips only go later,
       so about 333 more are needed. A discarded inner codeword gives the same
       with 339.
     - serious
     - While searching, the last locked phase and the phase one inner
       codeword earlier are tried first and again every eighth trial.
     - bench run framelock (discarded codeword, then a noise burst)
   * - CL-1
     - 203 scan enable pins over the 0.32 ns slew limit at SS (run 010).
       Synthesis had buffered scan_en by its own estimate, and the stitch
       stage grouped loads in list order, while repair passes over a net held
       by case analysis.
     - serious
     - The stitch stage replaces the tree by one clustered by location, and
       repair runs on scan_en with its case lifted at placement and in every
       ECO round.
     - electrical check in sign-off (run 014), worst SE slew at placement
       90 ps (run 013)
   * - CL-2
     - Static drop 4.04% on VDD against 3% (run 010). The VDD bumps of the
       bump plan stood over VSS M8 straps, 10.8 um from the nearest VDD one.
     - serious
     - Each rail's bumps stand on crossings of its own M8 and M9 straps.
     - ir check in sign-off (run 014); 2.53% on the same layout (run 013)
   * - CL-3
     - V0.M1.AUX.3 markers of the deck in cell rows (runs 009, 010 and 013).
       The detailed router drew M1 wires at cell pins.
     - serious
     - Signal routing from M2 up in global and detailed routing.
     - drc check in sign-off (run 014)
   * - CL-4
     - The erasure marker's shift table and the RS erasure lists were read
       one entry past their end while idle, which four-state simulation gives
       as unknown and the proof took as don't care (run 007).
     - minor
     - Both reads return zero past the last entry.
     - bench, four-state reset check and both proofs in CI; gatesim in
       sign-off (run 014)
   * - CL-5
     - Global routing left up to 10 gcell edges one track over capacity to
       the detailed router (run 010), in the RS strip and at the
       deinterleaver banks' pin edge.
     - minor
     - The placer swells cells from a routing demand of 0.85, and detailed
       routing starts only with no edge over capacity.
     - global route of every flow run (run 013: 0 edges)
   * - JR-1
     - An ECO hold margin set from estimate against extraction would come to
       about 0 to 1 ps, since each ECO round times on extraction already. The
       5 ps cover the gap to sign-off (1.2 ps on the worst hold path of 1.0)
       and to the chip's timing of the block, so a cut would fail hold there.
     - serious
     - Only the clock tree and global routing margins come from measured
       error (clock arrival per register against extraction, 99th
       percentile). The ECO margin stays at 5 ps.
     - make clock-arrival (runs 017 and 018); hold in the sign-off run of
       release 1.1 (run 021)
   * - JR-2
     - Chains kept inside one gate domain cannot be balanced (root domains of
       4,274, 6,610, 885, 277 and 191 flops, no multiple of 1,467), a new
       chain boundary needs a 17th scan port, and a lockup latch fails the
       structure check, the stitch stage and the chain rules as they stood.
     - serious
     - No gate domain rule. Leaf order inside each root branch, and a DLLx1
       lockup latch where a chain passes to another branch, with an allow
       entry in the sign-off configuration and the chain rules and the flush
       taught the latch.
     - bad cases lockup_* of the chain rules; make check-chains and the
       flush of the final database; structure check (run 021)
   * - JR-3
     - Below an own trunk the builder balances neither the gated branches nor
       the taps, and a gated net that is not listed gets no tree. With about
       148 gates a tile that gives more skew and more hold buffers.
     - serious
     - Latency matching of every gated branch and of the taps is part of the
       trunk attempt, judged against the builder's own tree at the clock tree
       stage and after routing.
     - run 019
   * - JR-4
     - A trunk on M7 with the trunk rule cannot be built as the flow stands.
       The rule covers M5 and M6, every stage keeps clock nets there, the
       estimate prices M5 and the clock plan names M5 and M6, while VDD drop
       is 0.23 points under its limit.
     - serious
     - The trunk stays on the plan's layers M5 and M6.
     - run 019; ir check of run 021
   * - JR-5
     - An aim of 3,000 hold buffers is out of reach. About 6,500 of 10,292
       sit on chain links and about 3,750 on data paths, macro pins and
       ports, about 860 of them on the LLR input paths, which are also the
       flow's worst setup paths.
     - serious
     - Aims of at most 600 on chain links, no more than 1.0 on the rest and
       at most 4,500 in all, none reached by a margin below JR-1's.
     - hold buffer account of the final 1.1 netlist (run 021)
   * - RL-1
     - The chains were stitched at placement, before the tree existed, and
       6,428 of 10,292 hold buffers sat on chain links, 3,850 of them on the
       1,522 links across root branches (run 017).
     - serious
     - The clock tree stage stitches the chains again by leaf inside each
       root branch, with 7 lockup latches.
     - run 018 (402 on chain links), hold buffer account of run 021
   * - RL-2
     - Repair after the tree resized three lockup latches to DLLx2 and
       DLLx3, which the chain rules and the flush reject (run 018).
     - minor
     - The latches are held with dont_touch once they are wired.
     - bad case lockup_wrong_cell; make check-chains (run 021)
   * - RL-3
     - Each branch's walk started at the die corner, so a latch drove a wire
       across half the die in half a cycle (-15.9 ps to an SI pin, run 018).
     - minor
     - Each branch's walk starts next to the last flop of the branch before.
     - setup in both modes at sign-off (run 021)
   * - RL-4
     - Bank clock buffers and their wires loaded nets inside the tile trees,
       so the subtrees with taps came up to 18 ps late on the estimate (tile
       skew 38.8 ps at the clock tree stage, run 018).
     - serious
     - Each tap goes through a BUFx4f beside the tapped buffer. The
       deinterleaver banks then lose most of their early clock (DR-7 stays
       missed).
     - make clock-tree on the final layout (run 021)
   * - RL-5
     - A hold margin at global routing of its measured error (19.8 ps at the
       99th percentile) inserted 11,763 hold buffers (run 018).
     - serious
     - Global routing repairs setup only, and the ECO stage repairs hold on
       extracted parasitics.
     - hold at FF in the ECO stage and in sign-off (run 021)
   * - RL-6
     - The timing models carry the constraints' derates in their setup and
       hold arcs and none in their delay arcs, so a top that derates the
       checks again counts them twice (make views-check, run 021).
     - minor
     - The integration notes say which arcs carry derates.
     - make views-check (run 021)
   * - RL-7
     - The first candidate of release 1.1 read +3.3 ps of setup at sign-off
       on ``llr_valid`` into the deinterleaver's input register, against the
       aim of +10 ps. The ECO stage had repaired setup with a 5 ps margin to
       +5.1 ps, and the sign-off command reads that path 1.8 ps worse
       (run 020).
     - serious
     - The ECO stage repairs setup with a margin of 12 ps.
     - setup +11.2 ps at sign-off (run 021)
   * - RL-8
     - On the tree of release 1.1 the placement estimate reads hold slack
       10.9 ps too well at the 99th percentile, above the clock tree stage's
       margin of 9 ps. A margin of 11 ps added 105 hold buffers at that
       stage and left two gcell edges over capacity at global routing
       (run 021).
     - minor
     - The margin stays at 9 ps, and the ECO stage repairs the paths that the
       stage leaves short on extracted parasitics.
     - hold at FF in the ECO stage and in sign-off (run 021)
   * - RA-1
     - The floorplan check held starting utilization to 0.62 +- 0.01 (0.616
       in 1.1: 17,842 um² of cells after scan and 39,464 um² of macros in a
       93,079 um² core). The RS decoder at its plan alone gives 0.577 and the
       cores at theirs 0.553, while the outline is fixed at RTL freeze, so
       the check fails a correct change of area.
     - blocking
     - At CORES = 3 the outline is the frozen one (make variables). The
       check holds the outline to its frozen size and holds 62% to the
       netlist from which it was derived, and for a later netlist it
       reports the utilization and fails only on a moved outline.
     - bad case outline_moved of the floorplan check; floorplan check in CI
       and in the release 1.2 run (run 028)
   * - RA-2
     - The mutant check sat on its bars (26 of 30, bar 26; 15 of 20, bar
       14), and five of the nine survivors lay in the RS modules that
       release 1.2 rewrites, so one new survivor fails CI and sign-off.
     - serious
     - Logic that no input shows at the ports is removed. A survivor that
       shows at the ports gets a case that the sign-off bench runs, from
       vectors that the model writes into a folder of their own.
     - mutant check on the 1.2 RTL (runs 026 and 028)
   * - RA-3
     - With every area aim met the design is about 67,200 cells at CORES = 3
       and 103,500 at 6, and 48 macros need 72,142 um², 77.5% of the frozen
       core, so a release at CORES = 3 alone leaves CORES = 6 as far away
       as before.
     - serious
     - A CORES = 6 trial beside the release: sizing table at CORES = 3 to 6,
       its own outline at 62%, a floorplan of two rows of three tiles,
       placement at SS, the model's vectors and the testbench at CORES = 6,
       and a timed sign-off of the function and logic groups. CORES = 6 is
       chosen when the design synthesizes to at most 105,000 cells.
     - CORES = 6 trial (run 027)
   * - RA-4
     - A search of five positions a cycle or a key equation on 21
       multipliers puts L at CORES = 6 at 482 or more, while the locked
       testbench and its latency goal judge CORES = 3 only.
     - minor
     - CI checks L at CORES = 3 from PARAMS against 372 (480 at CORES = 6),
       and the release run runs make latency-cores at CORES = 3 to 6.
     - bad case of make latency-cores; CI; release 1.2 run (run 028)
   * - RA-5
     - Removing one core pipeline register makes the write of group 0 fall
       in cycle 4, on the bank set that group 4 reads in the same cycle: a
       read and a write in one cycle of a single-port bank.
     - minor
     - The read-to-write offset stays odd. Core stages between read and
       write-back are removed in pairs or not at all.
     - core unit testbench with its bank set check at CORES = 3 to 6
       (run 025)
   * - RS-1
     - The RS chapter of 1.2 did not say when the key equation takes the
       syndromes. With one set of syndrome registers and MARKER_DELAY = 30,
       the first step of codeword k + 1 clears them at about cycle 273,
       before the key equation of k starts at 302.
     - serious
     - The key equation loads the syndromes in the cycle after they are
       done, while it is idle, and inserts the erasures later.
     - RS unit check at MARKER_DELAY 30 and full rate (run 025)
   * - RS-2
     - No case reached the mask of lanes 4 and 5 in the last search cycle.
       Thirty symbol errors at positions 514 to 543 can give the syndromes
       of one error at position 544, so a search that counted lane 4 would
       find one root for L = 1 and send 30 wrong symbols as corrected.
     - serious
     - Cases with those errors for positions 544 and 545 in the unit's
       ``ends`` run, which must fail the codeword.
     - RS unit check, ``ends``, and the lane 4 and lane 5 mutants of it
       (run 025)
   * - RS-3
     - The search and the divider can write the same bank of the correction
       list in one cycle (24 erasures at positions 0 to 5 and 36 to 53).
     - minor
     - Every entry has its own write enable, and the value field takes the
       search or the divider.
     - RS unit check, case ``lists`` with erasures at positions 0 to 5 and
       48 to 53, which hits one bank twice in this pipeline (run 025)
   * - RS-4
     - The chapter gave 26 cycles of buffer reuse margin at L = 466; the
       figure is 27.
     - minor
     - Corrected.
     - none needed
   * - RS-5
     - The chapter counted 180 constant multipliers in the syndrome stage;
       five symbols a step need 150 (145 without S_0).
     - minor
     - Corrected.
     - none needed
   * - RB-1
     - At 62% the trial's core is 382.32 um wide, and the West column
       (65.4 um) and three tiles (3 x 92.2 um) leave an East column of
       40.3 um. After the buffer macros it holds about 14,200 um² for about
       7,800 um² of marker, RS decoder and scan growth, and the key equation
       and search stand 156 to 170 um tall in it, the trial's failing span.
       A floor of 53 um at 59.5% starting utilization would relax the
       requirement.
     - serious
     - The West channel narrows to 15 um at two rows, and the width goes to
       the East column at the same 62%. The marker and the decoder's units
       are fenced in data-flow order, each sized from its cells.
     - placed setup 0.0 ps at SS, and the floorplan check at CORES = 6 with
       its own bad case (run 030)
   * - RB-2
     - One level's fit on ASAP7 is about 110,000 cells, and 150,000 ran out
       of memory. CORES = 6 is 140,129 cells, and no layout group had run at
       that size, so a whole run might not fit the machine or a session.
     - serious
     - Before any redesign, the trial's database was routed as it stood and
       one whole run of ``seedsnipe_fec_c6`` was made at four jobs, with its
       wall time and memory. The derivative was to stop on a run out of
       memory or over five hours.
     - run 029: 1 h 37 min, 19.7 GB in the largest process, 13.4 GB free at
       the lowest
   * - RB-3
     - The C = 6 trunk runs about 200 um up core 4's channel, so pin to far
       leaf is about 600 um against 430 um at C = 3 (386.7 ps insertion,
       67.5 ps between branches). A stage between regions then has about
       497 ps, and RTL pipelined to 525 ps misses by 28 ps.
     - minor
     - The insertion aim at C = 6 is about 400 ps, the skew aims stand, and
       stages between regions are held to about 490 ps until the tree meets
       40 ps between branches.
     - clock scripts at CORES = 6, and placed and routed setup (run 030)
   * - RB-4
     - The plan took C = 6 only through placement, while the requirements
       hold every level's flow in CI through detailed routing with early
       sign-off and a proof, and C = 3's CI alone takes 20 to 28 minutes.
     - minor
     - The two flows run side by side in CI (8 and 6 threads), each with its
       early sign-off and proofs, beside the C = 6 bench; the time is
       measured once and aimed at 40 minutes.
     - CI on the 2.0 commits (run 030)
   * - RC-1
     - The deinterleaver's run along the spine lies ahead of its gate, and each
       branch's insertion was counted from its gate, so its registers came
       about 50 ps after the others and an ``llr_`` register stood near 40 ps
       against 37.0. The ungated branch and cfg_clk had no target, so a tree
       400 ps shorter without cfg_clk rebuilt would cost the half-rate
       crossings about 96 ps of setup at SS and 54 ps of hold at FF.
     - serious
     - The deinterleaver's root gate is the strongest LVT gate of its
       function, and the clock report gives every branch's mean at SS and FF
       against the mean of all registers, the ungated trunk and cfg_clk
       included. cfg_clk is still buffered at its root up to the core mean.
       A delay at each early root was tried and not kept, since the clock
       tree stage's estimate showed no spread.
     - deinterleaver 11.8 ps before the mean at SS (run 032); sign-off port
       skew 31.7 ps and the crossing paths in slack (run 032)
   * - RC-2
     - One insertion for every sink takes the bank pins' early offset (12.3
       ps at FF, 45 planned) to zero, and up to about 9,100 bank inputs would
       need hold cells against 58 ps.
     - serious
     - The bank taps keep their own offset of 80 ps at SS ahead of their
       branch's mean. An offset of 100 ps gave one gcell edge over capacity
       and was not kept. Write and address setup at SS is within the release
       setup of +17.4 ps.
     - banks early at FF: tiles 1, 2 and 4 and the RS decoder meet 45 ps,
       tiles 0, 3 and 5 from 38.8 ps, the deinterleaver from -2.2 ps; 3,284
       hold buffers (run 032)
   * - RC-3
     - A branch on the mean does not place its end registers: the
       deinterleaver's 69.6 ps inside the branch left its ``llr_`` registers
       about 35 ps off.
     - serious
     - The deinterleaver's skew fell to 16.3 ps with its stronger gate, which
       brought its port registers within 30 ps of the mean without taps of
       their own.
     - ``llr_`` -21.8 to -10.3 ps and ``dec_`` -25.1 to -16.8 ps from the mean at SS;
       sign-off port skew 31.7 ps against 37.0 (run 032)
   * - RC-4
     - A byte-identical CORES = 3 DEF does not cover the own-check scripts,
       the bench or the view scripts that the job changes.
     - serious
     - Both levels get ``make signoff`` from a clean checkout of the release
       commit. The CORES = 3 final DEF of that run equals release 1.2's.
     - the release runs of both levels (run 032)
   * - RC-5
     - Both rails carry the same currents, so VSS at 3.37% against VDD at
       2.59% at the same strip points to a weaker VSS path, which moving
       buffers leaves in place.
     - minor
     - The drop was read by layer and rail first (``make ir-layers``). The
       strip's VSS rails reach the first 4.5 um of the East column's rows
       from one side, and VSS bumps stood 32.4 um in from the West edge and
       17 um from the even RS buffer. The feed plan takes the outermost
       strap where an edge lies over one pitch from the outer bumps, and the
       M8 and M9 mesh is 2.0 um wide. The row-edge gap was left, since
       changing it moves every row edge of both levels, and the clock cells
       left the strip instead.
     - drop by layer before and after (run 031); sign-off VDD 2.33%, VSS
       2.54% (run 032)
   * - RC-6
     - A VDD and VSS pair of M5 straps at 2.7 um takes about 14% of the M5
       tracks in the East column and brings four times the via stacks.
     - minor
     - No M5 strap was added. The M5 to M2 share at the strip fell once the
       leaf buffers left it, and the mesh was widened on M8 and M9, which
       carry no signals.
     - global route without overflow (runs 031 and 032)
   * - RC-7
     - Leaf buffers moved into their regions after the tree is balanced
       travel up to about 50 um, and hold cells cannot enter the exclusive
       regions either.
     - minor
     - The fences come down while the tree is built, so the tree places its
       cells at their sinks. When they go up again, each clock cell whose
       sinks lie in one fence joins it, and so does each new cell standing
       in a fence whose loads are fenced or macros. Hold cells of the clock
       tree stage and cells of the ECO stage join their loads' fence before
       they are legalized. Skew is measured on the routed tree.
     - RS decoder 43.6 ps, marker 14.8 ps, strip VSS 1.31% in the estimate
       (run 031); sign-off drop maps (run 032)
   * - RD-1
     - With BYPASS_CORRECT at 1 and the framer locked, a codeword with three
       symbol errors and no erasures (2e + f = 6) does not fail. A flag that
       means failed or out of lock stays low on all 68 beats, and the PCS
       takes three wrong symbols unflagged, while the bypass correction of
       Clause 91 keeps error detection.
     - serious
     - With the bit at 1 the flag is high for every codeword in which the
       decoder detects an error (it failed, or would change at least one
       symbol) and for every codeword sent out of lock.
     - ECO bench test bypass (chained to the gaps run): correctable
       codewords each flagged and sent uncorrected, and a failed one (run
       033)
   * - RD-2
     - A BYPASS_INDICATE bit as planned, set after a core reset at the worst
       RS phase, lets about 340 misframed RS codewords leave unflagged during
       acquisition, and a stream with 14 symbol errors in every codeword never
       raises the flag. Clause 91 ties bypass indication to a symbol error
       rate monitor over 8,192 codewords with a hold of 60 to 75 ms.
     - serious
     - Bypass indication, an optional ability in Clause 91, is not offered,
       and the interface says so. Under bypass correction the out-of-lock
       term always flags.
     - ECO bench test bypass_lock (chained to the malformed run): an RS
       codeword sent out of lock with the bit set is flagged (run 033)
   * - RD-3
     - The mask term changes the next state of all 80 dec_data registers.
       Copying each one's fan-in cone from the new netlist (select, XOR and
       AND, since ASAP7 has no MUX cell) adds at least 320 cells and removes
       as many, over the goal of 200 added cells.
     - serious
     - The one net that selects the mask for all 80 bits gets an AND with the
       inverted taken copy. Only the small changed registers take their cones
       from the patched netlist, and equivalence proves the result.
     - frozen check and cells_added goal (92 added, 19 removed, none moved),
       the sign-off equiv check and the equivalence proofs of the ECO
       netlists against the patched RTL (run 033)
   * - RD-4
     - Taking the bit when beat 0 is loaded makes 81 output registers depend
       in the same cycle on the CONTROL flop in the South-West register block,
       over 250 um away, through logic and into a fanout of 81. The floorplan
       registers transfers longer than about 60 um, and every 2.0 cell is
       locked.
     - serious
     - The readout takes the bit when it starts to issue the codeword, flop to
       flop with a registered stage at its fence, and the taken copy serves
       all 68 beats. The interface states the cycle.
     - sign-off slack of the ECO build, and ECO bench test bypass_write
       with writes 5 and 6 cycles ahead of a first beat (run 033)
   * - RD-5
     - The locked bench fails at its write of 0xFFFF_FEC8 with every strobe,
       which sets the new bit and reads it back against a literal 0. It does
       not fail at the all-ones write, which has strobe 0x1 and still reads
       0x137.
     - minor
     - The bench patch changes the field mask of CONTROL to 0x337 and that
       literal to 0x200, and no other locked check.
     - the bench patch in ``eco/bypass_correct/`` (only those two locked
       lines change) and its registers run, which fails on the 2.0 RTL at
       that readback (run 033)
   * - RD-6
     - The plan's CI list had no equivalence proof and no early sign-off of
       the ECO netlist (890 s and 312 s at CORES = 6 in run 030), which every
       flow needs in CI, so its figure of 45 minutes was not measured.
     - minor
     - CI adds both, and its time is measured with them.
     - CI on the release 2.1 commits with the ECO lane (run 033)
   * - RD-7
     - The sign-off allow list gives s_axi_wdata[9] as an unread input, for a
       reason that no longer holds once CONTROL bit 9 exists.
     - minor
     - The allow and exception lists of the ECO configuration are brought up
       to date.
     - structure check of the ECO configuration (run 033)

Faults found after release
--------------------------

Faults found in a released design are listed here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RE-1
     - cfg_rst_n falls between cfg_clk edges F - 1 and F. The master raises
       awvalid and wvalid after F and arvalid after F + 1. The ready flops
       are loaded at F + 1 from logic that does not see the reset, so
       awready, wready and arready are high in the cycle after F + 1 and
       both handshakes close at F + 2. At that edge cfg_rst clears bvalid,
       rvalid and CONTROL, so the write is not applied, neither response
       comes and the master waits for ever. A second capture of the pin on
       core_clk that loads only the write ready low leaves the read case,
       and the write case too wherever that capture takes the pin one edge
       later than the cfg_clk synchronizer, which no constraint prevents.
     - serious
     - The pin has one synchronizer, u_cfg_rst_core_sync on core_clk, and
       cfg_rst is the cfg_clk register of its output cfg_rst_early, so
       cfg_rst follows cfg_rst_early by exactly one cfg_clk edge.
       cfg_rst_early clears the next state of the write ready and of
       s_axi_arready. All three readies are loaded low at F + 1, the last
       handshake on either channel closes at F + 1 and is answered before
       the clear at F + 2, and a delay of the pin to the synchronizer only
       moves F. The pin is bounded to the first stage by one core_clk
       period.
     - tests/units/tb_cfg_reset_entry.sv (make reset-entry), with a case in
       which the pin reaches the synchronizer 10 ps late, and make
       reset-entry-bad, which fails on the RTL with two synchronizers. The
       top-level testbenches at both levels, which check that every AXI
       ready is low at the sample of F + 2 (bench check, run 035).
