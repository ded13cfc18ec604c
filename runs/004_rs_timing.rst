004 RS decoder placed timing
============================

The whole RTL at 2c2444a went through ``make place`` at CORES = 6, with
LATENCY_BASE = 250 as before. Only the RS decoder failed setup at the start
of the run, so only its RTL changed. Each change keeps the function
bit-exact and the output latency unchanged, and each passed the RS decoder
unit check (``tests/units/run_rs_decoder.sh``) and the top-level testbench
before it was committed.

Cause and fix
-------------

The key equation decoded its state into the operand selects of the 31
multipliers, so the decode and a fanout tree of about 310 loads per select
sat in front of the multiplier and the search load:

.. code-block:: none

   -63.2 u_rs.u_key_equation.state[0] -> u_rs.u_chien.omega_term[147]
   -37.9 u_rs.u_key_equation.state[1] -> u_rs.u_key_equation.lambda[158]

The selects are now one-hot flops loaded from the next state, in five
copies of at most 80 loads each. The step r is also kept one-hot, which
removes the 5-bit decode from the step to delta_next path (-29.7 ps).

The search compared each lane position with 544 and added up the roots
before comparing the total with L, so failed sat behind a compare, a
popcount, an adder and a second compare (-42.4 ps). Only the last search
cycle runs past position 543, so its lanes 4 and 5 are now masked by the
last-cycle flag. The root count now runs down from L, and the last cycle
compares its own count with what is left. The saturation of the root and
change counts never applies, because Lambda has at most L roots, and it was
replaced by assertions.

The framer formed the next candidate phase and its step in the cycle that
used them (-33.1 ps in one placement of this run). Both are now registered
ahead of the boundary, and an assertion checks that they are current when
the framer decides.

Results
-------

Timing is at SS in func mode on the placement estimate with ideal clocks.
It rests on the abstract SRAM models, so every figure here is an estimate.
The first column is the committed RTL before these changes (0229589), the
second is 2c2444a.

=============================  ==========  ==========
figure                         before      after
=============================  ==========  ==========
setup WNS                      -42.4 ps    -20.6 ps
setup TNS                      -2,841 ps   -115 ps
failing endpoints (all RS)     303         11
hold worst                     -4.5 ps     -3.1 ps
design area                    100,531     100,699
RS decoder cells (synthesis)   45,668      46,556
=============================  ==========  ==========

The remaining failing paths are all in the search:

.. code-block:: none

   -20.6 u_rs.u_chien.even_q[2] -> u_rs.u_chien.changes[2]
   -20.6 u_rs.u_chien.even_q[2] -> u_rs.u_chien.corrected[2]
    -8.5 u_rs.u_chien.even_q[40] -> u_rs.u_chien.failed
    -7.5 u_rs.u_chien.omega_term[192] -> u_rs.u_chien.omega_q[53]
    -5.0 u_rs.u_chien.even_q[40] -> u_rs.u_chien.budget[4]

Shift mode meets setup. The hold figure is the input port llr_start to
u_deinterleaver.in_start on ideal clocks, outside the RS decoder, in both
columns. The final overflow of global placement was 0.0994, and 177,167
standard cells were placed without taps.

The worst slack moves by up to 50 ps between placements of nearly the same
netlist. Intermediate placements of this run gave -31.7, 0.0, -37.1, -31.9
and -16.5 ps, so the -20.6 ps above is one sample and not a bound. The
constraints gained scan port budgets (2ba7f87) between the before and after
placements, which touches no RS decoder path.

Not run
-------

The clock tree, routing, hold repair and the sign-off checks other than the
top-level testbench were not run on this netlist. No gate-level simulation
or equivalence check was run for the changed modules.
