015 Clock tree against the clock plan: insertion, tile skew, bank offsets
=========================================================================

The clock tree report of the final layout (run 014) misses three items of
the clock plan: the insertion delay (mean 404 ps against about 300), the
skew inside a tile (37 to 53 ps against 30) and the early clock of the
deinterleaver banks at FF. We traced the tree of the flow at ``a869639``
level by level and tried the changes that the trace suggested, each judged
at the clock tree stage on the tree builder's own estimate, or on the routed
database where the change acts there. None was kept. All figures rest on
the abstract SRAM models and are estimates.

Where the insertion goes
------------------------

A register of core 0 in the North-West corner of its tile is reached
through eleven cells. The arrivals below are at SS on the placement
estimate, at each cell's output.

======================================  ===============  ========
cell                                    place (um)       arrival
======================================  ===============  ========
root buffer, 47 um above the pin        (193.5, 47.2)    58.5 ps
trunk buffer                            (191.9, 47.5)    81.8 ps
root gate of core 0 (ICGx1)             (187.8, 45.9)    120.1 ps
branch buffer beside the gate           (188.6, 51.6)    151.9 ps
branch level 2                          (116.5, 83.2)    195.6 ps
branch level 3                          (104.2, 139.9)   243.8 ps
branch level 4                          (103.8, 216.8)   308.7 ps
branch level 5                          (123.4, 220.6)   349.7 ps
leaf buffer                             (134.2, 209.8)   389.9 ps
======================================  ===============  ========

The root gates stand at the spine's centre, 46 um above the South edge,
because with three cores every tile lies in the upper row. From there the
branch of each tile runs up to 200 um and sideways up to 190 um, and every
register is balanced to the farthest ones, about 430 um of wire from the
clock pins. The tree spends about 0.85 ps a micron on that way, and the 120
ps ahead of the gates are the root buffer, the trunk buffer and the gate
itself.

Attempts on the insertion delay
-------------------------------

Each line changes one thing in ``flow/cts.tcl`` and gives the tree builder's
summary for core_clk (latency of the registers, skew, levels, cells).

=========================================================  =============  =====  ======  =====
change                                                     latency ps     skew   levels  cells
=========================================================  =============  =====  ======  =====
none (flow of ``a869639``)                                 383.4 - 407.3  23.9   9-13    1,268
BUFx24 as root and among the tree cells                    403.9 - 430.8  26.8   9-12    1,361
slew aim of 70 ps at the registers (from 46 ps)            383.6 - 410.8  27.2   8-12    1,025
tree wires on M6 and M7, estimated on M6                   370.5 - 390.5  19.9   10-14   1,505
root gates ICGx4 in place of ICGx1                         390.7 - 408.3  17.5   9-14    1,352
each root gate at the centre of its registers              432.5 - 452.8  20.3   11-15   1,398
each root gate half way to that centre                     415.6 - 436.2  20.6   11-14   1,365
=========================================================  =============  =====  ======  =====

Larger cells and a looser slew aim did not shorten the tree, because the
builder balances every register to the farthest ones and the wire to those
stays the same. Moving the gates towards their registers made it longer,
since the ungated way from the pins to each gate then grew by as much as
the branch lost, and the builder added delay cells to balance the gates
against each other. The upper layers gave 13 ps, which is far from the 100
ps that the plan needs, and would take the tree off the M5 and M6 that the
plan names. The insertion target therefore stays missed. Its cause is the
distance from the South clock pins to the far corners of the tiles, which
the plan's estimate of 300 ps did not allow for.

Tile skew and the routed tree
-----------------------------

The tree builder ends at 23.9 ps of skew over all registers, and warns that
routing may add 32.1 ps. On the final layout the skew inside the tiles is
37 to 53 ps (run 014). We ran the router's own tree repair on the routed
database of the ECO stage, which retunes the tree cells, routes again and
extracts, for two rounds with a skew limit of 30 ps.

====================================  ==========  ==========  ===========
routed database                       skew        setup SS    hold FF
====================================  ==========  ==========  ===========
after the ECO stage                   153.9 ps    +10.1 ps    +5.5 ps
after two rounds of tree repair       136.8 ps    +0.9 ps     -7.1 ps
====================================  ==========  ==========  ===========

The skew of this table is the repair's own measure, which counts the root
gates' clock pins, so it is not the tile skew of the plan. The repair
changed 702 and then 54 tree cells and connections, cost 9 ps of setup and
left hold failing at FF, so it was not kept.

Bank clock offset
-----------------

The tap stage hangs each bank on the buffer output of its own branch whose
arrival comes nearest to 80 ps ahead of the branch's mean, and adds a
repeater halfway on a tap more than 60 um away. For the deinterleaver banks
on the West edge the earliest point of their branch is the net of their
root gate at the spine's centre, so the offset is set by the same wire
length as that of their registers: 2.9 to 31.0 ps at SS at the clock tree
stage, where the banks of the tiles reach 32 to 100 ps. A tap from the
ungated tree would take the banks out of their gate, which the idle power
target needs. The offset of the plan stays missed for the deinterleaver
banks. Hold at their inputs is met by hold buffers (run 014).

Not run
-------

- No change here went through detailed routing or a sign-off run.
- A tree with its own trunk on the upper layers (a buffered trunk to each
  tile before the builder's branch) was not built.
