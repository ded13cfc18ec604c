# CONTINUOUS INTEGRATION
# Function checks of the sign-off command, the flow at full size as far as it has stages,
# the flow's own checks, early sign-off on the placed design, and the equivalence proof.

SIGNOFF_CONFIG = signoff/seedsnipe_fec.toml
CI = $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants
CI_FLOW_STAGE = $(if $(filter route,$(ROUTE_STAGES)),route,place)

.PHONY: ci ci-function ci-model ci-flow ci-flow-check ci-early ci-equivalence

ci: ci-model ci-function ci-flow ci-flow-check ci-early ci-equivalence

ci-model:
	python3 model/selftest.py

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(CI)/function

ci-flow:
	$(MAKE) $(CI_FLOW_STAGE)

# Placed timing, and routed timing and router violations once those stages exist. The check is
# first seen to reject a bad input.
ci-flow-check: ci-flow check-floorplan check-floorplan-cases
	! python3 scripts/flow_check/flow_check.py --reports tests/cases/flow_check_bad --stage place \
	    --pending tests/cases/flow_check_bad/pending
	python3 scripts/flow_check/flow_check.py --reports $(PLACE)/reports --stage place
	$(if $(filter route,$(CI_FLOW_STAGE)),python3 scripts/flow_check/flow_check.py --reports $(ROUTE_REPORTS) \
	    --stage route --drc $(ROUTE_REPORTS)/drc_count.txt)

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE)/6_detail_place.def -j $(THREADS) --out $(CI)/early

ci-equivalence: ci-flow
	$(if $(filter eqcheck,$(ROUTE_STAGES)),$(MAKE) eqcheck,@echo "ci-equivalence: no routed netlist stage yet" && false)
