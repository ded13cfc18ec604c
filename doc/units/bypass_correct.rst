Bypass correction ECO (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds the optional bypass correction of IEEE 802.3 Clause 91
(section on the Reed-Solomon decoder) to the CORES = 6 build. With CONTROL
bit 9 (BYPASS_CORRECT) set, the RS decoder still decodes every codeword but
sends it as it entered, and flags every codeword in which it detects an
error. The register, flag, counting and take rules are given in the
Seedsnipe-FEC interface, sections Registers, Decoded output and Requests
that meet.

The change is made as a functional ECO on the routed CORES = 6 database
that make builds from ``rtl/`` (run 035 for the database of release 2.2).
The CORES = 3 level takes none of it, so bit 9 of CONTROL reads 0 and
ignores writes there.

RTL change
^^^^^^^^^^

The change is the patch ``eco/bypass_correct/rtl.patch``, which the flow
applies to a copy of ``rtl/``. It adds four flops:

====================  =============  =========  =====  ====================================
flop                  module         clock      reset  loaded
====================  =============  =========  =====  ====================================
cfg_bypass_correct    fec_registers  cfg_clk    cfg    by a CONTROL write with strobe 1,
                                                       from s_axi_wdata[9]
bypass_stage          rs_readout     clk        none   every cycle, from cfg_bypass_correct
bypass_taken          rs_readout     gated_clk  core   at start, from bypass_stage
bypass_flag           rs_readout     gated_clk  core   at beat 0, from bypass_flag_now
====================  =============  =========  =====  ====================================

clk is the ungated core_clk, and both resets clear to 0. The bit reaches
rs_readout through a new input ``bypass_correct`` of rs_decoder and
rs_readout, and CONTROL reads cfg_bypass_correct back at bit 9. In the
readout:

- ``mask_select = corrected_now AND NOT bypass_taken`` selects the
  correction mask. It is the one net that does so for all 80 dec_data
  registers.
- ``bypass_flag_now`` is ``bypass_taken AND`` a nonzero count of changed
  symbols on beat 0 (``first_out``), and bypass_flag on the later beats.
  dec_uncorrectable takes it as one more term, so the flag is
  ``NOT corrected_now OR bypass_flag_now`` on every beat.
- ev_corrected, the CNT_CORRECTED event, counts only when mask_select is 1.

The count of changed symbols is the one that ev_corrected gives in release
2.0, the roots with a nonzero Omega(y). A failed or out-of-lock codeword
already raises the flag through corrected_now, so the new term matters only
for codewords that decode.

mask_select and bypass_flag_now are used on every beat, so bypass_taken must
not change while beats of its codeword are still in the readout's pipeline.
A new assertion in rs_readout fails when a codeword starts while any of the
three beat stages holds a beat. The anchors of two RS codewords are at least
10 inner codewords (120 cycles) apart, and a codeword occupies the issue
register and the three stages for 68 + 3 cycles, so the assertion holds at
every rate.

Take cycle
^^^^^^^^^^

We count core_clk edges from edge E, the cfg_clk edge at which a CONTROL
write takes effect (the closing edge of the write handshake). The cfg_clk
rising edges are core_clk edges, so E is one as well.

==========  ================================================================
edge        event
==========  ================================================================
E           cfg_bypass_correct takes the new value
E + 1       bypass_stage samples it
S >= E + 2  start edge of the readout (the end of the cycle in which
            ``stamp = anchor + L - 6``), where bypass_taken samples
            bypass_stage
S + 4       beat 0 is loaded into the output register, dec_start is 1 in
            the cycle that follows
==========  ================================================================

The first beat of a codeword that takes the new value is therefore at
E + 6 or later, and a codeword whose first beat is at E + 5 or earlier was
started before bypass_stage changed. This gives the count of the interface
(k >= 6). A cfg reset clears cfg_bypass_correct with the rest of CONTROL at
cfg_clk edge F + 2 (Seedsnipe-FEC interface, section Resets), and the count
then runs with that edge as E. A core reset clears bypass_taken and
bypass_flag but not cfg_bypass_correct. bypass_stage has no reset and
follows the CONTROL flop one cycle behind in every case.

Crossing to the readout
^^^^^^^^^^^^^^^^^^^^^^^

cfg_bypass_correct stands in the register block at the South-West corner.
The readout stands in the rs_output fence, the South fence of the RS decoder
in the East column. In the ECO build the two flops stand 288 um apart in x
and 104 um in y (run 033). The bit crosses on the cfg_clk to
core_clk path like the other CONTROL fields. It is launched at a cfg_clk
edge and captured by bypass_stage at the next core_clk edge, one core_clk
period (740.7 ps), flop to flop with only buffers on the wire. The path
carries no exception.

No synchronizer is added. cfg_clk is core_clk divided by two from one
source, and the constraints time the two clocks as synchronous (Clocks,
resets and modes, section Clocks). The other CONTROL flops reach the
deinterleaver the same way, and the RS decoder's event wires cross the die
the other way into the landing register event_q, flop to flop in one
core_clk period (Registers, section Event path). A synchronizer would add
two cycles to a path that is timed in any case.

bypass_stage is placed in the rs_output fence and clocked from the ungated
leaf that already clocks stamp_q there. It is on the ungated clock so that it
follows the CONTROL bit while the RS decoder's root gate is closed, and the
take count does not depend on the gate. bypass_taken drives one new AND gate
at the driver of the mask-select net, and the net's wiring to the 80
dec_data registers is kept. The AND gate adds one gate delay to the paths
into those registers.

Taking the bit when beat 0 is loaded would make 81 output registers
(dec_data and dec_uncorrectable) depend in the same cycle on a flop 250 um
away, through logic and into a fanout of 81, while every base cell is locked
(RD-4 of the design review). With the take at the start
edge, the long wire ends in one flop and no output register's next state
depends on the CONTROL flop in the same cycle.

What stays frozen
^^^^^^^^^^^^^^^^^

- ``rtl/``, ``model/``, ``tb/`` and the flow scripts of the CORES = 6
  build, so make rebuilds its database, the base of the ECO. The RTL,
  reference model and testbench changes are patches in
  ``eco/bypass_correct/`` that make applies to copies under
  ``build/c6/functional_eco/src``.
- The outline, the ports, the pins and the pin order of CORES = 6
  (``views/pin_order_c6.txt``).
- The placement of every base cell. Only the gates that the edit leaves dead
  are removed.
- The clock tree. The new flops join leaves that already clock their
  neighbours, and no clock gate is added.
- The constraints, L = 466 and the 12-cycle window.
- The CORES = 3 level, which takes none of the change.

Functional ECO stage
^^^^^^^^^^^^^^^^^^^^

The flow's routed timing repair is already called the ECO stage, so this
stage is the functional ECO (``make functional-eco CORES=6``). It starts
from the final CORES = 6 database and runs these steps:

1. The patches are applied to copies of ``rtl/``, ``model/`` and ``tb/``.
2. The patched RTL is synthesized with the settings of the base.
3. The mask-select net of the base netlist gets the AND gate with the
   inverted output of bypass_taken, so the 80 dec_data registers keep
   their cones. Timing repair can split the select into copies that each
   feed part of the 80 registers. Each register then takes the net of the
   select's function in its own cone with the most loads in the group, and
   each such net gets its own gate (two on the release 2.2 base, run 035).
4. The changed small registers take their fan-in cones from the patched
   netlist: dec_uncorrectable, ev_corrected, the read data register
   s_axi_rdata[9] and the four new flops. Registers are matched by name,
   since gate and net names differ between the two netlists.
5. Gates that are left dead are removed.
6. New cells are placed in free sites inside the fence of their loads, with
   every base cell locked.
7. The new flops are stitched into the scan chain of their clock branch
   (cfg_bypass_correct into chain 15) and clocked from a leaf that already
   clocks their neighbours.
8. The changed nets are routed incrementally.
9. Only the changed paths are repaired for setup and hold.
10. Fill, the final database, the DEF, the GDS and the hand-off views
    follow.

The equivalence checker proves the result against the patched netlist and
against the patched RTL.

Copying the cones of the 80 dec_data registers instead of step 3 would add
at least 320 cells and remove as many (a select, an XOR and an AND for each
bit, since ASAP7 has no MUX cell), over the goal of 200 added cells (RD-3).
The change itself needs the four flops, the AND gate and a few tens of
gates in the small cones. The rest of the goal is left for hold buffers on
the new paths and buffers on the crossing.

Sign-off
^^^^^^^^

The ECO build has its own sign-off configuration,
``signoff/seedsnipe_fec_c6_bypass.toml``, at CORES = 6. It includes the
locked limits of the level (``signoff/seedsnipe_fec_c6.limits.toml``) and
names the patched RTL as the design, the patched netlist as the synthesized
netlist, and the patched testbench and vectors. The patched netlist is the
base's synthesized netlist with the same edits as the database, so that the
final netlist matches it gate for gate. The resynthesis of the patched RTL,
the source of the copied cones, restructures units that the change does not
touch (the Chien search's Omega registers), and the sign-off equivalence
check left 27 of their registers undecided against it (run 033). Its allow and exception
lists are those of CORES = 6 brought up to date, since s_axi_wdata[9] is now
read. Its ``[frozen]`` table starts from the base's final database and keeps
ports, pins, pin order, outline and placement, with the removed gates
excepted, and the clock tree, with the new flops excepted.

The ECO build must meet these targets, besides the locked limits:

==========================================  ==================  ====================
figure                                      target              source
==========================================  ==================  ====================
cells added, hold buffers included          at most 200         ECO goal
base cells moved                            0                   ECO goal
nets rerouted                               at most 2,000       ECO goal
setup at SS, func and shift modes           at least +10 ps     release 2.0 margin
hold at FF, func and shift modes            at least +3 ps      release 2.0 margin
static drop at TT, each rail                at most 2.85%       release 2.0 margin
global route overflow                       0 edges             release 2.0 margin
router markers and DRC deck markers         0                   release 2.0 margin
==========================================  ==================  ====================

Release 2.0 met the same margins with +17.4 ps of setup, +4.6 ps of hold and
a drop of 2.33% on VDD and 2.54% on VSS (run 032, estimates on the abstract
SRAM models). The figures of the ECO build are in the run records of
release 2.1 (run 033) and release 2.2 (run 035).

Verification
^^^^^^^^^^^^

The patched CORES = 6 testbench runs the 12 runs of the level, with the four
bypass tests chained onto four of them (Verification, section Bypass
correction). All pass on the patched RTL with L = 466, and exactly the five
changed runs fail on the unpatched RTL. The equivalence checker proves the
patched netlist and the ECO's final netlist equal to the patched RTL, and
the sign-off command's equiv and frozen checks compare the final netlist
with the patched netlist and the layout with the base (runs 033 and 035).
