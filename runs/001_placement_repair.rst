001 Placement of the landed units
=================================

This run took the units that had landed (deinterleaver, crossbar, six cores,
erasure marker, registers and top, with ldpc_core at commit d7bb3d4) through
``make place`` at CORES = 6. The RS decoder had not landed, so a stub in the
build folder stood in for it, holding only output registers and the two RS
buffer wrappers, so that all 48 macros could be placed. The stub is not part
of the repository, and no figure of the RS decoder comes from this run.

Synthesis gave 116,629 cells (24,817 flops), of which ldpc_core takes 106,662,
or 17,777 a core against the plan's 11,000. The floorplan derived a core of
362.88 x 408.24 um at 61.3% utilization.

Setup at placement
------------------

The first pass ended with design repair and legalization after the
timing-driven global placement, as the placer's own repair had left it.

.. code-block:: none

   wns max -109.9
   tns max -9652.6
   gen_core[3].u_core  205 endpoints  -109.9  u_control.first_busy -> gen_path[1].u_lane.rotated[118]

The worst path leaves the control flop ``first_busy`` through eight levels of
buffers and inverters (257 ps) that fan it out to the bypass select of the
lane rotators, then passes an OA33x2 and an OAI22x1, both RVT, driving 15 fF
and 9 fF with slews of 107 ps and 183 ps. The placer sizes cells only twice
during global placement, so weak cells on heavy loads stay.

We added setup repair on the placement estimate after the first legalization,
followed by a second legalization and placement improvement. Repair resized
29,226 cells (21,489 of them to another threshold), swapped pins on 166 and
rebuilt 618 cones of logic, in 15 s.

==========================  ============  ==========
figure                      before        after
==========================  ============  ==========
WNS, setup                  -109.9 ps     +17.1 ps
TNS, setup                  -9,652.6 ps   0
failing setup endpoints     419           0
worst hold (ideal clocks)   +4.8 ps       0.0 ps
==========================  ============  ==========

The fan-out of ``first_busy`` in ldpc_control is reported to the core's RTL.
A copy of the select for each lane would remove most of the buffer tree
before the clock tree adds its skew.

Constraints against the early sign-off run
------------------------------------------

The early sign-off run on this placement judged the constraints in both
modes. It failed the sdc check twice:

.. code-block:: none

   fail derate/func: fakeram7_64x256 -early -cell_check, fakeregfile_128x64 -early -cell_check: the derate helps, by 10%
   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns

An early derate of 0.90 on the macros' timing checks shortened their hold
requirement. The macros' checks now carry 1.10 in both directions. The
second failure is open: the scan ports need a budget in functional mode to
pass the constrained check (a port without a delay fails there, as a trial
with false paths on them showed), while the limits give scan ports a budget
in shift mode only. A func entry for ``scan_in*`` and ``scan_out*`` in the
sign-off configuration is needed.

Checks seen to fail
-------------------

- The floorplan stopped with ``placed 46 of 48 macros`` on an earlier stand-in
  netlist whose RS buffer names lay outside ``u_rs``.
- A stage whose input file is missing stops at its stamp, because the hash of
  a missing file fails.

Not run
-------

The RS decoder, the clock tree, hold with real clocks, routing and the shift
mode's timing were not part of this run. The chains were stitched by the scan
hooks, which were in the repository.
