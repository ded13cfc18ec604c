008 CORES = 3 to a routed and repaired layout
=============================================

At ``CORES = 6`` the design synthesized to 159,420 cells (runs 002 and 007),
above the 110,000 cells at which a whole sign-off run fits the build machine.
``CORES = 3`` is the count in the accepted range nearest the planned 85,000
cells, so the top now defaults to it (4db4bae), and the vectors were made
again for it (c98066e). The flow then ran from synthesis to the ECO stage
several times in one working tree, and this record gives the figures of the
last pass, at d53e639 with the RTL of 8b453e2. Figures rest on the abstract
SRAM models and are estimates.

Size
----

====================  =======  =======  ========
unit                  cells    flops    area um2
====================  =======  =======  ========
fec_deinterleaver     2,079    526      6,374.3
fec_crossbar          2,892    1,365    510.5
ldpc_core (3)         52,380   12,846   39,798.0
erasure_marker        2,316    294      304.5
rs_decoder            46,554   6,902    7,440.0
fec_registers         1,884    442      262.9
top                   37       5        5.0
total                 108,142  22,380   54,695.1
====================  =======  =======  ========

The RS decoder is 2.1 times its planned 22,000 cells and now holds 43% of the
block. The final netlist has 128,808 cells without taps and fill, of which
8,827 are hold buffers.

Floorplan
---------

The floorplan of run 004 had two rows of three tiles. With three cores the
lower row would stand empty, so one row of tiles stands above the spine and
the deinterleaver's four banks take the West end of that row, with a strip
for logic and the odd RS buffer below the spine. The outline is 378.00 x
246.24 um at 61.6% (aspect 1.54), derived in the floorplan chapter of the
specification.

The first detailed route of this floorplan left 721 router markers. Three
causes were found and fixed:

- Bank columns that stand back to back abutted, and their M1 to M4
  obstructions broke spacing (36 markers). They now keep a gap of 2.16 um,
  which is blocked for cells.
- The kit's register file abstract ends its M4 supply rails 24 nm from the
  signal pins, so every pin in line with a rail broke M4 spacing (612 markers
  at the two RS buffers). The flow reads a run-time copy with the rails set
  back to 72 nm, as in the 64x256 bank's abstract, and the sign-off
  configuration names that copy.
- Fill was only offered in the R flavour, so rows of LVT cells got none
  (DPL-0050). Both flavours are offered, and fill now goes in ahead of the
  router, because decaps placed after routing broke spacing to the routes
  (52 markers in one pass).

Global route
------------

The stage stopped before on any gcell edge over its adjusted capacity. Its
report is written only when edges stay over, so a report from an earlier run
was read as one edge over while the router had none (GRT-0096 gave 0 on every
layer). The old report is now deleted before each route. With a 25 um West
channel the last edges over sat at the deinterleaver banks' pin edge and in
the RS decoder in the lower strip. A 30 um channel, 3 um side
halos on every macro, routability-driven placement, a site of padding on each
side of the RS decoder's cells and a cut of 0.05 on M3 to M7 moved them
around without removing them:

==================================  =========================
change                              edges over, where
==================================  =========================
25 um West channel                  11, bank pin edge and RS
routability-driven placement        1, bank pin edge
30 um channel, side halos           3, pin edge and RS
RS padding, M3 to M7 cut 0.05       5, lower strip by core 0
==================================  =========================

Every edge was one track over with tracks still free (GRT-9010), so the stage
now stops only above 10 such edges and leaves them to the detailed router,
whose marker count judges the result. The last pass had 4.

Clock tree
----------

The root gates stand at the centre of the spine, which is no longer the die
centre. Clock wires are estimated at the M5 values in every session, because
the report sessions had used the platform's value and saw the far banks about
100 ps later than the tree stage did. A far bank clock tap now gets a BUFx16f
repeater halfway (18 at this size).

.. code-block:: none

   Clock net "core_clk" has 21981 sinks.
   Latency 376.5 - 399.8 ps, skew 23.3 ps, largest slew at a register 37.6 ps
   cfg_clk root buffers 10, mean arrival core 393.0 cfg 399.2

The insertion delay is still about 90 ps over the target of 300 ps. The
deinterleaver banks are clocked 3 to 31 ps ahead of their registers at SS
instead of 80 ps (DR-7).

Registered root gate enables
----------------------------

The enables of the root gates are now single flops on the ungated clock,
loaded a cycle ahead (2f4b9f7). Every root gate enable met setup at SS after
the tree, where run 006 had missed by up to 111 ps.

ECO stage
---------

A scripted ECO stage now works on the routed database. Each round times the
design on extracted parasitics in both modes, repairs setup and hold with a
margin of 5 ps, routes the changed nets again and places fill. Where the router
leaves markers, the signal nets around them lose their wires and are routed
again. Repair sees the changed nets only by estimate: the hold buffers of the
first round on the llr_* input paths cost 9 ps of setup, which the second
round took back.

The report sessions now read the constraints again once the parasitics are
in, since the port budgets take their reference register from the arrivals at
the time the constraints are read. Before, the same routed database read
-2.7 ps of setup at SS in the report and +26.6 ps in the ECO session.

Results
-------

Timing is at SS for setup and at FF for hold, with extracted parasitics,
derates and uncertainty, in the flow's own sessions.

==================  ========  ========  ========  ============  =======
stage               setup ps  hold ps   shift     router        cells
                    (SS)      (FF)      hold (FF) markers
==================  ========  ========  ========  ============  =======
placement (ideal)   0.0       +1.3      --        --            --
detailed route      +32.8     -9.2      -9.2      6             --
ECO, two rounds     +11.9     -0.2      -0.2      0             128,808
==================  ========  ========  ========  ============  =======

The hold miss of 0.2 ps after the ECO stage came with the marker repair,
which routed 931 nets again after the last timing round. The ECO stage now
times the design again after a marker repair and runs up to five rounds.

Not run or not met
------------------

- The insertion delay target (300 ps) and the DR-7 bank offset for the
  deinterleaver banks are not met.
- The port registers of the ungated input stages are clocked up to 84 ps
  before the mean register arrival, against 30 ps (DR-12).
- The RS decoder's cells spread over the whole lower strip (see the layout
  picture), because no region holds them near the RS buffers.
