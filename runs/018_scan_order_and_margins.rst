018 Scan order from the clock tree, bank clock taps and hold margins
====================================================================

Run 017 put 6,428 of release 1.0's 10,292 hold buffers on scan chain links,
3,850 of them on the 1,522 links that cross root clock branches and none on
the 10,622 links inside one leaf. The chains had been stitched at placement,
before the tree existed. This run records the layout changes of release 1.1
and the builds that decided them. Every build is the full design from the
same placement (the RTL at ``rtl-freeze``), taken to the final database at 8
threads. Figures rest on the abstract SRAM models and are estimates.

Scan order from the tree
------------------------

``flow/scan_restitch.tcl`` runs in the clock tree stage, once the tree, the
bank taps and the cfg_clk balance are built and before any repair. It takes
the chain ends from the placement's map, groups the flops by leaf net,
walks the leaves of each root branch by nearest neighbour and the flops of
each leaf the same way, and cuts the core_clk sequence into 15 chains of
1,467 or 1,468 flops. Chain 15 keeps the 368 cfg_clk flops. A synchronizer
pair stays together. Where two consecutive flops hang below different root
branches, a DLLx1 lockup latch on the launching flop's leaf net passes the
bit half a cycle after the launching edge. Repair buffers of the old links
are taken out (81 of them).

The first build gave 7 latches and 4,318 hold buffers in all (1.0: 10,292),
of which 2,199 at the clock tree stage (1.0: 5,852). Two faults showed up
and were fixed in the stage:

- Post-tree repair resized three latches to DLLx2 and DLLx3, which the chain
  rules and the flush reject. The latches are now held with dont_touch once
  they are wired.
- Each branch's walk started at the die corner, so a latch could drive a
  wire across half the die in half a cycle (slack -15.9 ps on
  ``scan_lockup_4_1`` to an SI pin in one build). Each walk now starts next
  to the last flop of the branch before.

Bank clock taps
---------------

A skew breakdown at the clock tree stage on the placement estimate showed
the tile trees unbalanced by the bank taps of ``flow/cts.tcl``. Each bank
buffer and its wire load a net inside the branch, and in tile 2 the two
subtrees with taps arrived at 430 and 432 ps against 414 and 417 ps for the
others. Each tap now goes through a BUFx4f beside the tapped buffer, and the
root gate's net is among the candidates.

===================  ===========================  ===========================
estimate, SS, ps     taps on the branch nets      taps behind a BUFx4f
===================  ===========================  ===========================
skew, tile 0/1/2     29.8 / 35.2 / 38.8           24.1 / 23.6 / 30.4
skew, deinterleaver  44.4                         11.0
===================  ===========================  ===========================

The deinterleaver banks lose their early clock with it (SS offset -55.6 to
+48.2 ps on the final layout, 1.0: +24.2 to +71.2). Feeding a bank's buffer
straight from the root gate's net, where that came nearer the target, loaded
the ICGx1 root gate of tile 1 so much that the tile's registers came 60 ps
late (skew between branches 88.9 ps, 4,599 hold buffers) and was dropped.

Hold margins
------------

``make clock-arrival`` on the build with the new taps compared the clock
arrival of every register at each stage with the extracted arrival of the
routed database (the tree does not change after the clock tree stage), and
the hold slack of the 1,797 paths through hold buffers with a register
launch:

========================  ======  ===================  ===================
stage view, FF            paths   hold slack too good  clock skew error
                                  p95 / p99 ps         p99 ps
========================  ======  ===================  ===================
clock tree (placement)    1,797   6.3 / 8.2            9.0
global routing            1,797   18.1 / 19.8          18.6
========================  ======  ===================  ===================

The global routing error is largest at the macro inputs (p99 19.0 ps of
skew, against 10.3 on data inputs and 8.0 on chain links), whose clock taps
run through long wires and repeaters that the estimate on global routes
prices apart from extraction. Per branch the median error ranges from -4.8
ps (tile 2) to +9.8 ps (marker).

- The clock tree stage now repairs hold with a margin of 9 ps, the 99th
  percentile above.
- A margin of 20 ps at global routing inserted 11,763 hold buffers there. Global
  routing therefore repairs setup only, and hold is repaired by the ECO stage
  on extracted parasitics with its margin of 5 ps, which covers the gap to
  the sign-off timing (1.2 ps on the worst hold path of 1.0) and to the
  chip's timing around the block.

Builds
------

=====  ===========================  =======  ========  ===================  ======  ========  =============  ========
build  change                       hold     on chain  skew tile            skew    between   ECO setup /    overflow
                                    buffers  links     0 / 1 / 2            deint.  branches  hold ps
=====  ===========================  =======  ========  ===================  ======  ========  =============  ========
1.0    release 1.0 (run 016)        10,292   6,428     36.6 / 43.1 / 53.3   51.6    42.0      +6.8 / +5.5    0
a      scan order from the tree     4,318    --        35.2 / 41.9 / 55.9   52.3    40.2      +5.5 / +10.2   2 edges
b      a without the trunk rule     4,492    --        35.2 / 40.1 / 67.1   36.0    --        +7.7 / +10.0   0
c      a with taps behind a BUFx4f  4,211    418       34.8 / 24.4 / 63.7   34.1    33.0      +22.9 / +9.9   0
d      c with the root gate net     4,599    --        42.4 / 111.7 / 53.7  35.5    88.9      +5.6 / +9.8    0
       feeding banks
e      c with margins 9 and 20 ps   14,763   --        --                   --      --        +38.0 / +17.0  0
f      c with margin 9 ps and no    3,574    402       44.8 / 29.1 / 52.2   49.3    34.8      +5.1 / +9.9    0
       hold repair at global
       routing (release 1.1)
=====  ===========================  =======  ========  ===================  ======  ========  =============  ========

Skews are the extracted SS figures of ``make clock-tree`` on the final
database (build b from a diagnostic script on the same extraction). Build a
went two gcell edges over at the West edge after global routing and was
taken on to detailed routing by hand for its figures. Build f is the flow of
release 1.1: 2,596 hold buffers at the clock tree stage, 35 at global
routing (inside its setup repair) and 943 in the ECO stage; 402 on chain
links, 2,669 on data inputs, 489 at macro inputs and 14 at output ports.

The tile skews move by up to 15 ps between builds b, c and f, whose trees
differ only where repair and routing differ, so a single build does not
decide a skew aim. The ungated registers of each tile (8 of them) come 28
to 30 ps earlier on extraction than the placement estimate says, against
9 to 20 ps for the gated tile registers, and they alone keep tiles 0 and 2
above 30 ps in build f.

Not measured
------------

- The clock arrival error was measured on build c and not again on build f,
  whose tree differs only by the hold repair around it.
- Clock power and the skews of builds d and e were not read beyond the
  lines above.
