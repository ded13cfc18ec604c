022 Skew of release 1.1 by root branch inside each unit
=======================================================

The clock tree report of release 1.1 (run 021) misses the 30 ps skew of the
clock plan in tiles 0 and 2, the deinterleaver and the crossbar. This run
splits each unit's registers by the root branch that clocks them, so that
the cause of each miss can be read. It changes no layout: the release stays
at ``a486ba4``. Figures rest on the abstract SRAM models and are estimates.

``clock_tree.tcl`` now writes the arrival of every register with its branch
and the driver of its clock net, and ``skew_by_branch.py`` tabulates them
(``make clock-tree``, report ``build/reports/skew_by_branch.txt``). The
run read the final database of the release build of run 021; its clock
tree table is that of run 021 line for line. The script failed on each of
the three bad inputs in ``tests/cases/clock_tree_bad`` (wrong header, an
arrival that is not a number, no registers).

Late arrivals at SS, extracted parasitics, in ps. "Trunk" is the ungated
core_clk tree, whose registers lie in the unit by name but hang on no root
gate of it.

==============  ===============  =========  =============  ==========  =========
unit            branch           registers  arrival range  branch      unit skew
                                                           skew
==============  ===============  =========  =============  ==========  =========
tile 0          trunk            8          384.6 - 385.9  1.3         44.8
                tile 0 gate      4,274      408.5 - 429.4  20.9
tile 1          trunk            8          375.2 - 379.6  4.4         29.1
                tile 1 gate      4,274      383.9 - 404.2  20.3
tile 2          trunk            8          371.8 - 379.1  7.3         52.2
                tile 2 gate      4,274      401.8 - 424.0  22.2
deinterleaver   trunk            249        385.3 - 394.0  8.7         49.3
                deint. gate      277        422.2 - 434.6  12.4
crossbar        trunk            480        374.6 - 401.7  27.1        34.5
                crossbar gate    885        382.6 - 409.1  26.5
==============  ===============  =========  =============  ==========  =========

Findings:

- Every unit's own branch meets 30 ps. Each miss in tiles 0 and 2 and in
  the deinterleaver is the gap between the ungated trunk registers of the
  unit and its gated branch: the gated branch starts 22.6 ps (tile 0),
  22.7 ps (tile 2) and 28.2 ps (deinterleaver) after the last trunk
  register. Tile 1's gated branch starts 4.3 ps after its trunk registers
  and the tile meets the plan.
- The ungated registers of a tile are its clock gate state and enable
  synchronizers (``gate_closed_q``, ``sync_wait``). Those of the
  deinterleaver are its input registers (``in_data``), clocked through
  synthesis clock gates on the trunk, since the input must be taken in
  every cycle.
- In the crossbar each of the two branches spreads over 27 ps by itself,
  and their union over 34.5 ps. The latest registers are the
  ``deal3_bus`` flops on the gated branch's leaves (406.7 to 409.1 ps), the
  earliest the ``collect1_bus`` flops behind a synthesis gate on the trunk
  (374.6 ps).
- Delaying the trunk registers to the gated branches would move the
  deinterleaver's input registers about 30 ps later, which costs hold on
  the ``llr_data`` paths (812 hold buffers already, run 021) and buys setup
  on ``llr_valid``, the worst setup path. No such change was built.

Not run
-------

- No build that changes the tree after this breakdown.
- The breakdown at FF.
