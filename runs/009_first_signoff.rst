009 First whole sign-off run
============================

The final database of run 008 (flow at d53e639, RTL of ee235b7, CORES = 3)
went through a whole ``signoff run signoff/seedsnipe_fec.toml -j 4``, with
the GDS merged by ``make views`` and the supply fed at the 297 points of the
bump plan. It took 81 minutes. Figures rest on the abstract SRAM models and
are estimates.

.. code-block:: none

   FAIL  structure    5 of 6 items passed, 75 s
   PASS  placement    4 of 4 items passed, 482 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  equiv        6 of 6 items passed, 859 s
   FAIL  electrical   10 of 13 items passed, 1450 s
   FAIL  slack        34 of 36 items passed, 1458 s
   PASS  coverage     6 of 6 items passed, 2365 s
   PASS  power        4 of 4 items passed, 2500 s
   FAIL  ir           0 of 2 items passed, 2790 s
   PASS  routing      6 of 6 items passed, 3158 s
   PASS  gatesim      22 of 22 items passed, 3222 s
   FAIL  drc          3 of 4 items passed, 4718 s
   FAIL  mutants      3 of 4 items passed, 4840 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL seedsnipe_fec (not signed off): 22 passed; failed: mutants,
   structure, ir, drc, slack, electrical, record

Lock, size, design, crossings, grid, macros, parasitics, corners, bench,
exceptions, constrained, clocks, sdc, rtl and goals passed as well. The
figures of the run were setup slack +14.6 ps and hold slack -0.2 ps, 108,120
synthesized cells, a core of 93,079 um² and 251.9 mW in the sustained run.

Misses and what followed
------------------------

- structure: 30 AXI inputs are never read (the byte offset of both addresses
  and the bits of s_axi_wdata that CONTROL does not hold). They are listed
  under ``[[allow]]`` with that reason.
- electrical: 42 pins over the 0.32 ns slew limit at SS, on scan enable pins
  of core lane registers and one repair buffer, in both modes, and 223 ports
  that meet logic with no buffer of their own. Placement now puts a buffer on
  every port, and each ECO round repairs slew 10% below the limit.
- slack: hold -0.2 ps at FF in both modes, on one deinterleaver bank write
  input. The marker repair of the ECO stage had routed 931 nets again after the
  last timing round. The ECO stage now times the design again after any marker
  repair.

  .. code-block:: none

     fail hold/func/FF: -0.000213 ns (at least 0),
       u_deinterleaver.in_data[167]$_DFFE_PP_/QN to
       u_deinterleaver.gen_bank[2].u_bank.u_macro/wd_in[57]

- ir: 6.74% on VDD at the odd RS buffer macro and 3.06% on VSS in the West
  channel, against 3%. Cells right under a bump already read 2.0% on average,
  and the drop grows little with the distance from the bump, so most of it
  lies in the stack from M1 to M8. The M7 links now stand at 10.8 um and the
  M5 straps over the register files at 2.7 um.

  .. code-block:: none

     fail drop/VDD: 6.7449 % (at most 3), 47.2 mV at u_rs.u_buffer_odd.u_macro (375.7, 20.232)
     fail drop/VSS: 3.0583 % (at most 3), 21.4 mV at hold36603 (24.003, 149.04)

- drc: five markers of V0.M1.AUX.3 (a V0 cut whose M1 is not exactly as wide
  as the cut), which stock blocks do not show, in 203 of the die's 1,014
  windows. They lie in the standard cell rows at (295.2, 12.5), (167.7,
  11.7), (218.2, 231.8), (248.2, 31.4) and (351.5, 124.9). The router adds M1
  to cell pins, and we take these to be its pin patches. Routing from M2 up,
  as the kit's own flow does, has not been tried.
- mutants: the bars were met (26 of 30, 14 of 20), and the check failed only
  on the pending row that no longer had a miss under it. The row was removed.
- record: no ``runs/signoff.csv`` existed. Run 010 records it.

Not run
-------

- The whole run was not repeated on the layout of run 010. The checks that
  its changes touch were run again there (run 010 record).
