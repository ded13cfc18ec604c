006 Clock tree and global route
===============================

The netlist of run 004 (whole RTL at 2c2444a, 177,167 placed cells) went
through ``make cts`` and ``make global_route``. Both stages load the SS and FF
views in one session, so that repair sees setup at SS and hold at FF together.
Figures use the abstract SRAM models and are estimates.

Clock tree
----------

The ten root gates are placed in two rows of five at the die centre before the
tree is built. The 50 macro clock pins are taken off the tree, and the tree is
built with LVT buffers (BUFx8 to BUFx16f), M5 wire values for the estimate, a
skew bound of 30 ps and a double width and spacing rule on M5 and M6 for the
398 nets that reach no register.

.. code-block:: none

   Clock net "core_clk" has 34955 sinks.
   Latency 435.9 - 456.0 ps, skew 20.1 ps, largest slew at a register 45.1 ps, wire 69322 um
   core_clk reaches a clock gate or divider 328.6 ps before its last register.
   Clock net "cfg_clk" has 368 sinks.
   Latency 133.9 - 137.6 ps, skew 3.7 ps, largest slew at a register 19.7 ps, wire 573 um
   cfg_clk root buffers 12, mean arrival core 447.9 cfg 438.1

The insertion delay is about 150 ps over the target of 300 ps. Most of it lies
below the root gates, whose branches run up to 190 um from the die centre to
the West column and the tile corners.

The cfg_clk tree came out 300 ps ahead of the core tree. That cost a hold miss
of 260 ps on the paths from the register block's cfg_clk side into the core
domain, so 12 buffers were put at the cfg_clk root until the mean arrivals met
within 10 ps.

Bank clock offset
-----------------

Each bank is hung on its own branch through a BUFx12f of its own beside the
clock pin. The tap is the buffer output of the branch whose arrival at the pin,
timed with the buffer in place, lies closest to 80 ps ahead of the branch's mean
register arrival. The first version picked the tap by its own arrival and
charged little for distance. It chose far taps, the unbuffered wire made the
banks up to 100 ps late, and hold repair then filled the channels.

==========================================  ==============  =================
tap choice                                  hold buffers    worst bank offset
                                            after the tree  at SS
==========================================  ==============  =================
arrival at the tap, 1 ps/um wire charge     21,025          about -100 ps
arrival at the pin with its own buffer      6,271           -13.4 ps
==========================================  ==============  =================

The offset now averages 55.5 ps at SS over the 50 pins (from -13.4 to
+97.3 ps, listed in ``macro_clock_taps.txt``). The four deinterleaver banks
remain 10 to 13 ps late, because their branch reaches the West column only near
its leaves, and no tap gives them an early clock. The DR-7 aim of 45 ps at FF is
therefore met by none of the deinterleaver banks and not checked at FF for the
others (the file lists the FF arrival at each pin, but no FF register mean).

Timing
------

After the tree the timing is read again in a fresh session from each mode's own
constraints, with placement parasitics. After global route it is read in the
stage's own session from the global routes, in func mode only.

=============  ======  ==========  ==========  ==========  ==========
stage          corner  setup WNS   setup TNS   hold worst  hold TNS
=============  ======  ==========  ==========  ==========  ==========
clock tree     SS      -109.8 ps   -706.3 ps   +5.4 ps     0
clock tree     FF      +205.1 ps   0           -42.8 ps    -23,364.7
global route   SS      -107.6 ps   -1,446.4    +17.9 ps    0
global route   FF      +219.2 ps   0           -6.1 ps     -9.5
=============  ======  ==========  ==========  ==========  ==========

Shift mode after the tree: hold +5.4 ps at SS and -42.8 ps at FF, setup
met. The hold misses at FF after the tree are at the deinterleaver's bank 1
inputs. The repair in the clock tree stage had reached its margin of 10 ps in
the same session, and we have not found why the fresh session differs. Repair on
the global routes brought the FF hold to -6.1 ps.

.. code-block:: none

   -107.6 u_rs.u_corrections.active_list$_SDFFE_PP0P_ -> u_clock_gate_rs.u_icg
    -38.8 u_rs.u_chien.even_q[16]$_DFF_P_ -> u_rs.u_chien.budget[4]$_DFFE_PP_
    -32.3 core_rst_q$_DFF_P_ -> gen_core[3].u_clock_gate.u_icg
    -31.0 u_rs.u_key_equation.step_select[5]$_DFFE_PP_ -> u_rs.u_key_equation.delta_next[3]$_DFFE_PP_

The worst setup paths end at root gate enables. A root gate at the die centre
receives its clock about 330 ps before the registers that drive its enable, so
every enable path loses that much of the period. The RS decoder's enable
(from ``active_list``) and the core gates' reset term from ``core_rst_q`` fail by
this. Layout cannot recover it with the gates at the clock root. The enable has
to come from a register that is clocked early, or one cycle ahead in the RTL.
The other failing paths lie inside the RS decoder's search and key equation.

Global route
------------

Signal routing uses M1 to M7, and the trunk nets M5 and M6. The capacity cuts
are 0.5 on M1, 0.4 on M2 and 0.1 on M3 to M7. A first cut of 0.2 on M3 to M7
left 20 edges over, all horizontal at the spine, with the upper layers under a
fifth used. Antenna checks found no violation before or after repair.

.. code-block:: none

   M1    181327    29325   16.17%
   M2   1726123   331342   19.20%
   M3   3615593   936751   25.91%
   M4   2684355   649458   24.19%
   M5   4506192   563591   12.51%
   M6   3237348   541370   16.72%
   M7   3699624   499534   13.50%
   1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   Tightest area (18.2, 185.8) (20.5, 188.1) um: 120% of what detailed routing can fill

The stage stops with an error on any edge over capacity, and it did so here
with one horizontal edge at (201.2, 229.1) um, by one track at the spine
centre where the clock trunks meet. With other cuts the last edge moved to the
West channel at the spine mouths, at the corners of deinterleaver banks 0 and 2
(x = 17 to 19 um), where the read bus of the lower and upper banks turns into
the spine. There the router reports 120% of what detailed routing can fill.
This is a floorplan matter (a wider West channel, or room between the banks'
inner edges and the spine), not one of the cuts.

=======================  =========  ==========
cuts M1 / M2 / M3-M7     edges over  where
=======================  =========  ==========
0.5 / 0.4 / 0.2          47         spine, after the incremental update
0.5 / 0.4 / 0.1          1          spine centre
0.4 / 0.4 / 0.1          1          West channel, bank 2 corner
0.6 / 0.4 / 0.1          1          West channel, bank 0 corner
0.5 / 0.4 / 0.05         1          West channel, bank 2 corner
0.5 / 0.35 / 0.1         2          West channel, bank 0 corner
=======================  =========  ==========

The overflow check was seen to fail, so detailed routing was not started.

Size and run time
-----------------

=============  =======  ========  ============  ======  ===========
stage          cells    area um2  hold buffers  wall s  peak memory
=============  =======  ========  ============  ======  ===========
placed         177,167  100,699   0             --      --
clock tree     185,566  101,804   6,271         84.5    2.5 GB
global route   188,331  102,031   8,995         29.5    2.9 GB
=============  =======  ========  ============  ======  ===========

Not run
-------

- Detailed routing, fill, the final views and extraction were not run, because
  global route ended with one edge over capacity.
- Port register arrivals against the mean (within 30 ps) and clock skew between
  branches were not measured. The timer's own figure is 89.9 ps between
  any two core_clk registers, derates included.
- Shift mode was not timed on the global routes.
- The equivalence check of the netlist after global route (``make proof``
  with ``PROOF_NETLIST`` set to that netlist) was still searching at 1,380 s
  of its 2,400 s budget when this record was written, so there is no verdict.
  A trial on the synthesis netlist in mode replace ended with no answer
  (exit 2): 254 inferred clock gates had no partner and no reset was named.
  The job now names both resets (mode reset, 8 cycles) and reads library clock
  gates as enables, which the pass line will list as relaxations.
