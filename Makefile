# Seedsnipe-FEC build: synthesis, floorplan and placement

include tools/tools.mk

CORES ?= 3
BUILD ?= $(if $(filter 3,$(CORES)),build,build/c$(CORES))
# Threads of every synthesis and layout step, pinned so that a run repeats: 8 at CORES = 3, and 6 at
# CORES = 6, whose flow CI runs beside it on the 15 cores.
THREADS := $(if $(filter 6,$(CORES)),6,8)
FLOW_HOME ?= /opt/orfs/flow
export CORES THREADS FLOW_HOME

RTL ?= $(sort $(wildcard rtl/*.v))
KIT_COPIES = $(BUILD)/kit
export KIT_COPIES
KIT = flow/kit.tcl flow/settings.tcl tools/tools.mk $(KIT_COPIES)/fakeregfile_128x64.lef

SYNTH = $(BUILD)/synth
FLOORPLAN = $(BUILD)/floorplan
PLACE = $(BUILD)/place

.PHONY: all synth floorplan place clean FORCE
all: place

# Checks of the RTL and of the placed design
include tools/xprop.mk tools/scan_shift.mk

# Synthesis with the submodules of the units kept apart, for the area table by module
include tools/units.mk

# Clock tree, routing and the equivalence proof
-include flow/route.mk

# Functional ECO of release 2.1 on the CORES = 6 layout
include flow/functional_eco.mk

# Continuous integration, the project's own target checks and the sign-off run
-include ci.mk
include scripts/targets.mk signoff.mk scripts/views_check/views_check.mk
include scripts/hold_buffers/hold_buffers.mk scripts/clock_arrival/clock_arrival.mk

# Reset entry of the AXI port with a master that is not reset (design review RE-1)
include tests/units/reset_entry.mk

# A stage runs again only when the content of its inputs changes. Its stamp holds the hashes of
# those files and the settings named on the line, and keeps its date otherwise.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS

synth: $(SYNTH)/seedsnipe_fec.v $(SYNTH)/cell_counts.txt

# Run-time copy of the register file's abstract
$(KIT_COPIES)/fakeregfile_128x64.lef: flow/regfile_lef.py
	@mkdir -p $(dir $@)
	python3 flow/regfile_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $@

# At CORES = 6 the floorplan fences the RS decoder's units by name, so synthesis keeps them apart.
ifeq ($(CORES),6)
SYNTH_KEEP ?= rs_key_equation rs_chien rs_correction_list rs_syndrome rs_erasure_list rs_readout rs_framer \
    rs_buffer_writer rs_chunk_walker
endif
SYNTH_KEEP ?=

$(SYNTH)/inputs.sha: $(KIT_COPIES)/fakeregfile_128x64.lef FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/func.sdc $(KIT),CORES=$(CORES) KEEP=$(SYNTH_KEEP) THREADS=$(THREADS) $(TOOL_VERSIONS))

$(SYNTH)/seedsnipe_fec.v: $(SYNTH)/inputs.sha
	rm -rf $(SYNTH)/stages
	KEEP_SUBMODULES="$(SYNTH_KEEP)" $(call synthesize,$(SYNTH),$(RTL))
	cp constraints/func.sdc $(SYNTH)/seedsnipe_fec.sdc

$(SYNTH)/cell_counts.txt: $(SYNTH)/seedsnipe_fec.v flow/cell_counts.py
	python3 flow/cell_counts.py $< $(shell tclsh flow/libraries.tcl) > $@

# FLOORPLAN, SCAN SWAP, POWER GRID

floorplan: $(FLOORPLAN)/3_pdn.odb

# Core outline in um and pin order, frozen at RTL freeze for CORES = 3 and 6. Empty values derive
# them from the netlist.
# They are exported to the layout scripts, so plain assignments keep a sub-make for another core
# count from taking the caller's values; the command line still overrides them.
CORE_WIDTH =
CORE_HEIGHT =
PIN_ORDER =
ifeq ($(CORES),3)
CORE_WIDTH = 378.00
CORE_HEIGHT = 246.24
PIN_ORDER = views/pin_order.txt
endif
ifeq ($(CORES),6)
CORE_WIDTH = 378.00
CORE_HEIGHT = 408.24
PIN_ORDER = views/pin_order_c6.txt
endif
export CORE_WIDTH CORE_HEIGHT PIN_ORDER

$(FLOORPLAN)/1_floorplan.sha: $(SYNTH)/seedsnipe_fec.v FORCE
	$(call stamp,$(SYNTH)/seedsnipe_fec.v $(SYNTH)/seedsnipe_fec.sdc flow/floorplan.tcl $(PIN_ORDER) $(KIT),CORES=$(CORES) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) PIN_ORDER=$(PIN_ORDER))

$(FLOORPLAN)/1_floorplan.odb: $(FLOORPLAN)/1_floorplan.sha
	NETLIST=$(SYNTH)/seedsnipe_fec.v SDC=$(SYNTH)/seedsnipe_fec.sdc OUTPUT_DB=$@ REPORT_DIR=$(FLOORPLAN) \
	    $(call layout,flow/floorplan.tcl,$(FLOORPLAN)/1_floorplan.log)

$(FLOORPLAN)/2_scan_swap.sha: $(FLOORPLAN)/1_floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN)/1_floorplan.odb flow/hook.tcl flow/open.tcl $(wildcard flow/scan_swap.tcl) $(KIT),scan_swap)

$(FLOORPLAN)/2_scan_swap.odb: $(FLOORPLAN)/2_scan_swap.sha
	INPUT_DB=$(FLOORPLAN)/1_floorplan.odb SDC=$(SYNTH)/seedsnipe_fec.sdc OUTPUT_DB=$@ REPORT_DIR=$(FLOORPLAN) \
	    HOOK=flow/scan_swap.tcl $(call layout,flow/hook.tcl,$(FLOORPLAN)/2_scan_swap.log)
	@grep -h '^SKIPPED' $(FLOORPLAN)/2_scan_swap.log || true

$(FLOORPLAN)/3_pdn.sha: $(FLOORPLAN)/2_scan_swap.odb FORCE
	$(call stamp,$(FLOORPLAN)/2_scan_swap.odb flow/pdn.tcl flow/open.tcl $(KIT),pdn)

$(FLOORPLAN)/3_pdn.odb: $(FLOORPLAN)/3_pdn.sha
	INPUT_DB=$(FLOORPLAN)/2_scan_swap.odb SDC=$(SYNTH)/seedsnipe_fec.sdc OUTPUT_DB=$@ REPORT_DIR=$(FLOORPLAN) \
	    $(call layout,flow/pdn.tcl,$(FLOORPLAN)/3_pdn.log)

# PLACEMENT, SCAN STITCH, DETAILED PLACEMENT

place: $(PLACE)/reports/func/summary.txt $(PLACE)/reports/shift/summary.txt

$(PLACE)/4_global_place.sha: $(FLOORPLAN)/3_pdn.odb FORCE
	$(call stamp,$(FLOORPLAN)/3_pdn.odb flow/place.tcl flow/open.tcl $(KIT),global_place)

$(PLACE)/4_global_place.odb: $(PLACE)/4_global_place.sha
	INPUT_DB=$(FLOORPLAN)/3_pdn.odb SDC=$(SYNTH)/seedsnipe_fec.sdc OUTPUT_DB=$@ REPORT_DIR=$(PLACE) \
	    $(call layout,flow/place.tcl,$(PLACE)/4_global_place.log)

$(PLACE)/5_scan_stitch.sha: $(PLACE)/4_global_place.odb FORCE
	$(call stamp,$(PLACE)/4_global_place.odb flow/hook.tcl flow/open.tcl $(wildcard flow/scan_stitch.tcl) $(KIT),scan_stitch)

$(PLACE)/5_scan_stitch.odb: $(PLACE)/5_scan_stitch.sha
	INPUT_DB=$(PLACE)/4_global_place.odb SDC=$(SYNTH)/seedsnipe_fec.sdc OUTPUT_DB=$@ REPORT_DIR=$(PLACE) \
	    HOOK=flow/scan_stitch.tcl SCAN_CHAIN_MAP=$(PLACE)/scan_chains.txt \
	    $(call layout,flow/hook.tcl,$(PLACE)/5_scan_stitch.log)
	@grep -h '^SKIPPED' $(PLACE)/5_scan_stitch.log || true

$(PLACE)/6_detail_place.sha: $(PLACE)/5_scan_stitch.odb FORCE
	$(call stamp,$(PLACE)/5_scan_stitch.odb flow/detail_place.tcl flow/open.tcl $(KIT),detail_place)

$(PLACE)/6_detail_place.odb: $(PLACE)/6_detail_place.sha
	INPUT_DB=$(PLACE)/5_scan_stitch.odb SDC=$(SYNTH)/seedsnipe_fec.sdc OUTPUT_DB=$@ REPORT_DIR=$(PLACE) \
	    $(call layout,flow/detail_place.tcl,$(PLACE)/6_detail_place.log)

# Placed timing in each mode, from the mode's own constraints.
$(PLACE)/reports/%/summary.txt: $(PLACE)/6_detail_place.odb flow/report_timing.tcl constraints/%.sdc
	@mkdir -p $(dir $@)
	INPUT_DB=$< SDC=constraints/$*.sdc REPORT_DIR=$(dir $@) \
	    $(call layout,flow/report_timing.tcl,$(dir $@)report.log)

clean:
	rm -rf $(SYNTH) $(FLOORPLAN) $(PLACE)

FORCE:
