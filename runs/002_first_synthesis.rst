002 First synthesis at CORES = 6
================================

This is the first synthesis of the whole RTL, as committed at e64d153, at
CORES = 6 and the slow corner, with the settings of ``tools/synth.tcl`` (kept
registers, same polarity, inferred clock gates, units kept apart). It took
56 s and 1.1 GB on four threads.

===================  =======  ========  ========  ==============
unit                 cells    flops     area um2  plan (cells)
===================  =======  ========  ========  ==============
fec_deinterleaver    2,041    525       6,374.1   1,500
fec_crossbar         3,176    1,565     580.5     2,000
ldpc_core (6)        103,434  25,644    79,430.2  66,000
erasure_marker       2,269    293       299.5     3,600
rs_decoder           58,938   6,842     8,711.5   22,000
fec_registers        1,963    442       272.0     1,500
top                  46       5         6.4
total                171,867  35,316    95,674.2  97,000
===================  =======  ========  ========  ==============

The area includes the macros (72,142.4 um²), so the standard cells take
23,531.8 um². Synthesis also inferred 2,147 clock gates. No SLVT cell and no
barred flop is in the netlist.

The count is 1.8 times the plan. ldpc_core comes to 17,239 cells a core
against 11,000, and rs_decoder to 58,938 against 22,000. The total lies above
the limits' ceiling of 170,000 cells and far above the 110,000 cells at which
a whole sign-off run fits this machine, so CORES or the two units must shrink
before sign-off.

Synthesis missed the clock by its own estimate:

.. code-block:: none

   [FLOW-040] 171867 cells, 35316 of them registers, area 95674.2; the clock of 741 ps is missed by 354 ps
   [FLOW-046] the latest path runs from u_rs/u_readout.list_2$_DFF_P_/QN to u_rs/u_corrections.mask[62]$_DFF_P_/D

A miss that large makes synthesis aim at what is in reach for the whole
clock, so the other units were built against a looser clock than 740.7 ps.
The path is the RS decoder's readout select into the correction mask, which
is reported to its RTL. The counts of the other units may fall a little once
it is mended.

The count script stops on a cell that the libraries do not list. It was seen
to fail on a copy of a netlist with one flop renamed to a size that the kit
lacks (``cells without a Liberty area: DFFHQNx9_ASAP7_75t_L``).

Without ``set_register_policy keep`` and ``set_keep_registers`` a trial
synthesis of a slightly earlier working tree gave 162,998 cells. The two
builds are not of the same text, so the difference is only a rough measure
of what the policy costs.
