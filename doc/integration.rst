Seedsnipe-FEC integration
=========================

Seedsnipe-FEC is placed on the chip as a hard block, one instance for each
50G stream, 1,024 instances in all. Each instance is the same flat ASAP7
layout, built at ``CORES = 3`` with 27 SRAM macros and clocked at 1.35 GHz.
Its die is 382.32 x 250.56 um around a core of 378.00 x 246.24 um, the
outline frozen at RTL freeze. The receive DSP abuts the West edge with the
LLR input, the PCS abuts the East edge and takes the decoded symbols, and the
AXI4-Lite port, the clocks, the resets and the scan pins stand on the South
edge. The North edge has no pins.

The port protocol and the registers are in the Seedsnipe-FEC interface. The
floorplan, the clock plan and the power grid are derived in the Seedsnipe-FEC
specification, section Floorplan and clocking. These notes give what the chip
needs on top of that. They describe the CORES = 3 build of releases 1.2
(``adb9ca5``, run 028) and 2.0 (``29b8539``, run 032), which is the same
layout, with the items of section Estimates and open items left out. The
CORES = 6 build of release 2.0 differs in the points of section CORES = 6
at the end, release 2.1 changes that build as given in section Release 2.1
at CORES = 6, and release 2.2 changes both builds as given in the last
section.
Releases 1.1 (``a486ba4``, run 021) and 1.0 (``0bd53f5``, run 016) have the
same ports, pins, outline and constraints, and an RTL of the same function
with more area, and their figures stand beside those of 1.2 in section
Measured figures. The figures that a layout run measures stand once, in the table of
section Measured figures, with the run that made them, and the other sections
refer to that table.

The end-to-end latency L is a constant of the design and can be read from
the PARAMS register. At ``CORES = 3`` the testbench measures L = 358
core_clk cycles on all codewords of all its runs, and L = 466 at
``CORES = 6``. Views exist for ``CORES = 3`` and ``CORES = 6``, and another
core count needs a new layout.

Hand-off views
--------------

The views are built from the final database of the flow and are not kept
in the repository. ``make views`` builds all of them and then checks them.
It fails when a file is missing or empty, when the abstract holds no
``MACRO seedsnipe_fec``, when a corner's model has no cell or its SPEF no
net, and when the abstract and the pin order list a different number of
signal pins. It then writes ``build/views/manifest.txt`` with the SHA-256 of
each view and the way the parasitics were made. Run 021 built all views
from its final database.

=============  ========================================  ============
view           file                                      corner, mode
=============  ========================================  ============
layout         ``build/final/seedsnipe_fec.gds``
abstract       ``build/views/seedsnipe_fec.lef``
pin order      ``build/views/pin_order.txt``
timing model   ``build/views/seedsnipe_fec_slow.lib``    slow, func
timing model   ``build/views/seedsnipe_fec_fast.lib``    fast, func
parasitics     ``build/views/seedsnipe_fec_slow.spef``   slow
parasitics     ``build/views/seedsnipe_fec_fast.spef``   fast
constraints    ``build/views/seedsnipe_fec_func.sdc``    func
constraints    ``build/views/seedsnipe_fec_shift.sdc``   shift
netlist        ``build/views/seedsnipe_fec.v``
=============  ========================================  ============

``make gds`` builds the layout alone, and any other view is made by naming
its path, for example ``make build/views/seedsnipe_fec_slow.lib``. The
abstract and the pin order come from one session, and each model from one
session with the SPEF of its corner. The SDC files and the netlist are
copies of ``constraints/func.sdc``, ``constraints/shift.sdc`` and
``build/final/seedsnipe_fec.v``. ``VIEWS_FROM`` names another folder of
final views and ``VIEWS_GDS`` another GDS path. ``PARASITICS=estimate``
takes the parasitics from the global routes instead of extracting them, and
the manifest and the model logs then say so. The fast model waits for the
slow one, so that the two sessions do not share the memory.

The corners are those of the kit:

========  ===============  ======  ===========  =====================================
corner    kit Liberty      supply  temperature  used for
========  ===============  ======  ===========  =====================================
slow      SS               0.63 V  100 C        setup and hold, slow model and SPEF
fast      FF               0.77 V  0 C          setup and hold, fast model and SPEF
typical   TT               0.7 V   25 C         power and static IR drop
========  ===============  ======  ===========  =====================================

The SRAM macros have only a typical view, which is read at all three corners.

Notes on the views:

- The GDS holds both SRAM macros (``fakeram7_64x256``,
  ``fakeregfile_128x64``) as empty cells, because the kit ships no layout for
  them. The merge stops on any other cell without layout and on any via of
  the DEF routing that is missing from the GDS (``build/views/gds_check.txt``).
- The abstract blocks each layer that the block uses over its whole area.
  The chip routes nothing over an instance and connects to it only at its
  pins.
- Each timing model is written in a session for its corner alone, with the
  clock tree propagated, from the func constraints without their
  ``set_driving_cell`` lines, since the driving cell of the clock port would
  count into each arc. There is no model of the shift mode.
- The model's delays carry no derate. A reader must apply the derates of
  ``constraints/func.sdc`` (5% early and late), or the output paths of the
  block come out about 5% optimistic at setup and hold.
- Both SPEF files hold the same wires, because the kit's extraction rules
  have a single model. The corners differ in their cells only. Extraction
  refuses a design with a signal net that has no detailed wires.
- The two SDC files are the committed constraints. They source
  ``/opt/signoff/sdc.tcl`` of the sign-off command, whose procedure
  ``at_mean_arrival`` sets the reference of the port budgets (section
  Clocks). A reader without that file must replace those lines with a
  reference at the mean register arrival.
- The netlist leaves out the taps, fill and decap cells, which carry no
  logic. It is the netlist that the equivalence proof reads. The GDS and the
  final DEF hold them.
- The pin order has one line for each signal pin, with the pin, its
  direction, its edge (the nearest one), its layer and the centre of its
  shape in die coordinates. Lines are sorted by edge and then along it, by y
  on the West and East edges and by x on the South edge. The script stops on
  a pin with more than one shape.
- The scan chain map is not among the views. The clock tree stage writes it
  into ``build/cts/scan_chains.txt`` (section Scan).

``make views-check`` compares the abstract's pins with the final DEF (name,
direction, use, layer and shape) and each corner's timing model with flat
timing of the final layout at every port, within 1 ps for setup and hold
arcs and 3 ps for clock-to-output arcs (``scripts/views_check``). Note that
the setup and hold arcs of the models carry the 5% derates of the
constraints and the delay arcs carry none, so a top must derate the delays
and not the checks. The reset pins core_rst_n and cfg_rst_n appear as setup
arcs against the clock pin that include the first synchronizer stage's clock
latency. The top must keep their own bound of one period of the capturing
clock, counted without clock latency (section Resets).

Pins and abutment
-----------------

Pins are placed by edge from queries on the port names and keep 5 um clear
of the die corners. West and East pins are on M4 and M6, South pins on M5 and
M7. The supply pins are the M9 straps of the mesh.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layers
     - span
   * - llr_data, llr_valid, llr_start
     - 242
     - West
     - M4, M6
     - whole edge
   * - dec_data, dec_valid, dec_start, dec_uncorrectable
     - 83
     - East
     - M4, M6
     - whole edge above the two RS buffer macros, which stand at the East
       edge beside the spine
   * - s_axi_* (65 inputs, 41 outputs)
     - 106
     - South
     - M5, M7
     - 5 um to 120 um from the West die corner
   * - core_clk, cfg_clk, core_rst_n, cfg_rst_n, scan_en, scan_in, scan_out
     - 37
     - South
     - M5, M7
     - 30 um centred below the lane channel of the middle tile (core 1)
   * - VDD, VSS
     -
     - over the block
     - M9
     - straps of the M8 and M9 mesh (section Power)

The pins were placed by the pin placer in release 1.0, and since release
1.2 the floorplan places every pin from that committed pin order
(``views/pin_order.txt``), because the placer moved 354 of them on the 1.2
netlist. The pin order of releases 1.0, 1.1 and 1.2 is the same line for
line, and the sign-off run compares it with the rebuilt one (runs 021 and
028).
The receive DSP and the PCS must take their pin positions from the pin order
file of the views that they are integrated with, and a new layout needs a new
check of both abutments. The West pins face the deinterleaver's 30 um logic
channel, and the East pins face the East column of the RS decoder.

The constraints time the inputs as driven by a ``BUFx4_ASAP7_75t_R`` and
the outputs with a load of 5 fF (10 fF on the AXI outputs in func mode). The
neighbour's driver must be at least as strong, and its load no larger. All
outputs are driven from registers, and placement puts a buffer on each port.

Thirty AXI inputs are not read by the design: bits 1:0 of both addresses
and the bits of ``s_axi_wdata`` that CONTROL does not hold. They still need
a defined level at the chip.

The instances should be placed in R0, or in MX, which keeps the inputs on
the West and the outputs on the East. MX moves the South pins to the North
edge and mirrors the bump plan, and no IR analysis has been run on it.

Clocks
------

=============  ==========  =========  ==================================================
clock          period      frequency  at the pins
=============  ==========  =========  ==================================================
core_clk       740.7 ps    1.35 GHz   decoder clock
cfg_clk        1,481.4 ps  675 MHz    core_clk divided by two at the same source, rising
                                      edges coincident with those of core_clk
both (shift)   5,000 ps    200 MHz    test clock on both pins, rising edges together
=============  ==========  =========  ==================================================

The constraints time core_clk and cfg_clk as synchronous, with no clock
groups, and check each path between them over one core_clk period. The chip
must therefore derive cfg_clk from the core_clk source by an exact division
by two, with the rising edges aligned at the block's pins. The analysis puts
no skew between the two pins, so whatever skew the chip leaves between them
has to fit, together with the jitter, in the clock uncertainty of the
constraints (22 ps for setup, 8 ps for hold). In shift mode both pins run at
200 MHz with their rising edges together, so the chip's clock path must
switch cfg_clk from the divided clock to the test clock.

Inside the block the clock trunk runs from the South pins to the root clock
gates at the centre of the spine, and each gate drives the balanced branch of
its unit. The cfg_clk tree is built to balance with the core_clk tree. The
specification asks for an insertion delay of about 300 ps at SS and a skew
of at most 30 ps inside a tile and 40 ps between branches. The tree as built
misses the insertion target (Measured figures), and timing is met with it.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin (DR-12 of the design review). An input budget of 260 ps
means that the data may reach the pin up to 260 ps after the clock edge
reaches the block's registers on average. An output budget of 330 ps means
that the outside needs the data 330 ps before the next such edge. The
insertion delay therefore costs the ports nothing inside the block, but the
DSP's launching registers and the PCS's capturing registers must be clocked
at the block's mean register arrival. In the chip's clock tree the clock pins
of each instance should carry the mean register arrival of the Measured
figures as their insertion delay, so that the tree is balanced against the
block's registers and not against its pins. The timing model's arcs count
from the clock pin and hold that delay already.

The clocks of the port registers should arrive within 30 ps of the mean,
with no early or late branch, and they do (Measured figures).

Resets
------

Both reset pins are asynchronous and active low. They are taken into the
clocks by two-flop synchronizers of plain scan flops, each on core_clk, and
the synchronized cfg reset is registered once more on cfg_clk. Inside the
block both resets act synchronously, so both clocks must run through the
whole reset. A reset of one domain acts on that domain only. At power-up
core_rst_n must have been low for its minimum length before cfg_rst_n rises,
since a gated unit still in its power-up state can hold an event output high
and the counters would count it.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - clears
     - goes on
   * - core_rst_n
     - core_clk
     - 8 core_clk cycles
     - every core unit, with the codewords in flight, the RS framer (which
       restarts locked at phase 0) and the core side of the event path, and
       the output goes idle
     - the registers, the AXI port and the counters
   * - cfg_rst_n
     - core_clk, then cfg_clk
     - 8 cfg_clk cycles
     - the AXI port, CONTROL and the counters, to their reset values
     - decoding, with the reset settings for codewords that start after it

A pin held low for N cycles gives an internal reset of at least N - 1 cycles,
because the pin is not aligned to the clock. Seven cycles cover what each
reset must clear with a margin of at least three (Seedsnipe-FEC specification,
section Clocks, resets and modes). Events during a cfg reset are not
counted.

With the pin rising before edge E of its clock, the first accepted llr_start
is the one sampled at core_clk edge E + 3, and the first AXI handshake can be
at cfg_clk edge E + 3. The AXI port's edges at reset entry are given in the
Seedsnipe-FEC interface (section Resets). Every handshake that closes is
answered, requests raised during the reset are taken at E + 3, and only a
response still waiting at F + 2 is dropped, so both channels can go on when
cfg_rst_n falls, and a master that holds s_axi_bready and s_axi_rready high
loses no response.

The constraints bound each pin to the first stage of its synchronizer by one
core_clk period, counted without clock latency, and remove the hold check of
the asynchronous pins:

==========  ===================  ==========
pin         synchronizer         max delay
==========  ===================  ==========
core_rst_n  u_core_rst_sync      740.7 ps
cfg_rst_n   u_cfg_rst_core_sync  740.7 ps
==========  ===================  ==========

Two instances on one reset net can therefore leave reset a cycle apart. A
chip that needs its instances to start in the same cycle has to time the
release into each first stage itself. In shift mode both pins are held
at 1.

Port budgets
------------

The budgets below are those of the specification, as locked in
``signoff/seedsnipe_fec.limits.toml``. Delays are in ps and count from the
mean register arrival of the port's clock (section Clocks).

=====  ================================  ========  ===============  ===============
mode   ports                             clock     input min, max   output min, max
=====  ================================  ========  ===============  ===============
func   llr_*                             core_clk  0, 260
func   dec_*                             core_clk                   0, 330
func   s_axi_*                           cfg_clk   0, 740           0, 740
func   scan_in[0:14], scan_out[0:14]     core_clk  0, 100           0, 100
func   scan_in[15], scan_out[15]         cfg_clk   0, 100           0, 100
shift  llr_*, scan_en, scan_in[0:14],    core_clk  0, 2,000
       core_rst_n, cfg_rst_n
shift  dec_*, scan_out[0:14]             core_clk                   0, 2,000
shift  s_axi_*, scan_in[15],             cfg_clk   0, 2,000         0, 2,000
       scan_out[15]
=====  ================================  ========  ===============  ===============

In func mode scan_en is held at 0 by case analysis and the scan ports carry
no traffic. Their short budget keeps them timed. In shift mode scan_en is
held at 1 and both resets at 1. Drives and loads are those of section Pins
and abutment.

After the clock uncertainty of 22 ps, an LLR input leaves about 459 ps from
the pin to its register inside the block, and a decoded output about 389 ps
from its register to the pin, both before derates and the register's own
setup or clock-to-output time.

Scan
----

The flow replaces every flop with its scan twin and stitches 16 chains by
location after placement, from scan_in[k] to scan_out[k]. The clock tree
stage stitches them again in the order of the tree. In the RTL scan_out is
tied low and scan_in is not read, so only the final netlist holds the chains.

========  ========  =====================================================================
chains    clock     flops
========  ========  =====================================================================
0 to 14   core_clk  the core_clk flops, the synchronizers' among them, leaf
                    by leaf inside each root branch, the branches from West to East,
                    cut into 15 chains of equal count
15        cfg_clk   the cfg_clk flops, 367 in the RTL (366 of fec_registers and
                    cfg_rst_q)
========  ========  =====================================================================

A chain may hold at most 2,400 flops, and the core chains agree within one
flop. The flow stops on a longer chain. Where a chain passes from one root
branch to another, a lockup latch DLLx1 (``scan_lockup_<chain>_<n>``) on the
launching flop's leaf clock passes the bit while that clock is low. It adds
no shift cycle, and the chip's test flow must treat it as a lockup latch. The
length of each chain and its latches in a given layout are in its chain map
(Measured figures).

Shift runs both clock pins at 200 MHz with scan_en at 1 and both resets
held at 1. scan_en opens the root clock gates through their test enable, and
the gates that synthesis inferred take it too. The first stage of each reset
synchronizer is stitched just ahead of its second stage, so no chain ends on
a first stage. The scan flops have only an inverted output, so each stage
inverts, and a flop's value appears at scan_out inverted or not by its
position.

The chain map has one line for each flop, with its chain, its position
counted from scan_in, its instance name and whether it holds the complement
of the bit that entered. A lockup latch has a line of its own after the flop
that launches into it, with that flop's position, the polarity of the bit it
passes and the word ``lockup``. The map must go to the chip's test flow
together with the netlist of the same build.

``make scan-shift`` flushes all chains of a netlist in four-state simulation
and must then fail on a copy with one break in chain 7. CI and ``make
signoff`` flush the chains of the final database, and ``make check-chains``
holds the final DEF to the map, latches included. No capture cycle is simulated, no capture mode is constrained and no
test patterns exist. The scan_en tree is built from the placement, 24 loads
to a buffer at the centre of their cluster, in three levels.

Power
-----

The block has one supply domain, VDD and VSS, with no power switch and no
retention. The grid runs from the M1 and M2 rails to a mesh on M8 and M9,
and the block pins of both rails are the M9 straps. Signal wires stay on M7
and below.

=====  ==============  ========  ========
layer  use             width um  pitch um
=====  ==============  ========  ========
M7     link M6 to M8   0.544     10.8
M8     mesh            1.6       21.6
M9     mesh and pins   1.6       21.6
=====  ==============  ========  ========

The layers below M7 and the grids over the macros are given in the
Seedsnipe-FEC specification, section Power grid.

The IR analysis feeds each rail at the chip's bumps, not along whole
straps. The bumps of each rail stand 43.2 um apart in both directions, on
the crossings of every second M8 and every second M9 strap of the rail, and
each bump feeds the M9 strap under its pad at three points 5.4 um apart.
Where an edge of the mesh lies more than one strap pitch (21.6 um) from the
rail's outer bumps, the outermost strap of the rail gets bumps too. Release
2.0 added those edge bumps, a VSS column at the West edge and VSS rows at
the bottom and top, since VSS dropped most along the edges at CORES = 6 (run
031). ``flow/power_sources.py`` writes the points from the final DEF into
``signoff/seedsnipe_fec.sources.toml``.

======  ===============================  =====  ============  ===========
rail    bump columns and rows from the   bumps  columns by    feed points
        die's lower-left corner (um)            rows
======  ===============================  =====  ============  ===========
VDD     23.76 + 43.2 k, both ways        54     9 x 6         162
VSS     12.96, then 34.56 + 43.2 k; the  70     10 x 7        210
        top row at 228.96
======  ===============================  =====  ============  ===========

An instance matches this plan only when the chip's bump grid stands at the
same phase to its die corner, which needs instance origins 43.2 um apart, or
a multiple of that, in both directions. The die width of 382.32 um and height
of 250.56 um are no such multiple. An instance at another phase sees other
feed points, and its drop has not been analysed. The worst drop lies at
input buffers of the deinterleaver on the West edge for VDD and at the odd
RS buffer macro in the South-East corner for VSS (Measured figures).

The IR analysis takes the SRAM macros at one access per cycle. Both figures
are estimates of the abstract models.

==================  =========  ======  =======
macro               instances  each    all
==================  =========  ======  =======
fakeram7_64x256     25         1.2 mW  30.0 mW
fakeregfile_128x64  2          0.8 mW  1.6 mW
==================  =========  ======  =======

The full-load power of the sign-off run and the idle ratio of the project's
idle power check are in the Measured figures. The idle power check counts
standard cells and reports the macros apart, and the sign-off total adds the
macro powers of the IR analysis (31.6 mW) to the same sum. Power in shift
mode has not been measured.

Keep-outs and halos
-------------------

Inside the block:

- The die edge stands 2.16 um outside the core on all sides, and that
  margin holds no cells.
- Rows are cut 3 um from the sides of each macro, where the pins need room
  for their wires and hold buffers, and 1 um from its top and bottom.
- Each gap between two stacked macros (2.016 um) and between two bank
  columns back to back (2.16 um) has a hard placement blockage.
- No pin stands within 5 um of a die corner, and no output pin in front of
  the RS buffer macros.

At the chip level the abstract blocks all layers that the block uses, M9
included, over the whole instance. No chip wire crosses an instance, and the
chip's supply reaches it only at the M9 pins. The specification sets no
halo around an instance, and none has been analysed.

Estimates and open items
------------------------

What rests on estimates:

- All layout, timing and power figures rest on the abstract SRAM models
  (``fakeram7_64x256``, ``fakeregfile_128x64``), which have a typical view
  only. Their delays and checks carry a derate of 10% in the direction that
  costs slack. The macro powers of the IR analysis are assumptions.
- The GDS holds the macros as empty cells, so no DRC or LVS covers them.
- The register file is read through a run-time copy of its abstract, in
  which the M4 supply rails end 72 nm from the signal pins instead of 24 nm.
  Real memories would change the size, the pins and the timing of the block,
  and need a new layout.

What the sign-off run leaves out:

- Run 028 gave ``SIGNOFF PASS`` on the final layout of release 1.2 from a
  clean checkout, with the own checks passing on the same database except
  one: the slow timing model holds two AXI setup arcs up to 1.14 ps above
  flat timing (tolerance 1.0 ps), pessimistically, from the model writer's
  handling of input slews (run 028).
- The DRC deck samples windows of the die (Measured figures), so its count
  is not that of the whole die.
- The clock insertion delay, the skew inside tiles 0 and 2, the
  deinterleaver and the crossbar, and the early clock of the deinterleaver
  banks (DR-7) miss the clock plan (runs 015, 018 and 021). The skew between
  branches meets it. Timing is met with the tree as built.
- The design is over its planned 85,000 cells (Measured figures).
- Current density is not judged by any check, and no check covers the chip's
  alignment of bumps or an orientation other than R0.
- ``make views-check`` compares the abstract's pins with the final DEF and
  each corner's model with flat timing at the ports (section Hand-off
  views). No capture mode or test pattern exists.

Measured figures
----------------

The 1.2 column comes from run 028, the sign-off of release 1.2 from a clean
checkout of ``adb9ca5``, the 1.1 column from run 021, the sign-off of
release 1.1 from a clean checkout of ``a486ba4``, and the 1.0 column from
run 014, whose flow was
released unchanged as ``0bd53f5`` (run 016), unless a row names another
run. They rest on the abstract SRAM models and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 028)
     - release 1.1 (run 021)
     - release 1.0 (run 014)
   * - cells after synthesis
     - 85,666
     - 108,766
     - 108,766
   * - placed standard cells, without taps and fill
     - 99,598 (LVT 49,694, RVT 49,904, SLVT 0)
     - 125,831 (LVT 64,887, RVT 60,944, SLVT 0)
     - 132,700 (LVT 58,683, RVT 74,017, SLVT 0)
   * - area of cells and macros
     - 54,800 um² (cells 15,336 um², macros 39,464 um²)
     - 59,088 um² (cells 19,624 um², macros 39,464 um²)
     - 59,557 um² (cells 20,093 um², macros 39,464 um²)
   * - worst setup slack, SS, both modes
     - +26.6 ps (func, SS, ``llr_valid`` to ``u_deinterleaver.in_data[60]``)
     - +11.2 ps (func, SS, ``llr_valid`` to ``u_deinterleaver.in_data[155]``)
     - +14.3 ps
   * - worst hold slack, SS and FF, both modes
     - +6.8 ps (FF)
     - +9.3 ps (FF)
     - +4.3 ps (FF)
   * - clock insertion delay, SS
     - core_clk 349.0 to 430.0 ps, mean 386.7 ps; cfg_clk mean 388.1 ps
     - core_clk 371.8 to 434.6 ps, mean 404.4 ps; cfg_clk mean 406.4 ps
     - core_clk 372.3 to 440.8 ps, mean 404.4 ps; cfg_clk mean 406.7 ps
   * - mean register arrival as the sign-off clocks check reports it
     - core_clk 354.4 ps at SS, 262.6 ps at TT, 212.4 ps at FF
     - core_clk 375.6 ps at SS, 279.6 ps at TT, 226.5 ps at FF
     - core_clk 373.1 ps at SS, 278.4 ps at TT, 226.1 ps at FF
   * - skew inside a unit, SS
     - tiles 69.4, 67.8 and 33.2 ps, deinterleaver 46.9 ps, crossbar 28.7 ps,
       registers 38.7 ps, others up to 27.8 ps; between branches 67.5 ps
     - tiles 44.8, 29.1 and 52.2 ps, deinterleaver 49.3 ps, crossbar 34.5 ps,
       others up to 22.5 ps; between branches 34.8 ps
     - tiles 36.6, 43.1 and 53.3 ps, deinterleaver 51.6 ps, crossbar 30.4 ps,
       others up to 28.2 ps; between branches 42.0 ps
   * - port registers against the mean arrival, SS
     - -33.2 to -10.9 ps (llr and dec), -3.2 to +1.0 ps (AXI)
     - -19.0 to -6.1 ps (llr and dec), -2.0 to +1.0 ps (AXI)
     - -15.3 to -6.3 ps (llr and dec), -1.8 to +1.2 ps (AXI)
   * - bank clocks ahead of their unit's registers, FF
     - -9.8 to +41.5 ps (deinterleaver), +35.0 to +81.6 ps (tiles and RS)
     - -23.5 to +44.1 ps (deinterleaver), +33.7 to +78.2 ps (tiles and RS)
     - +5.3 to +45.2 ps (deinterleaver), +20.7 to +73.1 ps (tiles and RS)
   * - clock network cells
     - 2,627 (run 028's clock arrival report)
     - 3,082 (run 021's clock arrival report)
     - 3,046 (run 017)
   * - hold buffers
     - 2,915, of them 186 at macro inputs; 326 on scan chain links
     - 3,574, of them 249 at macro inputs; 402 on scan chain links
     - 10,292, of them 271 at macro inputs; 6,428 on scan chain links
       (run 017)
   * - pins over the slew limit, both modes, all corners
     - 0, worst 0.264 ns at SS against 0.32 ns
     - 0, worst 0.266 ns at SS against 0.32 ns
     - 0, worst 0.269 ns at SS against 0.32 ns
   * - clock pin slew at TT
     - 30.9 ps (limit 60 ps)
     - 33.8 ps (limit 60 ps)
     - 34.4 ps (limit 60 ps)
   * - ports without a port buffer
     - 0
     - 0
     - 0
   * - router markers after the ECO stage
     - 0
     - 0
     - 0
   * - DRC deck markers beyond the rules that stock blocks break
     - 0, in the 203 windows of 1,014 that the deck sampled
     - 0, in the 203 windows of 1,014 that the deck sampled
     - 0, in the same 203 windows
   * - static IR drop, TT
     - VDD 2.55% (17.8 mV) and VSS 2.71% (19.0 mV), both at the odd RS buffer
       macro, (375.7, 20.2) and (375.7, 20.6) um
     - VDD 2.57% (18.0 mV) at input buffers of the deinterleaver,
       (28.7, 140.7) um; VSS 2.72% (19.0 mV) at the odd RS buffer macro,
       (375.7, 20.6) um
     - VDD 2.77% (19.4 mV) at input buffers of the deinterleaver,
       (28.7, 140.7) um; VSS 2.72% (19.1 mV) at the odd RS buffer macro,
       (375.7, 20.6) um
   * - total power of the sustained run, TT
     - 223.96 mW, or 229.3 W for 1,024 instances
     - 253.54 mW, or 259.6 W for 1,024 instances
     - 254.53 mW, or 260.6 W for 1,024 instances
   * - standard-cell power, TT, extracted parasitics
     - 82.67 mW sustained (clock tree 20.87 mW), 3.35 mW idle (clock tree
       2.07 mW), ratio 4.06%
     - 112.07 mW sustained (clock tree 25.68 mW), 3.77 mW idle (clock tree
       2.22 mW), ratio 3.36%
     - 112.57 mW sustained (clock tree 25.20 mW), 3.76 mW idle (clock tree
       2.21 mW), ratio 3.34%; 113.06 mW sustained on the layout program's
       power report, which 1.1 uses
   * - macro power on the abstract models, TT
     - 111.06 mW sustained, 5.60 mW idle
     - 111.76 mW sustained, 5.60 mW idle (the layout program's report counts
       2.47 mW of switching on the macros' output nets here)
     - 109.27 mW sustained, 5.60 mW idle
   * - signal wire length
     - 1,082,624 um
     - 1,464,863 um
     - 1,464,190 um
   * - scan chains
     - 15 core_clk chains of 1,125 or 1,126 flops, one cfg_clk chain of 368,
       17,255 scan flops, 7 lockup latches, 7 links across root branches
     - 15 core_clk chains of 1,467 or 1,468 flops, one cfg_clk chain of 368,
       22,380 scan flops, 7 lockup latches, 7 links across root branches
     - the same lengths and flops, no latch, 1,522 links across root
       branches
   * - end-to-end latency L
     - 358 cycles at CORES = 3 (bench); 394, 430 and 466 at CORES = 4, 5 and 6
       (simulator, ``make latency-cores`` in run 028)
     - 358 cycles at CORES = 3 (bench)
     - 358 cycles at CORES = 3 (bench); 394, 430 and 466 at CORES = 4, 5
       and 6 (simulator, run 012)

Notes on the rows:

- The clock rows other than the mean register arrival come from the project's
  clock tree report (``make clock-tree``) on the final database. The mean
  arrivals come from the sign-off command's clocks check.
- The standard-cell and macro power come from the project's idle power check
  on the final netlist with the extracted parasitics of the views
  (``scripts/idle_power/README.rst``). The sign-off total includes the
  macros with the 1.2 mW and 0.8 mW of the IR assumptions, so the two
  totals differ.
- The pin positions of the final layout are in ``views/pin_order.txt``.

CORES = 6
---------

The CORES = 6 build (level ``seedsnipe_fec_c6``, ``make CORES=6``) has the
ports, protocol, registers, clocks, resets and constraints of CORES = 3,
two decoder iterations and 48 SRAM macros. Release 2.0 signs it off at
``29b8539`` (run 032). Its views come from ``make views CORES=6`` into
``build/c6/views`` and pass the views check, except the slow model's two AXI
setup arcs below. Its figures rest on the abstract SRAM models and are
estimates.

==========================  =====================================================
item                        CORES = 6, release 2.0 (run 032)
==========================  =====================================================
die                         382.32 x 412.56 um (157,729.94 um²), core 378.00 x
                            408.24 um, frozen at the 2.0 RTL freeze
pins                        468 signal pins in the order of
                            ``views/pin_order_c6.txt``: llr_* on the West edge,
                            dec_* on the East edge beside the RS decoder's
                            output region, AXI, clocks, resets and scan on the
                            South edge (clocks, resets and scan below core 4's
                            channel). VDD and VSS are the M9 straps.
latency                     L = 466 core_clk cycles, the same on every codeword
port timing at the budgets  setup at SS: llr_* +18.1 ps (llr_valid into the
                            deinterleaver), s_axi_* inputs +275.2 ps, dec_*
                            +174.4 ps, s_axi_* outputs +442.9 ps. Hold at FF:
                            llr_* +16.5 ps, s_axi_* inputs +11.6 ps, dec_*
                            +57.9 ps, s_axi_* outputs +51.1 ps
clock insertion             core_clk mean 471.6 ps at SS, 360.8 ps at TT, 298.8
                            ps at FF; cfg_clk 444.2, 328.0 and 259.8 ps; port
                            skew 31.7 ps at most against 37.0
power at TT                 409.1 mW on the sign-off workload, 249.4 mW of it in
                            the macros (abstract views), clock 38.8 mW,
                            leakage 6.3 mW; idle 2.97% of the sustained
                            standard-cell power (4.83 and 162.37 mW)
static drop                 VDD 2.33% at the odd RS buffer macro, VSS 2.54% at a
                            bank clock buffer in the spine
scan                        16 chains: 15 of 2,059 flops on core_clk and chain
                            15 of 368 on cfg_clk, 10 lockup latches
==========================  =====================================================

The port budgets count from the mean register arrival, as at CORES = 3, so
the top times the ports against the block's clock latency at the clock pins
above. The chip must provide:

- The bumps of both rails at the feed points of
  ``signoff/seedsnipe_fec_c6.sources.toml``: VDD on columns and rows
  23.76 + 43.2 k um (9 x 10 bumps, the top row at 390.96 um), VSS on columns
  12.96 and 34.56 + 43.2 k um and rows 12.96, 34.56 + 43.2 k and 401.76 um
  (10 x 11 bumps), each feeding the M9 strap under its pad at three points
  5.4 um apart. The M8 and M9 mesh is 2.0 um wide at CORES = 6.
- core_clk at 1.35 GHz and cfg_clk at half that rate from one source, with
  the relation and uncertainty of ``constraints/func.sdc``, and the resets,
  scan enable and scan ports as at CORES = 3.
- The neighbours' drivers and loads of section Pins and abutment, which the
  constraints assume at both counts.

The slow timing model holds two AXI setup arcs 1.30 and 1.23 ps above flat
timing (``s_axi_awaddr[6]`` and ``[11]``, tolerance 1.0 ps), pessimistically,
for the reason given in section Estimates and open items; the fast model is
within 0.94 ps.

Release 2.1 at CORES = 6
------------------------

Release 2.1 changes the CORES = 6 build only, by a functional ECO on the
routed database of release 2.0 (Seedsnipe-FEC specification, section Bypass
correction ECO (release 2.1)). The CORES = 3 build stays at release 2.0, and
bit 9 of CONTROL reads 0 there.

The release adds one control bit, CONTROL bit 9 (BYPASS_CORRECT, reset 0).
With it set, RS codewords are sent as they were received, and
dec_uncorrectable flags every codeword in which the decoder detects an error
and every codeword sent out of lock. The readout takes the bit once for each
RS codeword, four core_clk cycles before beat 0 is loaded, and a CONTROL
write applies to the codewords whose dec_start comes six or more core_clk
cycles after the closing edge of the write (Seedsnipe-FEC interface, section
Requests that meet). s_axi_wdata[9] is read in this
build, which leaves 29 AXI inputs unread. The ports, L = 466 and the
constraints are those of 2.0.

The views of release 2.1 are built by make from the final database of the
functional ECO under ``build/c6/functional_eco/``. The outline, the pins and
the pin order are those of 2.0 at CORES = 6, so the 2.0 abstract and
``views/pin_order_c6.txt`` stand.

=====================================  ========================================
view                                   release 2.1 at CORES = 6
=====================================  ========================================
abstract, pin order                    those of release 2.0
constraints                            the committed ones, as at 2.0
layout (GDS), netlist                  the functional ECO build
parasitics, timing models              the functional ECO build
scan chain map                         the functional ECO build
=====================================  ========================================

The netlist, GDS, SPEF, timing models and chain map must be taken together
from the ECO build and not mixed with those of 2.0. The four new flops are on
the chains of their clock branches, cfg_bypass_correct on chain 15, which then
holds 368 flops. The three new core_clk flops join their chains without a new
cut, so the core chains can differ by more than one flop in this build. The
measured figures of the ECO build are in the 2.1 column of the README.

Release 2.2
-----------

Release 2.2 changes ``rtl/`` at both core counts for the reset entry of the
AXI port (design review RE-1) and lays both levels out again. The ports,
pins, pin order, outline, L and the port budgets are unchanged. For the
chip this changes:

- cfg_rst_n enters one synchronizer, u_cfg_rst_core_sync on core_clk, in
  place of u_cfg_rst_sync on cfg_clk, and the constraints bound the pin to
  its first stage by 740.7 ps (section Resets). The timing models carry that
  arc only.
- Both AXI channels can go on when cfg_rst_n falls (Seedsnipe-FEC
  interface, section Resets).
- Every layout view is new at both counts: the GDS, netlist, parasitics,
  timing models and chain maps of release 2.2 must not be mixed with those
  of earlier releases. Chain 15 holds cfg_rst_q in place of the two flops of
  u_cfg_rst_sync. At CORES = 6 the views of the ECO build come from the
  functional ECO on the new layout, as at 2.1.

The measured figures of the 2.2 layouts are in the README's table of
targets and results and in run 035. The tables of sections Measured figures
and CORES = 6 above give the layouts of releases 1.2 and 2.0, and were not
measured again at 2.2.
