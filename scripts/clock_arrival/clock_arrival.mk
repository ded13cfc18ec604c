# CLOCK ARRIVAL ERROR

# Clock arrivals at the clock tree stage (placement estimate) and at global routing (global route
# estimate) against the routed database with its extracted views, at both corners, over every
# register and over the hold paths of the hold buffer account. The routed netlist is also timed on
# both estimates, which gives the data path error on the same paths.
ARRIVAL_BUILD ?= $(HOLD_BUILD)
ARRIVAL_OUT ?= $(HOLD_OUT)
ARRIVAL_WORK = $(ARRIVAL_OUT)/clock_arrival
ARRIVAL_FINAL = $(ARRIVAL_BUILD)/final/seedsnipe_fec.odb

.PHONY: clock-arrival clock-arrival-bad

# $(1) view, $(2) corner, $(3) database, $(4) parasitics, $(5) hold path list or nothing
define arrival_view
	@mkdir -p $(ARRIVAL_WORK)/$(1)_$(2)
	KIT_COPIES=$(ARRIVAL_BUILD)/kit INPUT_DB=$(3) CORNER=$(2) PARASITICS=$(4) \
	    SPEF=$(ARRIVAL_BUILD)/views/seedsnipe_fec_$(2).spef PATHS=$(5) SDC=constraints/func.sdc \
	    SHIFT_SDC=constraints/shift.sdc OUTPUT_DIR=$(ARRIVAL_WORK)/$(1)_$(2) \
	    $(call layout,scripts/clock_arrival/clock_arrival.tcl,$(ARRIVAL_WORK)/$(1)_$(2)/log.txt) \
	    || { tail -n 3 $(ARRIVAL_WORK)/$(1)_$(2)/log.txt; exit 1; }
endef

ARRIVAL_FOLDERS = cts_fast cts_slow global_route_fast global_route_slow routed_fast routed_slow \
    routed_netlist_placement_fast routed_netlist_global_route_fast

# $(1) view folders
arrival_report = python3 scripts/clock_arrival/clock_arrival.py report --reference routed \
    $(foreach folder,$(1),--view $(subst _fast,,$(subst _slow,,$(notdir $(folder)))) \
        $(lastword $(subst _, ,$(folder))) $(folder)) \
    --hold-table $(HOLD_OUT)/hold_buffers.tsv --clock-pins $(HOLD_WORK)/clock_pins.tsv

clock-arrival: hold-buffers
	$(call check_out_folder,$(ARRIVAL_OUT),$(ARRIVAL_BUILD))
	@mkdir -p $(ARRIVAL_WORK)
	python3 scripts/clock_arrival/clock_arrival.py pairs --hold-table $(HOLD_OUT)/hold_buffers.tsv \
	    --output $(ARRIVAL_WORK)/hold_paths.txt
	$(call arrival_view,cts,fast,$(ARRIVAL_BUILD)/cts/7_cts.odb,placement,)
	$(call arrival_view,cts,slow,$(ARRIVAL_BUILD)/cts/7_cts.odb,placement,)
	$(call arrival_view,global_route,fast,$(ARRIVAL_BUILD)/route/8_global_route.odb,global_routing,)
	$(call arrival_view,global_route,slow,$(ARRIVAL_BUILD)/route/8_global_route.odb,global_routing,)
	$(call arrival_view,routed,fast,$(ARRIVAL_FINAL),spef,$(ARRIVAL_WORK)/hold_paths.txt)
	$(call arrival_view,routed,slow,$(ARRIVAL_FINAL),spef,)
	$(call arrival_view,routed_netlist_placement,fast,$(ARRIVAL_FINAL),placement,$(ARRIVAL_WORK)/hold_paths.txt)
	$(call arrival_view,routed_netlist_global_route,fast,$(ARRIVAL_FINAL),global_routing,$(ARRIVAL_WORK)/hold_paths.txt)
	$(call arrival_report,$(addprefix $(ARRIVAL_WORK)/,$(ARRIVAL_FOLDERS))) --out $(ARRIVAL_OUT)

# The report must be rejected where a view lacks the arrivals of some clock pins.
ARRIVAL_BAD = $(ARRIVAL_OUT)/bad/cts_fast

clock-arrival-bad:
	$(call check_out_folder,$(ARRIVAL_OUT),$(ARRIVAL_BUILD))
	@test -f $(ARRIVAL_WORK)/cts_fast/arrivals.tsv || { echo "run make clock-arrival first"; exit 1; }
	@mkdir -p $(ARRIVAL_BAD)
	head -n -10 $(ARRIVAL_WORK)/cts_fast/arrivals.tsv > $(ARRIVAL_BAD)/arrivals.tsv
	cp $(ARRIVAL_WORK)/cts_fast/tree.tsv $(ARRIVAL_BAD)/tree.tsv
	! $(call arrival_report,$(ARRIVAL_BAD) $(addprefix $(ARRIVAL_WORK)/,$(filter-out cts_fast,$(ARRIVAL_FOLDERS)))) \
	    --out $(dir $(ARRIVAL_BAD)) > $(dir $(ARRIVAL_BAD))report.txt
	grep '^clock arrival: FAIL, cts fast: ' $(dir $(ARRIVAL_BAD))report.txt
