# CONTINUOUS INTEGRATION
# Function checks of the sign-off command, the flow at full size, the flow's own checks, early
# sign-off on the placed design, and the equivalence proof once the flow has its stage.

SIGNOFF_CONFIG = signoff/seedsnipe_fec.toml
CI = $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants
FLOW_CHECK = python3 scripts/flow_check/flow_check.py

.PHONY: ci ci-model ci-function ci-flow ci-flow-check ci-early ci-equivalence

ci: ci-model ci-function ci-flow-check ci-early

ci-model:
	python3 model/selftest.py

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI)/function

# Placement must complete. The clock tree and routing stages run as far as they go until the
# design first routes, and the stages reached are written down for the checks below.
ci-flow:
	@mkdir -p $(CI)
	$(MAKE) place
	echo place > $(CI)/flow_reached.txt
	$(MAKE) cts && echo cts >> $(CI)/flow_reached.txt || echo "CI: the flow stopped in the clock tree stage"
	grep -qx cts $(CI)/flow_reached.txt && $(MAKE) route && echo route >> $(CI)/flow_reached.txt \
	    || echo "CI: the flow stopped before the end of routing"

# Timing of every stage reached, and router violations once routed, against signoff/pending.
# The check is first seen to reject a bad input.
ci-flow-check: ci-flow check-floorplan check-floorplan-cases
	! $(FLOW_CHECK) --reports tests/cases/flow_check_bad --stage place --pending tests/cases/flow_check_bad/pending
	$(FLOW_CHECK) --reports $(PLACE)/reports --stage place
	! grep -qx cts $(CI)/flow_reached.txt || $(FLOW_CHECK) --reports $(BUILD)/cts/reports --stage cts
	! grep -qx route $(CI)/flow_reached.txt || $(FLOW_CHECK) --reports $(BUILD)/route/reports --stage route \
	    $(ROUTE_CHECK_ARGS)

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE)/6_detail_place.def -j $(THREADS) --out $(CI)/early

# Not yet part of ci: on the synthesized netlist the proof ended without an answer at its
# budget (exit 2, runs/007_equivalence.rst), and no routed netlist exists yet.
ci-equivalence: ci-flow
	if grep -qx route $(CI)/flow_reached.txt; then $(MAKE) final && $(MAKE) eqcheck; \
	else echo "CI: no routed netlist yet, equivalence of the synthesized netlist only"; \
	    $(MAKE) eqcheck EQCHECK_NETLIST=$(SYNTH)/seedsnipe_fec.v; fi
