# SIGN-OFF RUN OF EVERY LEVEL
# Each level is built from its sources to GDS and the hand-off views, then judged by the sign-off
# command and by the project's own checks of the targets that the command does not measure:
# seedsnipe_fec (CORES = 3), seedsnipe_fec_c6 (CORES = 6) and seedsnipe_fec_c6_bypass (the functional
# ECO of release 2.1 on the CORES = 6 layout). Every step runs even when an earlier one fails, and each
# writes its output to a log of its own under SIGNOFF_LOGS, so the terminal shows one verdict line a
# step. The summary at the end names every step that failed. A failed own check is a listed miss only
# where each of its failed items is named by a row of signoff/pending, and the target fails unless
# every step passed or every failure is such a listed miss.
#
# A whole sign-off command takes up to 40 GB, so the three run one after the other. The builds and the
# own checks need far less and run beside them in a second job. Every make below the steps runs one
# job at a time, as each stage checks its stamps.

SIGNOFF_LOGS = build/signoff_logs
SIGNOFF_LEVELS = seedsnipe_fec seedsnipe_fec_c6 seedsnipe_fec_c6_bypass
SIGNOFF_STEPS = $(foreach level,$(SIGNOFF_LEVELS),signoff-build-$(level) signoff-command-$(level) signoff-checks-$(level))

OWN_CHECKS = check-floorplan check-chains scan-shift xprop xprop-bad targets targets-bad clock-tree clock-tree-bad \
    power-sources-check views-check views-check-bad latency-cores latency-cores-bad

.PHONY: signoff signoff-steps $(SIGNOFF_STEPS) signoff-level signoff-command own-checks power-sources power-sources-check

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	-$(MAKE) -k -j 2 --no-print-directory signoff-steps
	python3 flow/signoff_summary.py $(SIGNOFF_LOGS) --pending signoff/pending $(SIGNOFF_SUMMARY_LEVELS)

SIGNOFF_SUMMARY_LEVELS = --level seedsnipe_fec $(OWN_CHECKS) --level seedsnipe_fec_c6 $(OWN_CHECKS) \
    --level seedsnipe_fec_c6_bypass $(FECO_CHECKS)

# The summary on made-up verdict folders (tests/cases/signoff_summary): the listed slow-model miss
# must end OPEN, and a failing abstract or fast model, a check that compared nothing, a step whose
# failure lies outside its items, a row whose item passed and a row that names no item must end FAIL.
# The bad input is a summary that matches a row to a step by the check's name alone (that of f9f8ab8).
SUMMARY_CASES = tests/cases/signoff_summary
SUMMARY_CHECK = python3 flow/signoff_summary_check.py --cases $(SUMMARY_CASES) $(SIGNOFF_SUMMARY_LEVELS)

.PHONY: signoff-summary-check signoff-summary-check-bad
signoff-summary-check:
	$(SUMMARY_CHECK) --summary flow/signoff_summary.py --work $(BUILD)/signoff_summary_check

signoff-summary-check-bad:
	@mkdir -p $(BUILD)/signoff_summary_check_bad
	cp flow/signoff_summary.py $(BUILD)/signoff_summary_check_bad/signoff_summary.py
	patch --quiet --no-backup-if-mismatch $(BUILD)/signoff_summary_check_bad/signoff_summary.py \
	    < $(SUMMARY_CASES)/match_by_check_name.patch
	! $(SUMMARY_CHECK) --summary $(BUILD)/signoff_summary_check_bad/signoff_summary.py \
	    --work $(BUILD)/signoff_summary_check_bad/cases > $(BUILD)/signoff_summary_check_bad/check.log
	grep -x 'lef_and_fast: FAIL, exit 0, expected 1; .*' $(BUILD)/signoff_summary_check_bad/check.log
	grep -x 'no_comparison: FAIL, exit 0, expected 1; .*' $(BUILD)/signoff_summary_check_bad/check.log
	grep -x 'signoff summary check: FAIL, .*' $(BUILD)/signoff_summary_check_bad/check.log

signoff-steps: $(SIGNOFF_STEPS)

# $(1) log name, $(2) make arguments. The verdict goes to the log name's .status file, and the step
# fails on a failure only where later steps need its output (the builds).
define signoff_step
	@echo "$(1): started at $$(date -u +%H:%M:%S) UTC, log $(SIGNOFF_LOGS)/$(1).log"
	@if $(MAKE) -j 1 --no-print-directory $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo $$verdict > $(SIGNOFF_LOGS)/$(1).status; \
	echo "$(1): $$verdict at $$(date -u +%H:%M:%S) UTC"
endef

# $(1) level, $(2) checks, $(3) make arguments, $(4) prefix of the checks' targets
define own_checks_step
	@for check in $(2); do \
	    if $(MAKE) -j 1 --no-print-directory $(3) $(4)$$check > $(SIGNOFF_LOGS)/$(1).$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	    echo $$verdict > $(SIGNOFF_LOGS)/$(1).$$check.status; \
	    echo "$(1) $$check: $$verdict at $$(date -u +%H:%M:%S) UTC"; \
	done
endef

build_passed = grep -qx PASS $(SIGNOFF_LOGS)/$(1).status

# Level seedsnipe_fec
signoff-build-seedsnipe_fec:
	$(call signoff_step,seedsnipe_fec.build,CORES=3 views)
	@$(call build_passed,seedsnipe_fec.build)

signoff-command-seedsnipe_fec: signoff-build-seedsnipe_fec
	$(call signoff_step,seedsnipe_fec.signoff,CORES=3 signoff-command)

signoff-checks-seedsnipe_fec: signoff-build-seedsnipe_fec
	$(call own_checks_step,seedsnipe_fec,$(OWN_CHECKS),CORES=3 SCAN_SHIFT_DB=build/final/seedsnipe_fec.odb \
	    POWER_SPEF=build/views/seedsnipe_fec_slow.spef)

# Level seedsnipe_fec_c6, whose command waits for that of CORES = 3
signoff-build-seedsnipe_fec_c6:
	$(call signoff_step,seedsnipe_fec_c6.build,CORES=6 views)
	@$(call build_passed,seedsnipe_fec_c6.build)

signoff-command-seedsnipe_fec_c6: signoff-build-seedsnipe_fec_c6 | signoff-command-seedsnipe_fec
	$(call signoff_step,seedsnipe_fec_c6.signoff,CORES=6 signoff-command)

signoff-checks-seedsnipe_fec_c6: signoff-build-seedsnipe_fec_c6
	$(call own_checks_step,seedsnipe_fec_c6,$(OWN_CHECKS),CORES=6 SCAN_SHIFT_DB=build/c6/final/seedsnipe_fec.odb \
	    POWER_SPEF=build/c6/views/seedsnipe_fec_slow.spef)

# Level seedsnipe_fec_c6_bypass, on the final database of seedsnipe_fec_c6
signoff-build-seedsnipe_fec_c6_bypass: signoff-build-seedsnipe_fec_c6
	$(call signoff_step,seedsnipe_fec_c6_bypass.build,CORES=6 functional-eco functional-eco-final functional-eco-views)
	@$(call build_passed,seedsnipe_fec_c6_bypass.build)

signoff-command-seedsnipe_fec_c6_bypass: signoff-build-seedsnipe_fec_c6_bypass | signoff-command-seedsnipe_fec_c6
	$(call signoff_step,seedsnipe_fec_c6_bypass.signoff,CORES=6 functional-eco-signoff-command)

signoff-checks-seedsnipe_fec_c6_bypass: signoff-build-seedsnipe_fec_c6_bypass
	$(call own_checks_step,seedsnipe_fec_c6_bypass,$(FECO_CHECKS),CORES=6,functional-eco-)

# ONE LEVEL
# The level of CORES, in one call and with the output on the terminal, while working on it.
signoff-level:
	$(MAKE) views
	status=0; \
	$(MAKE) signoff-command || status=1; \
	$(MAKE) -k own-checks SCAN_SHIFT_DB=$(FINAL)/seedsnipe_fec.odb POWER_SPEF=$(VIEWS)/seedsnipe_fec_slow.spef || status=1; \
	exit $$status

# A whole run needs about 40 GB at this size, so it takes four jobs. With SIGNOFF_RECORD=--record
# it writes its figures to runs/signoff.csv. Without it, the record check compares the run's figures
# with that file, as a release run must.
SIGNOFF_RECORD ?=
SIGNOFF_RUN = $(BUILD)/signoff/run
SIGNOFF_JOBS = 4

signoff-command:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_RUN)

own-checks: $(OWN_CHECKS)

# Supply feed points of the bump grid, written from the final layout. The committed file must be
# the one that the final layout gives.
power-sources: $(FINAL)/seedsnipe_fec.def flow/power_sources.py
	python3 flow/power_sources.py $< signoff/$(LEVEL).sources.toml

power-sources-check: $(FINAL)/seedsnipe_fec.def flow/power_sources.py
	@mkdir -p $(BUILD)/signoff
	python3 flow/power_sources.py $< $(BUILD)/signoff/sources.toml
	cmp $(BUILD)/signoff/sources.toml signoff/$(LEVEL).sources.toml

# Maps of the static drop of each rail from the voltage files of the last whole sign-off run,
# written by flow/ir_map.py.
.PHONY: ir-map
ir-map:
	python3 flow/ir_map.py $(SIGNOFF_RUN)/ir/VDD.voltage.csv doc/images/ir_vdd.png --supply 0.7
	python3 flow/ir_map.py $(SIGNOFF_RUN)/ir/VSS.voltage.csv doc/images/ir_vss.png --supply 0.7 --ground

# Layout picture of the final design for the README, written by flow/picture.py.
.PHONY: picture
picture: $(FINAL)/seedsnipe_fec.def flow/picture.py
	python3 flow/picture.py $< doc/images/layout.png \
	    --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	    --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
