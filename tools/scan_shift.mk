# SCAN AND FLOORPLAN CHECKS

# Included by the Makefile after SYNTH, FLOORPLAN and PLACE are set.
SCAN_SHIFT = $(BUILD)/scan_shift
KIT_LEFS = $(shell echo 'source flow/kit.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
KIT_SLOW_LIBS = $(shell echo 'source flow/kit.tcl; puts $$slow_libs' | tclsh)

.PHONY: check-floorplan check-floorplan-cases check-chains scan-shift

check-floorplan: $(PLACE)/6_detail_place.odb
	python3 scripts/check_floorplan/check_floorplan.py \
	    --placed-def $(PLACE)/6_detail_place.def --floorplan-def $(FLOORPLAN)/1_floorplan.def \
	    --chains $(PLACE)/scan_chains.txt --settings flow/settings.tcl \
	    --limits signoff/$(LEVEL).limits.toml $(addprefix --lef ,$(KIT_LEFS))

# At CORES = 6 a case of its own is made from the placement.
check-floorplan-cases: $(if $(filter 6,$(CORES)),$(PLACE)/6_detail_place.odb)
	python3 scripts/check_floorplan/test_bad_inputs.py --work $(BUILD)/check_floorplan \
	    $(if $(filter 6,$(CORES)),--cores6 $(PLACE)/6_detail_place.def $(FLOORPLAN)/1_floorplan.def $(PLACE)/scan_chains.txt)

# Chain rules on the final layout, lockup latches included, against the map written with the
# clock tree. It reads the DEF that make final left, because FINAL and CTS are set after this
# file is read. The floorplan checks stay with check-floorplan.
SCAN_CHAIN_FINAL = $(CTS)/scan_chains.txt

check-chains:
	python3 scripts/check_floorplan/check_floorplan.py --stage routed \
	    --def $(FINAL)/seedsnipe_fec.def --chains $(SCAN_CHAIN_FINAL) $(addprefix --lef ,$(KIT_LEFS))

# The flush reads the placed database unless SCAN_SHIFT_DB names a later one,
# as a path (build/cts/7_cts.odb). The chains are reordered with the clock tree,
# so every database from the CTS stage on takes the map written there.
SCAN_SHIFT_DB ?= $(PLACE)/6_detail_place.odb
SCAN_SHIFT_STAGE := $(basename $(notdir $(SCAN_SHIFT_DB)))
scan_shift_map = $(strip \
    $(if $(filter $(PLACE)/%,$(SCAN_SHIFT_DB)),$(PLACE)/scan_chains.txt, \
    $(if $(filter $(CTS)/% $(ROUTE)/% $(ECO)/% $(FINAL)/%,$(SCAN_SHIFT_DB)),$(SCAN_CHAIN_FINAL), \
    $(error SCAN_SHIFT_DB $(SCAN_SHIFT_DB) is in no stage folder of $(BUILD)))))

$(SCAN_SHIFT)/$(SCAN_SHIFT_STAGE).v: $(SCAN_SHIFT_DB)
	@mkdir -p $(SCAN_SHIFT)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(call layout,scripts/scan_shift/write_netlist.tcl,$(SCAN_SHIFT)/$(SCAN_SHIFT_STAGE).log)

# Four-state simulation with cell models written from the slow Liberty files. The runner
# completes the model command with the output file, and appends its file list, which also
# holds the chain lengths as plusargs, to the simulator command.
SCAN_SHIFT_MODELS = gatesyn models $(addprefix --lib ,$(KIT_SLOW_LIBS)) -o
SCAN_SHIFT_SIM = poppy sim --top scan_shift_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS) -f
scan_shift_run = python3 scripts/scan_shift/run_scan_shift.py --netlist $(SCAN_SHIFT)/$(SCAN_SHIFT_STAGE).v \
    --chains $(scan_shift_map) $(addprefix --liberty ,$(KIT_SLOW_LIBS)) \
    --models "$(SCAN_SHIFT_MODELS)" --simulator "$(SCAN_SHIFT_SIM)"

# The second run breaks one chain in a copy and passes only if the flush then fails.
scan-shift: $(SCAN_SHIFT)/$(SCAN_SHIFT_STAGE).v
	$(scan_shift_run) --work $(SCAN_SHIFT)/$(SCAN_SHIFT_STAGE)/flush
	$(scan_shift_run) --work $(SCAN_SHIFT)/$(SCAN_SHIFT_STAGE)/broken --break 7
