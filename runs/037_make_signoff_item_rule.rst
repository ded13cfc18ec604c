037 make signoff with the summary judged item by item
=====================================================

The summary of ``make signoff`` counted a failed own check as a listed
miss whenever a row of ``signoff/pending`` carried the check's name, so
the slow-model row excused any failure of the views check. This run
judges all three levels again with the mended summary. Layout, timing,
power and drop figures rest on the abstract SRAM models and are
estimates.

Cause and fix
-------------

``listed_rows()`` in ``flow/signoff_summary.py`` at ``f9f8ab8`` matched a
row to a step by the check's name alone (the key equal to the check's
name, or starting with it and ``_``). A failed views check then counted
as the slow model's listed miss whatever failed in it, and only the row's
text was printed, none of the log's own lines. A made-up log of
``seedsnipe_fec`` with 12 abstract pins differing and the fast model 5.3
ps out, the slow model passing, ended ``OPEN`` with exit 0, and so did
logs that held only an error of the flat timing session. The stale-row
rule used the same match. Run 036's verdict stands, because its record
quotes only slow-model differences.

Since ``07e03d8`` the summary judges an own check by its items. The
views check has three, each with one verdict line in its log: ``lef
pins``, ``liberty ports`` of the slow model and of the fast model. A
failed step is a listed miss only when every item has exactly one verdict
line and each failed item is named by a row (``views_check_liberty_slow``
names the slow model). The failing lines and their figures are printed
beside the row. A failed item that no row names, an item without its
verdict line, a failure with every item passing, a passing step with a
failed item, a row that names no item and a row whose item passed at
every level end the run ``FAIL``. No limit, check or layout changed.

``make signoff-summary-check`` runs the summary on eight made-up verdict
folders in ``tests/cases/signoff_summary``, with the levels and checks of
``make signoff``. It passes on the mended summary. On the summary of
``f9f8ab8`` (``make signoff-summary-check-bad``) it fails on seven of the
eight, among them the abstract and fast-model case and the no-comparison
case, both ended ``OPEN`` with exit 0:

.. code-block:: none

   lef_and_fast: FAIL, exit 0, expected 1; last line 'make signoff: OPEN, not signed off: 3 failures, each a miss that signoff/pending lists, over 3 levels', expected 'make signoff: FAIL...'
   no_comparison: FAIL, exit 0, expected 1; last line 'make signoff: OPEN, not signed off: 3 failures, each a miss that signoff/pending lists, over 3 levels', expected 'make signoff: FAIL...'
   not_run: PASS, exit 1, make signoff: FAIL, not signed off: 1 failures that signoff/pending does not list and 3 listed misses, over 3 levels
   signoff summary check: FAIL, 7 of 8 cases

Both targets run in CI.

The run
-------

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of
``07e03d8`` beside the lock, with an empty build folder and an empty HOME,
from 13:01 UTC, and ended at 17:16 UTC after 4 h 15 min with exit 0 and
the verdict ``OPEN``. CI ran on another clean clone of ``07e03d8`` beside
it from 14:20. At most 34.6 GB was in use on the machine, CI included.

=============================  ==========  ==========  ================
step                           started     ended       verdict
=============================  ==========  ==========  ================
seedsnipe_fec build            13:01       13:06       PASS
seedsnipe_fec_c6 build         13:01       13:09       PASS
seedsnipe_fec sign-off         13:06       14:17       SIGNOFF PASS
seedsnipe_fec own checks       13:09       13:16       slow model fails
seedsnipe_fec_c6 own checks    13:16       13:26       slow model fails
ECO build                      13:26       13:32       PASS
ECO own checks                 13:32       13:43       slow model fails
seedsnipe_fec_c6 sign-off      14:17       15:48       SIGNOFF PASS
ECO sign-off                   15:48       17:16       SIGNOFF PASS
=============================  ==========  ==========  ================

The sign-off command passed 29 checks on ``seedsnipe_fec`` and on
``seedsnipe_fec_c6`` and 30 on the ECO build, lock and frozen among them.
``--record`` wrote every figure of ``runs/signoff.csv`` exactly as run 036
had, so the file is unchanged: setup +25.1, +18.2 and +18.2 ps, hold +8.2,
+5.9 and +5.9 ps, static drop 2.55%, 2.46% and 2.46% on the worse rail,
port skew 34.0 and 24.8 ps on the two base levels, mutants 29 of 30 and 19
of 20 at each level.

Every own check passed at every level but the views check. In it the
abstract and the fast model passed at every level, and the slow model
failed on the arcs of run 036, so each failure is the listed miss:

.. code-block:: none

   seedsnipe_fec_c6_bypass    views-check            FAIL  listed miss: liberty_slow
                                                     liberty ports: FAIL, slow: differences 3, first: check arc s_axi_wstrb[1] cfg_clk rise setup fall: model -64.55 ps, flat -65.79 ps, +1.24 ps over 1.0 ps
                                                       check arc s_axi_wstrb[1] cfg_clk rise setup fall: model -64.55 ps, flat -65.79 ps, +1.24 ps over 1.0 ps
                                                       check arc s_axi_wstrb[2] cfg_clk rise setup fall: model -60.14 ps, flat -61.65 ps, +1.51 ps over 1.0 ps
                                                       check arc s_axi_wstrb[3] cfg_clk rise setup fall: model -60.08 ps, flat -61.58 ps, +1.50 ps over 1.0 ps
                                                     listed by signoff/pending views_check_liberty_slow: tool: the slow timing model holds ...
   make signoff: OPEN, not signed off: 3 failures, each a miss that signoff/pending lists, over 3 levels

=================  ==============  ==============  ==============
views check item   CORES = 3       CORES = 6 base  ECO build
=================  ==============  ==============  ==============
lef pins           PASS            PASS            PASS
slow model         10 arcs over,   4 arcs over,    3 arcs over,
                   +1.99 ps worst  +1.66 ps worst  +1.51 ps worst
fast model         0.86 ps worst   0.96 ps worst   0.94 ps worst
=================  ==============  ==============  ==============

The other own checks gave the figures of run 036 (idle power ratio 4.33%,
2.85% and 2.86%, clock insertion means 387.4, 481.6 and 481.6 ps).

CI
--

CI on a clean clone of ``07e03d8`` with an empty HOME passed in 41 min
59 s beside the sign-off run, the summary check and its bad input among
its steps. The CORES = 3 lane took 22 min, the CORES = 6 lane 31 min and the
ECO lane after it 10 min.

Not run or not met
------------------

- The slow model's comparison in the views check at every level, so the
  design is not signed off.
- The summary judges items of the views check alone. Every other own check
  has no row in ``signoff/pending``, so any failure of one ends the run
  ``FAIL``.
- The run was made on this machine only, once.
