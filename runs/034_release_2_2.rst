034 Release 2.2 (cfg reset entry)
=================================

Release 2.2 mends the AXI port's reset entry in ``rtl/`` (design review
RE-1), lays both levels out again from the changed RTL, runs the functional
ECO of release 2.1 again on the new CORES = 6 layout. ``seedsnipe_fec`` is
signed off. ``seedsnipe_fec_c6_bypass`` failed one check in its whole run,
whose cause was mended and checked in a partial run, and its next whole run
is open. Layout, timing, power and
drop figures rest on the abstract SRAM models and are estimates.

The fault
---------

cfg_rst_n falls between cfg_clk edges F - 1 and F. The write ready flop is
loaded with write_start and s_axi_arready with the inverse of the next read
response valid, one cycle ahead, from logic that does not see the reset.
cfg_rst (the second stage of u_cfg_rst_sync) is high from the cycle after
F + 1. A write whose valids rise after F, or a read whose arvalid rises
after F + 1, therefore closes its handshake at F + 2, the edge at which
cfg_rst clears s_axi_bvalid, s_axi_rvalid and CONTROL. The write is lost,
no response comes, and a master that is not reset waits for ever.

The mend and why it covers one channel
--------------------------------------

``u_cfg_rst_core_sync`` takes cfg_rst_n into core_clk. Its second stage takes
the low pin at core_clk edge F or one core_clk cycle later, whatever the
pin's phase, and its inverted output cfg_rst_early clears the write ready's
next state, so the write ready is loaded low at F + 1. At reset exit it
falls before cfg_rst, so the first handshake stays at E + 3 and CONTROL,
the counters and the counting rule keep their timing. ``constraints/func.sdc``
bounds the pin to the new first stage by one core_clk period.

The same term on s_axi_arready made both locked top-level testbenches fail
in their reset sweep, 24 errors each:

.. code-block:: none

   FAIL  bench        14 of 15 items passed, 176 s
           fail run/test=resets: BENCH FAIL with 24 errors, after: ERROR at 4910000 ps,
           core edge 6635: s_axi_arready is not the inverse of a waiting read response

Their AXI monitor counts the port as in reset only from edge F + 3 and checks
at F + 2 that s_axi_arready is the inverse of a waiting read response. It
also wants every ready and valid low from F + 3. A read whose handshake
closes at F + 2 can therefore be neither refused nor answered without
failing the fixed testbenches, and a registered ready cannot know at F + 1
that arvalid will rise after it. The read channel keeps its rule, and a read
started in the cycle after F + 1 still gets no response. The interface
states it, and the integration notes ask for an idle read channel at cfg
reset. With the write term alone both locked benches pass (15 of 15 and 16
of 16 items), and so does the patched bench of the ECO build (16 of 16).

The reset entry bench
---------------------

``tests/units/tb_cfg_reset_entry.sv`` sweeps 240 cfg resets over six phases
of the falling pin with a master that is not reset. Its write verdict
passes. Its read verdict fails with exactly the expected errors, which
``make reset-entry`` holds as the listed miss:

.. code-block:: none

   SUMMARY   W F-1     W F   W F+1   R F-1     R F   R F+1   B F+2   R F+2  B drop  R drop   W E+3   R E+3
   SUMMARY       6       6       6       6       6       6       0       6       6       8      12       2
   MISS read channel: 36 read handshakes at F + 2 without a response (listed)

On the RTL without the write ready's term (``make reset-entry-bad``) the
write verdict fails with six write handshakes at F + 2 in every phase, each
without its bvalid, and CONTROL reads 0x122 where the write of 0x107 should
have held. The register unit's bench passes its ten random runs and its
saturation run with cfg_rst_early driven one cfg_clk cycle ahead of cfg_rst,
and fails seed 1 without the term.

The functional ECO on the new layout
------------------------------------

The plan of release 2.1 stopped on the new CORES = 6 database:

.. code-block:: none

   select group u_rs.u_readout.dec_data[*: remap31064 also feeds ['u_rs.u_readout.send_corrected$_SDFF_PP0_']

On another hash seed it stopped earlier, with no database net of the
select's function. Timing repair had restructured the mask select into two
copies, ``net11359`` (37 of the 80 data loads) and ``u_rs.u_readout._1004_``
(43), each an OR of an AND with the NOR net ``_0518_``, so no net common to
every cone had the select's function. ``_0518_`` differs from it only where
the AND term is 1, which 8 runs of 64 random words sometimes missed. Each
data register now takes the matching net in its own cone with the most
loads in the group, each chosen net gets its own gate, and the function
test walks the boundary in sorted order with 64 runs, so the plan is the
same on every hash seed. The stage then stopped at the dead-gate removal,
where a removed gate with two pins on one net destroyed that net twice; it
now takes each net once.

The first whole sign-off of the ECO build then failed equiv on one register:

.. code-block:: none

   FAIL  equiv        5 of 6 items passed, 1908 s
           fail registers: 1 of 31270 registers' next states differ from the synthesised netlist: u_registers.cfg_bypass_correct

The plan reuses a database net in a copied cone where synthesis built the
logic alike in both netlists and the database's gate of that name has the
same cell function. Timing repair had put an inverter and a buffer ahead of
``u_registers._2096_`` and changed that gate's loads to match, so its net
``_0659_`` is the complement of the synthesized one, and the copied cone of
cfg_bypass_correct took it as the reset term. The run was stopped. The plan
now also asks random simulation for the patched net's function before it
reuses a net: one net was refused, 119 cells added. The sign-off equiv check
(``--only equiv``) and the three own proofs of the ECO then passed, each
proof in about a minute. CI on ``77d6fdb`` had failed on the final netlist's
proof with no answer at its 600 s budget, from the same cause.

Sign-off
--------

Both levels were built with ``make`` from a clean clone of ``76aec0e``
beside the lock with an empty build folder, the CORES = 3 flow on 8 threads
beside the CORES = 6 flow on 6. The later commits up to the release change
the ECO stage's scripts, the ECO configuration and documents, none of the
files that the CORES = 3 flow or the CORES = 6 base reads, and the clone was
brought to them before each sign-off.

CORES = 3 (``seedsnipe_fec``), ``make signoff SIGNOFF_RECORD=--record`` at
``76aec0e``:

.. code-block:: none

   PASS  slack        36 of 36 items passed, 1603 s
           setup/func/SS 0.025182 ns, llr_valid to u_deinterleaver.in_data[205]$_DFFE_PP_/D
           hold/func/FF 0.009336 ns, u_marker.syndrome_sum[44] to u_marker.syndrome_hold[44]/SI
   PASS  ir           2 of 2 items passed, 2944 s
           drop/VDD 2.5429 % (at most 3), 17.8 mV at u_rs.u_buffer_odd.u_macro
           drop/VSS 2.483 % (at most 3), 17.4 mV at u_rs.u_buffer_even.u_macro
   PASS  clocks       16 of 16 items passed, 2596 s
           port_skew/func/SS/core_clk 0.033859 ns (at most 0.037035)
   PASS  mutants      3 of 3 items passed, 4198 s
   SIGNOFF PASS seedsnipe_fec: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable with ``--record``, which wrote the 20
figures of the level to ``runs/signoff.csv``. Mutants 28 of 30 and 19 of 20
with the three survivors of run 026, coverage 99.7% of lines and 99.3% of
branches, 85,871 cells as the size check counts them. ``make signoff`` took
1 h 28 min from the views to the last own check, with a largest process of
14.1 GB and at least 6.2 GiB of 47.2 GiB free while the CORES = 6 sign-off
and CI ran beside it.

Every own check passed but the slow timing model's tool row, now on four
AXI setup arcs (``s_axi_awaddr[6]`` +1.14, ``[7]`` +1.04, ``[8]`` +1.02,
``s_axi_wstrb[3]`` +1.05 ps against 1.0; the fast model within 0.70 ps):
floorplan 12 of 12, the chains (15 core chains of 1,125 or 1,126 flops and
chain 15 of 368), the scan shift through all 16 chains, the four-state reset
check, SLVT 0%, port latency 5 and 5 at every core, idle power 3.98%, the
latency bound at CORES = 3 to 6, the power sources and the LEF pins. The
clock tree's figures are in the README's table (insertion mean 385.5 ps,
65.4 ps between branches), the banks' early clock at FF from -13.8 ps at
the deinterleaver, 2,943 hold buffers.

CORES = 6 with the ECO (``seedsnipe_fec_c6_bypass``), ``make
functional-eco-signoff CORES=6 SIGNOFF_RECORD=--record`` at ``acd2ee5``:

.. code-block:: none

   PASS  frozen       7 of 7 items passed, 798 s
   PASS  equiv        6 of 6 items passed, 2016 s
   FAIL  electrical   11 of 13 items passed, 2426 s
           fail slew/func/SS: 3 pins over; worst load_slew54937/A 0.4417 ns (at most 0.32), feco_cell_21/B3 0.4323 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst load_slew54937/A 0.4417 ns (at most 0.32), feco_cell_21/B3 0.4323 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 2445 s
           setup/func/SS 0.010628 ns, llr_valid to u_deinterleaver.in_data[110]$_DFFE_PP_/D
           hold/func/FF 0.006553 ns
   PASS  ir           2 of 2 items passed, 3796 s
           drop/VDD 2.3306 %, drop/VSS 2.4573 %
   PASS  goals        cells_added 121 (at most 200), cells_moved 0, nets_rerouted 305 (at most 2000)
   SIGNOFF FAIL seedsnipe_fec_c6_bypass (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

Port skew 28.5 ps, mutants 28 of 30 and 19 of 20, coverage 99.7% and
99.4%, 406.4 mW at TT. The sign-off command took 1 h 56 min with CI beside
it, at least 6.5 GiB of 47.2 GiB free. The own checks that followed were
stopped after the port latency check (chains and floorplan 12 of 12, scan
shift, four-state, SLVT 0%, port latency 5 and 5 passed), because the stage
was being run again beside them.

The three pins are the CONTROL bit's crossing from the register block to
the readout's registered stage (RD-4). Its driver, a new INVx1 placed at the
centre of its pins, drove 336 um of wire. The stage's repair inserted
``load_slew54937``, but legalization with every base cell locked found no
free site near it and moved it 118.3 um (DPL-9537), and the stage's loop
judges the changed paths' slack and the router markers, not their slew.
``8f8fe71`` gives a new gate on a net over 60 um the x4 master of its
function before legalization. Three gates take it (336.2, 60.9 and
68.2 um), the repair adds no buffer, and the changed paths read +58.0 ps
setup and +16.6 ps hold in the stage (+27.2 and +16.3 ps before).

On the database of ``8f8fe71`` the sign-off command was run on the checks
that the change can move, with ``--only
placement,structure,frozen,equiv,electrical,slack,routing,clocks,goals``:

.. code-block:: none

   PASS  frozen       7 of 7 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 501 s
   PASS  electrical   13 of 13 items passed, 848 s
           slew/func/SS 0 pins over; worst u_rs.u_readout.bypass_stage$_DFF_P_/D 0.282 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 852 s
           setup/func/SS 0.010534 ns, hold/func/FF 0.00652 ns
   PASS  routing      6 of 6 items passed, 1420 s
   PASS  clocks       16 of 16 items passed, 2166 s
   ERROR goals        5 of 8 items passed, 0 s
           error bench_codeword_cycles: this run measured no figure bench_codeword_cycles

The goals check passed cells_added 119, cells_moved 0, nets_rerouted 304
and the die area, and had no bench run for its three bench figures. The
checks that read the GDS (drc, lvs) and the simulations were not run on
this database, since the GDS had not been written again.

The whole run of the ECO build on the database of ``8f8fe71`` is the next
work; the two slew rows stand in ``signoff/pending`` until it passes.
``runs/signoff.csv`` keeps the 2.1 figures of this level, and its 2.2
figures of CORES = 3.

CI
--

Each CI run was made on a clean clone with an empty HOME (``.ci/run``),
beside other work, so its times are longer than the 45-minute aim, which CI
alone has met before (36 min at 2.1):

=============  ===========================================  ===========  ==================================
commit         beside it                                    wall         result
=============  ===========================================  ===========  ==================================
``77d6fdb``    both whole sign-off runs                     64 min 2 s   failed: the ECO final netlist's
                                                                         proof, no answer at 600 s (the
                                                                         reused inverted net)
``1c7af9e``    the CORES = 6 whole sign-off run             59 min 18 s  passed
``8f8fe71``    the partial sign-off run of the ECO build    47 min 31 s  passed
=============  ===========================================  ===========  ==================================

In the passing runs the CORES = 3 flow and its checks took about 24 minutes
and the CORES = 6 lane about 43, of which the ECO lane (stage, flow check,
chain rules, early sign-off, proofs) about 16. The reset entry targets took
about a second.

Not run or not met
------------------

- The read channel's reset entry (RE-1), as above.
- The reset entry bench runs on ``rtl/`` at CORES = 3 only.
- Level ``seedsnipe_fec_c6`` (CORES = 6 without the bypass change) was
  laid out as the ECO's base and passes CI's flow checks, but was not
  signed off in a whole run at this release.
- The own checks of the ECO build after the port latency check (idle
  power, the bad inputs, clock tree, power sources, views check,
  latency-cores), which were stopped; and every own check on the database
  of ``8f8fe71``.
