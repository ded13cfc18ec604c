036 make signoff of every level
===============================

``make signoff`` now builds and judges every level of the repository from
a clean checkout, as the specification's sign-off rule asks: the CORES = 3
design ``seedsnipe_fec``, the CORES = 6 design ``seedsnipe_fec_c6`` and its
functional ECO ``seedsnipe_fec_c6_bypass``. Layout, timing, power and drop
figures rest on the abstract SRAM models and are estimates.

Cause and fix
-------------

A clean checkout of ``976d033`` ran ``make signoff`` on two machines, and
both ended with status 2. The target judged only the level of ``CORES``
(CORES = 3 by default), so ``seedsnipe_fec_c6`` and
``seedsnipe_fec_c6_bypass``, whose figures ``runs/signoff.csv`` holds, were
not judged at all. It printed the whole output of every own check, so the
lines that the bad-input checks must print (the broken copy of the scan
shift, the rejected inputs of the latency bound) stood beside the real
verdicts, and the one failure, the views check, could only be found by
reading make's error lines:

.. code-block:: none

   scan shift: FAIL
   scan shift: the broken copy failed on chain 7 alone, as expected
   base: cores 6  gaps       FAIL: PARAMS gives L 466, want 465
   make[1]: Target 'own-checks' not remade because of errors.
   make: *** [signoff.mk:15: signoff] Error 1

Since ``5298fa3`` the target runs nine steps: a build, the sign-off command
and the own checks of each level. The three sign-off commands take up to
40 GB each and run one after the other. The builds and the own checks run
beside them in a second job. Each step writes its output to
``build/signoff_logs/LEVEL.STEP.log`` and prints one verdict line.
``flow/signoff_summary.py`` then lists every step of every level. A failed
step that a row of ``signoff/pending`` lists is shown as a listed miss with
the row's text and figures, and the run ends ``OPEN`` (exit 0), as the
sign-off command does with its own pending rows. Any other failure, a step
without a verdict, or a pending row whose check passed at every level ends
it ``FAIL`` (exit 1). The summary was run on three made-up verdict folders
before the run: all passing with the views row listed (``FAIL``, a stale
row), the views check failing (``OPEN``), and a missing build verdict with
an unlisted scan shift failure (``FAIL``).

The run
-------

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of
``5298fa3`` beside the lock, with an empty build folder and an empty HOME,
from 06:14 UTC, and ended at 11:00 UTC after 4 h 46 min with the summary
below and exit 0. CI ran on another clean clone beside it from 07:37.

=============================  ==========  ==========  ================
step                           started     ended       verdict
=============================  ==========  ==========  ================
seedsnipe_fec build            06:14       06:18       PASS
seedsnipe_fec_c6 build         06:14       06:22       PASS
seedsnipe_fec sign-off         06:18       07:35       SIGNOFF PASS
seedsnipe_fec own checks       06:22       06:28       views check fails
seedsnipe_fec_c6 own checks    06:28       06:40       views check fails
ECO build                      06:40       06:46       PASS
ECO own checks                 06:46       06:57       views check fails
seedsnipe_fec_c6 sign-off      07:35       09:17       SIGNOFF PASS
ECO sign-off                   09:17       11:00       SIGNOFF PASS
=============================  ==========  ==========  ================

At most 37.4 GB was in use on the machine, CI included. The sign-off
command's figures:

=======================  ================  ================  =================
figure                   seedsnipe_fec     seedsnipe_fec_c6  ECO build
=======================  ================  ================  =================
checks passed            29                29                30
setup, func, SS          +25.1 ps          +18.2 ps          +18.2 ps
hold, func and shift FF  +8.2 ps           +5.9 ps           +5.9 ps
static drop VDD, VSS     2.55%, 2.49%      2.46%, 2.37%      2.46%, 2.37%
port skew core_clk       34.0 ps           24.8 ps           24.1 ps
worst slew, SS           279 ps            265 ps            268 ps
mutants                  29/30, 19/20      29/30, 19/20      29/30, 19/20
cells after synthesis    85,360            140,297           140,382
=======================  ================  ================  =================

``--record`` wrote the figures of each level to ``runs/signoff.csv``. Those
of ``seedsnipe_fec`` and of the ECO build came out as run 035 recorded them. Those of
``seedsnipe_fec_c6`` were still those of release 2.0 (run 032) and are now
those of its 2.2 layout: setup +17.4 ps before and +18.2 ps now, hold +4.6
and +5.9 ps, 140,161 and 140,297 cells, 409.1 and 411.4 mW, the max-delay
figure 2.2221 and 0.7407 ns.

Own checks
----------

Every own check passed at every level but one, the views check's
comparison of the slow timing model with flat timing:

.. code-block:: none

   seedsnipe_fec     liberty ports: FAIL, slow: differences 10, first: check arc s_axi_awaddr[10] cfg_clk rise setup rise: model 24.04 ps, flat 22.32 ps, +1.72 ps over 1.0 ps
   seedsnipe_fec_c6  liberty ports: FAIL, slow: differences 4, first: check arc s_axi_awaddr[9] cfg_clk rise setup rise: model -60.58 ps, flat -62.24 ps, +1.66 ps over 1.0 ps
   ECO build         liberty ports: FAIL, slow: differences 3, first: check arc s_axi_wstrb[1] cfg_clk rise setup fall: model -64.55 ps, flat -65.79 ps, +1.24 ps over 1.0 ps

At CORES = 3 and on the ECO build these are the arcs of run 035. On
``seedsnipe_fec_c6`` the four arcs are ``s_axi_awaddr[9]`` +1.66,
``s_axi_wstrb[3]`` +1.50, ``[2]`` +1.49 and ``[1]`` +1.30 ps. The fast
models are within 1.0 ps at every level (0.86, 0.96 and 0.94 ps). The
figures of the other checks:

=========================  ================  ================  ================
own check                  seedsnipe_fec     seedsnipe_fec_c6  ECO build
=========================  ================  ================  ================
chains, flops              16, 17,256        16, 31,254        16, 31,258
lockup latches             7                 10                10
scan shift                 all 16 chains     all 16 chains     all 16 chains
SLVT share                 0%                0%                0%
port latency               5 and 5           5 and 5           5 and 5
idle power ratio           4.33%             2.85%             2.86%
clock insertion, mean      387.4 ps          481.6 ps          481.6 ps
skew between branches      60.0 ps           43.4 ps           43.0 ps
hold buffers               2,932             3,253             3,253
latency bound              44 runs           44 runs           15 runs
=========================  ================  ================  ================

The model writer was tried once more as a stand-in: OpenROAD's
``write_timing_model``, in a session that read the kit's LEFs, the final
DEF of CORES = 3, the SS libraries, ``build/views/seedsnipe_fec_model.sdc``
with ``::clock_tree_built`` set, propagated clocks and the slow SPEF of the
views. It gave the same worst setup slack (+25.4 ps against +25.3 ps), but
its model holds scalar setup and hold tables, no early delays and no pulse
width or period arcs, and 8.0 ps of setup for ``s_axi_awaddr[8]`` against
43.1 ps flat, so it cannot stand in. The row in ``signoff/pending`` now
holds the CORES = 6 figures and this trial.

Summary
-------

.. code-block:: none

   seedsnipe_fec              build                  PASS
   seedsnipe_fec              signoff                PASS  SIGNOFF PASS seedsnipe_fec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ...
   seedsnipe_fec              views-check            FAIL  listed miss, signoff/pending views_check_liberty_slow
   ...
   seedsnipe_fec_c6           signoff                PASS  SIGNOFF PASS seedsnipe_fec_c6: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ...
   seedsnipe_fec_c6           views-check            FAIL  listed miss, signoff/pending views_check_liberty_slow
   ...
   seedsnipe_fec_c6_bypass    signoff                PASS  SIGNOFF PASS seedsnipe_fec_c6_bypass: 30 passed; not applicable: antenna, levels, faults, record
   ...
   seedsnipe_fec_c6_bypass    views-check            FAIL  listed miss, signoff/pending views_check_liberty_slow
   ...
   make signoff: OPEN, not signed off: 3 failures, each a miss that signoff/pending lists, over 3 levels

CI
--

CI on a clean clone of ``5298fa3`` with an empty HOME passed in 46 min 6 s
beside the sign-off run. The CORES = 3 lane took 23 min, the CORES = 6 lane
33 min and the ECO lane after it 12 min.

Not run or not met
------------------

- The views check at every level, so the design is not signed off.
- The own checks ran once at each level. No second machine was used.
