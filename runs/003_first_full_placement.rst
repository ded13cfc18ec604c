003 First placement of the whole design
=======================================

The netlist of run 002 went through ``make place``: floorplan, scan swap,
power grid, timing-driven global placement, scan stitching, design and setup
repair and legalization. The scan swap and stitch hooks were in the
repository and ran.

Outline
-------

The floorplan derived the outline from the netlist's area:

.. code-block:: none

   cell_area_um2 25323.0
   scan_growth_um2 2574.5
   macro_area_um2 72142.4
   core_um 380.16 427.68
   utilization 0.615

The area asks for more than the bank plan's floor of 359.5 x 406.5 um, so the
tile channels and the East column grew by 5.2 um each and the spine to
41.2 um. The die is 384.48 x 432.00 um (aspect 1.12). All 48 macros were
placed by name, 32 gaps between stacked banks were blocked, and every row
had a tap without help.

Placed timing
-------------

Timing is at SS with ideal clocks on the placement estimate.

=====  ==========  ==============  ==========  ========
mode   setup WNS   setup TNS       hold worst  hold TNS
=====  ==========  ==============  ==========  ========
func   -261.4 ps   -107,337.9 ps   +5.3 ps     0
shift  0           0               +5.3 ps     0
=====  ==========  ==============  ==========  ========

.. code-block:: none

   unit          endpoints   worst_ps  worst path
   u_rs               2040     -261.4  u_rs.u_readout.list_2$_DFF_P_/QN -> u_rs.u_corrections.mask[60]$_DFF_P_/D
   u_crossbar            1      -75.1  core_rst_q$_DFF_P_/QN -> u_crossbar.sync_out[5]$_SDFF_PP0_/D

Every core, the deinterleaver, the erasure marker and the registers met setup
after repair. The RS decoder's readout path is the one that synthesis
already missed (run 002), and setup repair could not close it (RSZ-0062).
The crossbar path takes core_rst_q through two AND4 levels of the crossbar's
window logic and then 250 ps of buffered wire to the register sync_out[5],
which the placer set beside its load in core 5's tile. Both are reported to the units'
RTL. The goal of WNS no worse than -37 ps is not met.

Run time
--------

==================  ========  ===========
stage               wall s    peak memory
==================  ========  ===========
synthesis           56.4      1.1 GB
floorplan           2.6       0.5 GB
scan swap           0.5       0.4 GB
power grid          0.9       0.4 GB
global placement    22.3      1.7 GB
scan stitch         0.6       0.4 GB
detailed placement  33.3      1.6 GB
timing, both modes  2.9       0.8 GB
==================  ========  ===========

Not run
-------

The clock tree, routing, hold at FF and the early sign-off run on this
placement were not part of this run.
