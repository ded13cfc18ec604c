# SCAN AND FLOORPLAN CHECKS

# Included by the Makefile after SYNTH, FLOORPLAN and PLACE are set.
SCAN_SHIFT = $(BUILD)/scan_shift
KIT_LEFS = $(shell echo 'source flow/kit.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
KIT_SLOW_LIBS = $(shell echo 'source flow/kit.tcl; puts $$slow_libs' | tclsh)

.PHONY: check-floorplan check-floorplan-cases scan-shift

check-floorplan: $(PLACE)/6_detail_place.odb
	python3 scripts/check_floorplan/check_floorplan.py \
	    --placed-def $(PLACE)/6_detail_place.def --floorplan-def $(FLOORPLAN)/1_floorplan.def \
	    --chains $(PLACE)/scan_chains.txt --settings flow/settings.tcl \
	    --limits signoff/seedsnipe_fec.limits.toml $(addprefix --lef ,$(KIT_LEFS))

check-floorplan-cases:
	python3 scripts/check_floorplan/test_bad_inputs.py --work $(BUILD)/check_floorplan

# The flush reads the placed database unless SCAN_SHIFT_DB names a later one,
# as a path (build/cts/7_cts.odb). The chain map stays the placement's.
SCAN_SHIFT_DB ?= $(PLACE)/6_detail_place.odb
SCAN_SHIFT_STAGE := $(basename $(notdir $(SCAN_SHIFT_DB)))

$(SCAN_SHIFT)/$(SCAN_SHIFT_STAGE).v: $(SCAN_SHIFT_DB)
	@mkdir -p $(SCAN_SHIFT)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(call layout,scripts/scan_shift/write_netlist.tcl,$(SCAN_SHIFT)/$(SCAN_SHIFT_STAGE).log)

# Four-state simulation with cell models from the slow Liberty files. The runner
# appends its file list, which also holds the chain lengths as plusargs.
SCAN_SHIFT_SIM = poppy sim --top scan_shift_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS) -f
scan_shift_run = python3 scripts/scan_shift/run_scan_shift.py --netlist $(SCAN_SHIFT)/$(SCAN_SHIFT_STAGE).v \
    --chains $(PLACE)/scan_chains.txt $(addprefix --liberty ,$(KIT_SLOW_LIBS)) --simulator "$(SCAN_SHIFT_SIM)"

# The second run breaks one chain in a copy and passes only if the flush then fails.
scan-shift: $(SCAN_SHIFT)/$(SCAN_SHIFT_STAGE).v
	$(scan_shift_run) --work $(SCAN_SHIFT)/$(SCAN_SHIFT_STAGE)/flush
	$(scan_shift_run) --work $(SCAN_SHIFT)/$(SCAN_SHIFT_STAGE)/broken --break 7
