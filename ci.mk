# CONTINUOUS INTEGRATION
# Function checks of the sign-off command, the flow at full size to the routed and repaired design,
# the flow's own checks, early sign-off on the placed design, the short own simulations and the
# equivalence proofs.

LEVEL = $(if $(filter 6,$(CORES)),seedsnipe_fec_c6,seedsnipe_fec)
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_BUILD = $(if $(filter 6,$(CORES)),-D build=$(BUILD))
CI = $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
FLOW_CHECK = python3 scripts/flow_check/flow_check.py
TIMED = /usr/bin/time -f "ci step $@: %e s"
CI_JOBS = 4                     # jobs of the sign-off command, each a bench build of several GB

.PHONY: ci ci-model ci-reset-entry ci-function ci-latency ci-flow ci-flow-check ci-early ci-equivalence ci-own ci-layout \
    ci-layout-c6

# The function checks read only the sources, so they run beside the flows (make -j 3 ci). The flow of
# CORES = 3 takes 8 threads, that of CORES = 6 beside it 6, and the function checks 4 jobs. The steps
# on a layout follow its flow one at a time, because each one checks the stage stamps again.
ci: ci-model ci-function ci-latency ci-layout ci-layout-c6 ci-functional-eco-cores6 ci-reset-entry ci-signoff-summary

# The functional ECO of release 2.1 at CORES = 6: its sources are patched once, ahead of the lanes
# that read them.
.PHONY: ci-functional-eco-sources ci-functional-eco-cores6
ci-functional-eco-sources:
	$(TIMED) $(MAKE) CORES=6 functional-eco-sources

ci-functional-eco-cores6: ci-functional-eco-sources
	$(TIMED) $(MAKE) -j 1 CORES=6 functional-eco-cases ci-functional-eco-function

ci-layout:
	$(TIMED) $(MAKE) -j 1 ci-flow-check ci-early ci-own ci-equivalence

# Level seedsnipe_fec_c6: its bench on the locked vectors, then the flow through detailed routing and
# the ECO stage with the flow and floorplan checks, early sign-off and the equivalence proofs, and
# then the functional ECO of release 2.1 on that layout. The release runs cover the own checks.
ci-layout-c6: ci-functional-eco-sources
	$(TIMED) $(MAKE) -j 1 CORES=6 CI_FUNCTION_CHECKS=lock,design,bench ci-function ci-flow-check ci-early ci-equivalence
	$(TIMED) $(MAKE) -j 1 CORES=6 ci-functional-eco

ci-model:
	$(TIMED) python3 model/selftest.py

# The make signoff summary on its made-up verdict folders, and on the summary that it must reject.
.PHONY: ci-signoff-summary
ci-signoff-summary:
	$(TIMED) $(MAKE) signoff-summary-check signoff-summary-check-bad

# The reset-entry testbench passes on rtl/ with the pin at the synchronizer and 10 ps late, and fails
# on the copy with two synchronizers of cfg_rst_n on both of its faults.
ci-reset-entry:
	$(TIMED) $(MAKE) reset-entry reset-entry-bad

ci-function:
	$(TIMED) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BUILD) --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI)/function

# The latency bound at CORES = 3 on the L that PARAMS gives, from the registers run on the committed
# vectors, then a design one cycle over it. The release run checks every core count.
ci-latency:
	$(TIMED) $(MAKE) latency-cores LATENCY_CORES=3 LATENCY_RUNS=registers LATENCY_VECTORS=tests/cases LATENCY_WORK=$(CI)/latency
	$(TIMED) $(MAKE) latency-bound-bad LATENCY_WORK=$(CI)/latency

# The flow must run through detailed routing and the ECO stage to the final views.
ci-flow:
	$(TIMED) $(MAKE) final

# Timing of the routed design before and after the ECO stage, and router violations, against
# signoff/pending. The check is first seen to reject a bad input.
ci-flow-check: ci-flow check-floorplan check-floorplan-cases check-chains
	! $(TIMED) $(FLOW_CHECK) --reports tests/cases/flow_check_bad --stage place --pending tests/cases/flow_check_bad/pending
	$(TIMED) $(MAKE) route eco
	$(TIMED) $(FLOW_CHECK) --reports $(ROUTE)/reports --stage route --drc $(ROUTE)/drc_count.txt
	$(TIMED) $(FLOW_CHECK) --reports $(ECO)/reports --stage eco --drc $(ECO)/drc_count.txt

ci-early: ci-flow
	$(TIMED) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BUILD) --early $(PLACE)/6_detail_place.def -j $(CI_JOBS) --out $(CI)/early

# Proofs of the synthesized and the final netlist against the RTL, and a copy of the final netlist
# with one gate changed, which must show a difference (runs/007_equivalence.rst).
ci-equivalence: ci-flow
	$(TIMED) $(MAKE) equivalence

# Scan shift through every chain of the final design, the four-state reset check, the SLVT share
# and the port latencies, each with the inputs that it must reject, and the view checks' bad inputs.
# The idle power ratio reads the SPEF of the views, which CI does not write, and runs in make signoff.
ci-own: ci-flow
	$(TIMED) $(MAKE) scan-shift SCAN_SHIFT_DB=$(FINAL)/seedsnipe_fec.odb
	$(TIMED) $(MAKE) xprop xprop-bad slvt-share slvt-share-bad port-latency port-latency-bad idle-power-bad views-check-bad
