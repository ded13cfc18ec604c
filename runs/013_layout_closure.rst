013 Layout closure: scan enable tree, routing from M2, no overflow, bumps on their rail
=======================================================================================

This run took the layout misses of run 010 one cause at a time on the RTL of
``23c696e`` (idle reads past a table's end fixed, 108,793 cells after
synthesis). Each idea was judged at placement, global route or on the
sign-off command's own static drop analysis before the next full pass. The
layout that it left is the flow of ``68b71b9``, which run 014 judges in
full. Figures that rest on the abstract SRAM models are estimates.

Scan enable tree
----------------

Synthesis had already buffered scan_en by its own estimate of the layout
(1,224 buffers and inverter pairs), so the stitch stage of run 010 found few
loads on the port net and the tree that sign-off saw was a mix of both. The
stitch stage now takes that tree out, keeps the 4 loads that use the
inverted enable behind one inverter, and clusters the 23,886 loads by
location, 24 to a BUFx4 at the cluster's centre, in 3 levels (1,040
buffers). Repair then runs once on scan_en with its case analysis lifted, at
detailed placement and in every ECO round.

=================================  ==========  ==========
item                               run 010     run 013
=================================  ==========  ==========
worst SE slew at placement         --          90 ps
pins over 0.32 ns at SS (sign-off) 203         0
=================================  ==========  ==========

The layout checks of the first pass (``--only power,ir,electrical,slack``,
``-j 4``) passed electrical with the synthesis tree still in place, and
failed only on the pending row of the slew miss, which was then removed.

Routing from M2
---------------

The first pass routed signals from M2 up in global routing only. The deck
still found V0.M1.AUX.3 in 3 of 157 sampled windows, at pins of an
XOR2x2, an OAI21x1 and an OR2x2 (for example at (89.28, 41.706) um, pin B
of ``gen_core[0].u_core._23632_``), each under an M1 wire of the detailed
router. ``flow/finish_route.tcl`` gave the detailed router M1 as its bottom
layer. It now takes the bottom and top layer from ``signal_layers``
(M2-M7), as the kit's own flow does, and detailed routing ended with 0
markers where it had left 4 to 12 before the ECO stage.

No overflow before detailed routing
-----------------------------------

Run 010 let up to 10 gcell edges over capacity through to the detailed
router. With M1 taken out of signal routing, the first pass ended global
routing with 9 edges one track over, 8 of them in the RS decoder's part of
the lower strip near (270, 30) um and one at a bank edge. The placer's aim
was changed at its cause, the routing demand at which it swells cells, and
the gate went back to 0 edges.

====================================================  ===============  ==============
placement                                             edges over       setup at GR
====================================================  ===============  ==============
default aim (1.0)                                     9                +17.1 ps
layer adjustments of global routing read by placer    6                --
aim 0.9                                               1 (bank edge)    +10.1 ps
aim 0.9, 1.5 um cell-free strip at the bank pins      1 (RS strip)     +9.8 ps
aim 0.85                                              0                +16.9 ps
aim 0.85, M7 at 5.4 um (for IR, below)                1 (RS strip)     -5.8 ps
====================================================  ===============  ==============

The aim of 0.85 stands in ``flow/settings.tcl``. The remaining edges were
all single edges one track over, at the deinterleaver banks' pin edge
(capacity 8) or in the RS strip, and a change elsewhere in the layout moved
them, so the bank strip was not kept.

Two builds of the same commit in separate folders at 8 threads gave the
same placement DEF and the same timing and marker counts in every ECO
round, so the flow repeats exactly at a fixed thread count on this machine.

Static IR drop
--------------

The sign-off command's drop analysis was repeated outside the run on the
layout of the first pass, with its own script, powers and sources, and with
the grid rebuilt for each change. The rebuilt grid gave the same figure as
the run (2.53% against 2.53% for the same sources).

====================================================  =======  =======
grid and bump plan                                    VDD      VSS
====================================================  =======  =======
as run 010 (first pass, sign-off run)                 4.04%    2.72%
each rail's bumps on its own M8 and M9 crossings      2.53%    2.72%
  and M7 at 5.4 um                                    2.05%    2.01%
  and M6 straps 0.576 um wide                         2.32%    --
  and M7 at 5.4 um and M6 0.576 um                    2.04%    1.82%
  and M7 links over the register files at 2.7 um      2.21%    2.44%
====================================================  =======  =======

The VDD bumps of the bump plan had stood over VSS M8 straps, 10.8 um from
the nearest VDD one, while the VSS bumps stood on their own rail's
crossings, so every VDD bump fed the mesh through 10.8 um of M9. Bumps now
stand on every second M8 and every second M9 strap of their own rail
(``flow/power_sources.py``), the same count (162 VDD, 135 VSS feed points)
at the same 43.2 um pitch. Both peaks are then at the odd RS buffer, whose
register file the power check takes at 8.2 mW at one node (internal power
of the abstract Liberty view and the 0.8 mW of the specification).

The denser M7 cut the drop to about 2% but cost the routing one gcell edge
and 23 ps of setup at global routing. M7 links over the register files gave
8 V6 cut spacing markers where the core M7 strap resumed beside the even RS
buffer, which the router cannot repair. Neither was kept. Run 014 judges
the bump plan change alone, which the table puts at 2.53% and 2.72%, under
the 3% limit and, on VSS, 0.02 points over the 2.7% that was aimed at.

.. image:: ../doc/images/ir_vdd_run013_before.png
   :width: 380
   :alt: VDD drop before the change, 0 to 3% from blue to red

The map (``flow/ir_map.py`` on the voltage file of the first pass, 2 um
bins, blue 0% to red 3%) shows VDD before the change: 131,042 of 319,473
cell pins were more than 2% below the supply.

Flow figures of the final layout
--------------------------------

======================  ========  ========  ==============  ============
stage                   setup ps  hold ps   router markers  edges over
                        (SS)      (FF)
======================  ========  ========  ==============  ============
global route            +16.9     +8.6      --              0
detailed route          +2.9      -6.8      0               --
ECO round 1             +6.8      +5.5      0               --
======================  ========  ========  ==============  ============

Not run here
------------

- The whole sign-off run, the own checks on the final layout and the clock
  tree report are run 014.
- The clock tree was not changed. Its figures against the clock plan are in
  run 014.
