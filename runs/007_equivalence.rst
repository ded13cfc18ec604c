007 Equivalence of the synthesized netlist
==========================================

``make proof PROOF_NETLIST=build/synth/seedsnipe_fec.v`` ran the
equivalence checker on the synthesized netlist of the RTL at ``2c2444a``
against the RTL, with scan_out taken off both sides and a reset mode that
holds both resets for 8 cycles. It ended without an answer:

.. code-block:: none

   diagnosis: 2248 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 1788 s; no-proof no relation between the registers was
   found; the reset leaves registers unset, so it may hold with
   unset_registers: chosen_after_reset
   stage wall 1792.55 s, peak 7195732 kB

An undecided proof is a failure, so the equivalence step is not part of
``make ci`` yet. The diagnosis points at registers that the reset leaves unset
(the datapath pipelines have no reset) and at 2,248 registers without a
partner, which the clock-gating hints of synthesis may resolve. Both are the
next step. A run on the netlist after global route (run 006) was still
searching at 1,380 s when it was stopped.

Decided proofs at CORES = 3
---------------------------

The RTL at ``054f927`` was synthesized and placed in a build folder of its
own, and the equivalence target (``make equivalence``) proved two netlists
against it: the synthesized netlist, and the netlist written from the
detailed placement database after the scan flops were swapped in and the
chains stitched. Both proofs took under a minute at 4 threads and about
3.4 GB. Where the table gives two times, the second is the whole target run
(both proofs and the changed gate), which passed in 739 s.

The claim is that of sequential replacement. From every power-up state, once
both resets have been held low together for 8 cycles, the netlist acts as the
RTL does from some power-up state of its own. The reset sets 3,673 of the
22,473 register bits of the RTL, and the others are free on both sides. The
claim rests on these conditions:

- scan_en is held at 0 and scan_out is taken off both sides, so scan mode is
  not part of the proof.
- An unknown value of the RTL may be matched by any value of the netlist.
- Glitches on clocks and resets, and the crossing between core_clk and
  cfg_clk, are not checked. The checker needs its pulse rule off for a design
  with two clocks.
- A clock gate of the library may stand for the enable of the registers behind
  it.
- The 27 macros are compared at their pins alone.
- The 9,819 tap cells of the placed netlist have no outputs and are dropped.

The inner stages that synthesis already writes guide the search. Writing the
separate hint folder of synthesis gave the same netlist and one line more in
the hint file, so the synthesis script is unchanged. The two trials at
``4db4bae`` used that hint folder.

=========================================  ============  ==================  ========
netlist                                    unknowns      result              wall s
=========================================  ============  ==================  ========
synthesized, 2c2444a, CORES = 6 (above)    strict        no answer           1,793
synthesized, 4db4bae, CORES = 3            strict        no answer           865
synthesized, 4db4bae, CORES = 3            don't care    proved              38
synthesized, 054f927, CORES = 3            don't care    proved              36, 34
placed, 054f927, CORES = 3                 don't care    proved              42, 36
placed, one AND2 of u_registers as OR2     don't care    difference found    543, 665
placed, one OR2 of u_rs as AND2            don't care    no answer           899
=========================================  ============  ==================  ========

Cause and fix
~~~~~~~~~~~~~

The RTL reads past the end of three arrays: the shift table of the erasure
marker (rtl/erasure_marker.v, line 34, 432 bits indexed by a 4-bit group) and
the two halves of the erasure list (rtl/rs_erasure_list.v, line 148, 30
entries each under a 5-bit index). The reference holds an unknown value there
and the netlist whatever synthesis chose. Under the strict reading the
netlist has to agree for every value of the unknown, which it cannot, and the
search for a relation between the registers ran out of time with 1,705
registers unpaired at CORES = 3, the same failure as the first run. With
unknown values taken as don't care, both netlists prove in under a minute.

Caveats and open points
~~~~~~~~~~~~~~~~~~~~~~~

- The proofs say nothing about the values read past the end of those arrays.
  Where such a read reaches a result, the netlist can differ from a simulation
  of the RTL without the proof showing it. No proof or assertion shows yet
  that these reads are never used. In the erasure marker the read is not
  rare: while the count pass is idle, count_group rests at 11, and the shift
  table is read for group 12, past the end for layer 2. count_shift, and with
  it mk_erase, is then unknown while mk_valid is low.
- The changed-gate copy shows that the target can fail. A change of an AND2
  in the register block (instance ``_1939_``) ended in a difference at
  s_axi_arready after 543 s and 665 s in two runs, inside the 900 s budget of
  that check. The proof target given that copy as its netlist failed with the
  same difference after 564 s. A second change in the RS decoder (instance ``_49460_``) ended
  with no answer at 900 s. Its proof fails the target as well, because only a
  proof passes, but a real fault can end without a counterexample, and the
  time to one is long.
- The stage folder must come from the synthesis run whose netlist was placed.
  A placed netlist of one synthesis with the stages of another synthesis gave
  no answer after 829 s.
- The routed netlist was not proved, because no final netlist of this RTL was
  built in this run. CI proves the final netlist once its flow reaches it.
