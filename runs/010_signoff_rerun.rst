010 Layout checks after the fixes of run 009
============================================

The flow at 2447a88 (RTL of ee235b7, CORES = 3) was built from synthesis to
the hand-off views in a build folder of its own and then took the place of
run 009's build. Its changes against run 008 are a buffer on every port at
placement, slew repair in every ECO round, M7 links at 10.8 um and M5 straps
at 2.7 um over the register files, and a timing check after every marker
repair. The outline and the bump plan did not change. The checks that these
changes touch were run with ``--only structure,slack,electrical,power,ir,
drc,placement,routing,macros,grid --record -j 2``. Figures rest on the
abstract SRAM models and are estimates.

Flow
----

======================  ========  ========  ==============
stage                   setup ps  hold ps   router markers
                        (SS)      (FF)
======================  ========  ========  ==============
detailed route          +8.2      -26.0     4
ECO round 1             +13.4     -7.8      0
ECO round 2             +13.4     +9.8      0
======================  ========  ========  ==============

The shift mode gave the same hold figures. Placement put 295 buffers on the
input ports. A CI run of 89db725 on a clean checkout, with the same flow,
read -7.8 ps of hold and no router marker after detailed routing, so that
stage does not repeat exactly at eight threads. Its ECO stage ended at the
same +13.4 ps and +9.8 ps.

Sign-off
--------

.. code-block:: none

   PASS  structure    7 of 7 items passed, 68 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  macros       11 of 11 items passed, 1139 s
   PASS  power        4 of 4 items passed, 1165 s
   FAIL  electrical   11 of 13 items passed, 1760 s
     fail slew/func/SS: 203 pins over; worst gen_core[0].u_core.gen_path[2].u_lane.rotated[50]$_DFF_P_/SE 0.3955 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1762 s
   FAIL  ir           1 of 2 items passed, 1939 s
     fail drop/VDD: 4.0393 % (at most 3), 28.3 mV at u_rs.u_buffer_odd.u_macro (375.7, 20.232)
   PASS  routing      6 of 6 items passed, 2622 s
   FAIL  drc          3 of 4 items passed, 5181 s
     fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (310.15, 240.17) in seedsnipe_fec; stock blocks have none
   SIGNOFF FAIL seedsnipe_fec (not signed off): 7 passed; failed: ir, drc, electrical

==========================  ================  ================
item                        run 009           run 010
==========================  ================  ================
setup slack, worst          +14.6 ps          +12.9 ps
hold slack, worst           -0.2 ps           +9.6 ps
unread inputs               30 not listed     30 listed
pins over the slew limit    42                203
ports without a buffer      223               0
IR drop VDD                 6.74%             4.04%
IR drop VSS                 3.06%             within 3%
V0.M1.AUX.3 markers         5                 1
==========================  ================  ================

The deck again sampled 203 of the 1,014 windows, so the count of V0.M1.AUX.3
markers is a sample and not the whole die. The run wrote its figures to
``runs/signoff.csv`` (``--record``).

Every pin over the slew limit is a scan enable pin of a decoder core lane
register, or one of their tree buffers. The stitch stage builds the scan_en
tree 24 loads to a BUFx4 in the order of its load list, so a buffer can
drive loads far apart, and the repair of the flow does not touch scan_en,
which the func constraints hold by case analysis. The tree should be built
by location, or repaired in a session of the shift constraints.

The VDD drop at the odd RS buffer fell from 6.74% to 4.04% but still misses
3%. That macro stands in the South-East corner of the lower strip, where the
nearest bump is about 10 um away and the register file takes 0.8 mW on a
8.36 um footprint.

Not run
-------

- The function, logic, LVS, timing-mode, bench and mutant checks were not
  repeated here. They passed in run 009 on the same RTL, and CI runs the
  function checks, the equivalence proofs and early sign-off on every landing.
