# HOLD BUFFER ACCOUNT

# Every hold buffer of a build's final database by the endpoint it protects, the stage and mode
# that inserted it, and the clock skew on its path. Outputs go to HOLD_OUT, which must lie outside
# the build folder, because a release build is read only.
HOLD_BUILD ?= $(BUILD)
HOLD_OUT ?=
HOLD_CHAINS ?= $(firstword $(wildcard $(HOLD_BUILD)/cts/scan_chains.txt) $(HOLD_BUILD)/place/scan_chains.txt)
HOLD_WORK = $(HOLD_OUT)/hold_buffers
HOLD_STAGES = cts/7_cts route/8_global_route route/9_detail_route eco/10_eco

.PHONY: hold-buffers hold-buffers-bad

# $(1) output folder, $(2) build folder
define check_out_folder
	@test -n "$(1)" || { echo "set the output folder (HOLD_OUT)"; exit 1; }
	@case "$$(realpath -m $(1))/" in "$$(realpath -m $(2))"/*) echo "$(1) lies inside $(2)"; exit 1;; esac
endef

# $(1) chain map, $(2) ECO log, $(3) output folder
hold_tabulate = python3 scripts/hold_buffers/hold_buffers.py --work $(HOLD_WORK) --chains $(1) \
    --stage "clock tree" $(HOLD_WORK)/7_cts.names $(HOLD_BUILD)/cts/7_cts.log \
    --stage "global route" $(HOLD_WORK)/8_global_route.names $(HOLD_BUILD)/route/8_global_route.log \
    --stage "detail route" $(HOLD_WORK)/9_detail_route.names $(HOLD_BUILD)/route/9_detail_route.log \
    --stage ECO $(HOLD_WORK)/10_eco.names $(2) --out $(3)

hold-buffers:
	$(call check_out_folder,$(HOLD_OUT),$(HOLD_BUILD))
	@mkdir -p $(HOLD_WORK)
	for stage in $(HOLD_STAGES); do \
	    name=$$(basename $$stage); \
	    INPUT_DB=$(HOLD_BUILD)/$$stage.odb OUTPUT=$(HOLD_WORK)/$$name.names \
	        $(call layout,scripts/hold_buffers/stage_names.tcl,$(HOLD_WORK)/$$name.log) \
	        || { tail -n 3 $(HOLD_WORK)/$$name.log; exit 1; }; \
	done
	KIT_COPIES=$(HOLD_BUILD)/kit INPUT_DB=$(HOLD_BUILD)/final/seedsnipe_fec.odb \
	    SPEF=$(HOLD_BUILD)/views/seedsnipe_fec_fast.spef SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	    OUTPUT_DIR=$(HOLD_WORK) $(call layout,scripts/hold_buffers/hold_buffers.tcl,$(HOLD_WORK)/hold_buffers.log) \
	    || { tail -n 3 $(HOLD_WORK)/hold_buffers.log; exit 1; }
	$(call hold_tabulate,$(HOLD_CHAINS),$(HOLD_BUILD)/eco/10_eco.log,$(HOLD_OUT))

# The tables of a hold-buffers run must be rejected with an ECO log that claims one buffer more,
# and with a chain map that lacks chain 0.
HOLD_BAD = $(HOLD_OUT)/bad

hold-buffers-bad:
	$(call check_out_folder,$(HOLD_OUT),$(HOLD_BUILD))
	@test -f $(HOLD_WORK)/paths.tsv || { echo "run make hold-buffers first"; exit 1; }
	@mkdir -p $(HOLD_BAD)
	cp $(HOLD_BUILD)/eco/10_eco.log $(HOLD_BAD)/10_eco.log
	echo "[INFO RSZ-0032] Inserted 1 hold buffers." >> $(HOLD_BAD)/10_eco.log
	! $(call hold_tabulate,$(HOLD_CHAINS),$(HOLD_BAD)/10_eco.log,$(HOLD_BAD)) > $(HOLD_BAD)/count.txt
	grep '^hold buffers: FAIL, ECO: the log reports' $(HOLD_BAD)/count.txt
	awk '$$1 != "0"' $(HOLD_CHAINS) > $(HOLD_BAD)/scan_chains.txt
	! $(call hold_tabulate,$(HOLD_BAD)/scan_chains.txt,$(HOLD_BUILD)/eco/10_eco.log,$(HOLD_BAD)) > $(HOLD_BAD)/chains.txt
	grep '^hold buffers: FAIL, [0-9]* hold buffers not classified' $(HOLD_BAD)/chains.txt
