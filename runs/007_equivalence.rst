007 Equivalence of the synthesized netlist
==========================================

``make eqcheck EQCHECK_NETLIST=build/synth/seedsnipe_fec.v`` ran the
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
