# OWN CHECKS AND SIGN-OFF OF THE FUNCTIONAL ECO

# The 2.0 rules are called with the ECO's paths where their variables allow it. Where a rule holds a
# path of the 2.0 build, its script is called here, so that the rules of the 2.0 levels stay as signed off.
FECO_CHECKS = check-floorplan check-chains scan-shift xprop xprop-bad targets targets-bad clock-tree clock-tree-bad \
    power-sources-check views-check views-check-bad latency-cores latency-cores-bad
FECO_OWN_CHECKS = $(addprefix functional-eco-,$(FECO_CHECKS))
FECO_SIGNOFF_CONFIG = signoff/seedsnipe_fec_c6_bypass.toml
FECO_LIMITS = signoff/seedsnipe_fec_c6.limits.toml           # included by the ECO configuration
FECO_POWER_SOURCES = signoff/seedsnipe_fec_c6.sources.toml   # included by the ECO configuration
FECO_BENCH = $(FECO_SOURCES)/tb/seedsnipe_fec_c6_tb.sv
FECO_BENCH_TOP = seedsnipe_fec_c6_tb

.PHONY: functional-eco-signoff functional-eco-signoff-command functional-eco-own-checks $(FECO_OWN_CHECKS)

# SIGN-OFF RUN

# This level alone, as make signoff runs it with the others
functional-eco-signoff:
	$(MAKE) functional-eco functional-eco-final functional-eco-views
	status=0; \
	$(MAKE) functional-eco-signoff-command || status=1; \
	$(MAKE) -k functional-eco-own-checks || status=1; \
	exit $$status

functional-eco-signoff-command:
	signoff run $(FECO_SIGNOFF_CONFIG) $(SIGNOFF_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(FECO)/signoff/run

functional-eco-own-checks: $(FECO_OWN_CHECKS)

# FLOORPLAN AND CHAINS

# The ECO has no placed database, so the placed-stage rules are run on its final DEF. This holds the
# new cells to the keepouts and the routed wires to the layers. utilization_placed then counts fill
# and is only reported.
functional-eco-check-floorplan:
	python3 scripts/check_floorplan/check_floorplan.py \
	    --placed-def $(FECO_FINAL)/seedsnipe_fec.def --floorplan-def $(FLOORPLAN)/1_floorplan.def \
	    --chains $(FECO)/scan_chains.txt --settings flow/settings.tcl \
	    --limits $(FECO_LIMITS) $(addprefix --lef ,$(KIT_LEFS))

functional-eco-check-chains:
	python3 scripts/check_floorplan/check_floorplan.py --stage routed \
	    --def $(FECO_FINAL)/seedsnipe_fec.def --chains $(FECO)/scan_chains.txt $(addprefix --lef ,$(KIT_LEFS))

# SCAN SHIFT

# scan_shift_map knows only the stage folders of the 2.0 flow, so the flush is run here with the
# chain map of the ECO. It takes 4 threads in place of the flow's 6.
functional-eco-scan-shift: SCAN_SHIFT = $(FECO)/scan_shift
functional-eco-scan-shift: SCAN_SHIFT_STAGE = seedsnipe_fec
functional-eco-scan-shift: scan_shift_map = $(FECO)/scan_chains.txt
functional-eco-scan-shift: THREADS = 4
functional-eco-scan-shift:
	@mkdir -p $(SCAN_SHIFT)
	INPUT_DB=$(FECO_FINAL)/seedsnipe_fec.odb OUTPUT_NETLIST=$(SCAN_SHIFT)/seedsnipe_fec.v \
	    $(call layout,scripts/scan_shift/write_netlist.tcl,$(SCAN_SHIFT)/seedsnipe_fec.log)
	$(scan_shift_run) --work $(SCAN_SHIFT)/seedsnipe_fec/flush
	$(scan_shift_run) --work $(SCAN_SHIFT)/seedsnipe_fec/broken --break 7

# FOUR-STATE RESET CHECK

# The file list of 2.0 with the patched RTL in place of rtl/
FECO_XPROP = $(FECO)/xprop

$(FECO_XPROP)/files.f: scripts/xprop/files.f $(FECO_SOURCES)/applied
	@mkdir -p $(FECO_XPROP)
	sed 's#^-y rtl#-y $(FECO_SOURCES)/rtl#' $< > $@
	@grep -q '^-y $(FECO_SOURCES)/rtl$$' $@ || { echo "xprop: no patched RTL folder in $@"; rm -f $@; exit 1; }

functional-eco-xprop: $(FECO_XPROP)/files.f
	$(call xprop_sim,$<,$(FECO_XPROP)/xprop.log) || { tail -20 $(FECO_XPROP)/xprop.log; exit 1; }
	@grep -q '^XPROP PASS' $(FECO_XPROP)/xprop.log || { tail -20 $(FECO_XPROP)/xprop.log; exit 1; }
	@grep -E '^(XPROP|activity)' $(FECO_XPROP)/xprop.log

# $(1) RTL file, $(2) register whose reset is dropped, $(3) run name, $(4) check that must report X
define feco_xprop_bad
	python3 scripts/xprop/drop_reset.py $(1) $(2) $(FECO_XPROP)/$(3) --files $(FECO_XPROP)/files.f
	@if $(call xprop_sim,$(FECO_XPROP)/$(3)/files.f,$(FECO_XPROP)/$(3).log); then echo "xprop-bad: the copy without the reset of $(2) passed"; exit 1; fi
	@grep -q 'XPROP FAIL: [0-9]* unknown' $(FECO_XPROP)/$(3).log || { tail -20 $(FECO_XPROP)/$(3).log; exit 1; }
	@grep -q '^X $(4) at' $(FECO_XPROP)/$(3).log || { echo "xprop-bad: no unknown $(4) in $(FECO_XPROP)/$(3).log"; exit 1; }
	@grep -m 3 '^X ' $(FECO_XPROP)/$(3).log; grep 'XPROP FAIL' $(FECO_XPROP)/$(3).log
endef

# drop_reset.py puts the copy in front of the file list that it is given, which must be the patched one.
functional-eco-xprop-bad: $(FECO_XPROP)/files.f
	$(call feco_xprop_bad,$(FECO_SOURCES)/$(XPROP_BAD_FILE),$(XPROP_BAD_REGISTER),bad,s_axi_bvalid)
	$(call feco_xprop_bad,$(FECO_SOURCES)/$(XPROP_BAD_ENABLE_FILE),$(XPROP_BAD_ENABLE_REGISTER),bad_enable,marker enable)

# SPECIFICATION TARGETS

FECO_TARGETS = $(FECO)/targets

functional-eco-targets: functional-eco-slvt-share functional-eco-port-latency functional-eco-idle-power

.PHONY: functional-eco-slvt-share functional-eco-port-latency functional-eco-idle-power

functional-eco-slvt-share:
	$(MAKE) slvt-share SLVT_DESIGN=$(FECO_FINAL)/seedsnipe_fec.def TARGETS=$(FECO_TARGETS)

# port-latency reads rtl/ and idle-power works in $(BUILD)/idle_power, so both scripts are called here.
functional-eco-port-latency: $(FECO_SOURCES)/applied
	$(PORT_LATENCY) --cores $(CORES) --rtl $(FECO_SOURCES)/rtl --work $(FECO)/port_latency/cores$(CORES) \
	    --out $(FECO_TARGETS)/port_latency.txt

# The vectors are the power workload of the ECO configuration.
functional-eco-idle-power: $(FECO_SOURCES)/applied
	$(IDLE_POWER) --bench $(FECO_BENCH) --bench-top $(FECO_BENCH_TOP) --cases tests/cases/cores6 \
	    --netlist $(FECO_FINAL)/seedsnipe_fec.v --spef $(FECO_VIEWS)/seedsnipe_fec_slow.spef \
	    --work $(FECO)/idle_power --out $(FECO_TARGETS)/idle_power.txt

# The late buffer goes into a copy of the patched RTL, at the ECO's core count.
functional-eco-targets-bad: TARGETS = $(FECO_TARGETS)
functional-eco-targets-bad: $(FECO_SOURCES)/applied
	$(MAKE) slvt-share-bad idle-power-bad TARGETS=$(FECO_TARGETS)
	$(call reject_each,$(PORT_LATENCY) --cores 3 --log,$(wildcard tests/cases/port_latency_bad/*.log),port latency: FAIL)
	python3 scripts/port_latency/late_buffer.py $(FECO_SOURCES)/rtl $(FECO)/port_latency/late_buffer/rtl
	$(call reject_each,$(PORT_LATENCY) --cores $(CORES) --work $(FECO)/port_latency/late_buffer --rtl,$(FECO)/port_latency/late_buffer/rtl,port latency: FAIL$(COMMA) collect latency 6 cycles is over 5)

# CLOCK TREE

FECO_CLOCK_TREE_SETTINGS = CLOCK_TREE_DB=$(FECO_FINAL)/seedsnipe_fec.odb CLOCK_TREE_WORK=$(FECO)/clock_tree \
    CLOCK_TREE_REPORT=$(FECO)/clock_tree/clock_tree.txt SKEW_BY_BRANCH_REPORT=$(FECO)/clock_tree/skew_by_branch.txt

functional-eco-clock-tree:
	$(MAKE) clock-tree $(FECO_CLOCK_TREE_SETTINGS)

# The ECO has no database without a clock tree, so the script must still stop on the placed 2.0 one.
functional-eco-clock-tree-bad:
	$(MAKE) clock-tree-bad $(FECO_CLOCK_TREE_SETTINGS)

# SUPPLY FEED POINTS

# The ECO leaves the bump grid as it is, so its final layout must give the feed points of 2.0.
functional-eco-power-sources-check:
	@mkdir -p $(FECO)/signoff
	python3 flow/power_sources.py $(FECO_FINAL)/seedsnipe_fec.def $(FECO)/signoff/sources.toml
	cmp $(FECO)/signoff/sources.toml $(FECO_POWER_SOURCES)

# HAND-OFF VIEWS

FECO_VIEWS_CHECK_SETTINGS = VIEWS_CHECK=$(FECO)/views_check VIEWS_CHECK_VIEWS=$(FECO_VIEWS) VIEWS_CHECK_FINAL=$(FECO_FINAL)

functional-eco-views-check:
	$(MAKE) views-check $(FECO_VIEWS_CHECK_SETTINGS)

functional-eco-views-check-bad:
	$(MAKE) views-check-bad $(FECO_VIEWS_CHECK_SETTINGS)

# LATENCY AT CORES = 6

# The patched RTL exists at CORES = 6 only, so latency-cores runs that core count on vectors from
# the patched model, with the bypass runs added. Its configuration names seedsnipe_fec_tb, so the
# patched CORES = 6 bench is copied under that name (the 2.0 benches differ only in their names and
# in the default of VECTOR_CORES, which the configuration sets). The copy replaces the bench in the
# simulator command of latency_cores.mk, whose $(RTL) is left for the sub-make to expand.
FECO_LATENCY = $(FECO)/latency_cores
FECO_LATENCY_BENCH = $(FECO_LATENCY)/seedsnipe_fec_tb.sv
FECO_LATENCY_RUNS = bypass bypass_write bypass_lock bypass_cfgreset
FECO_LATENCY_SETTINGS = LATENCY_SIM='$(subst tb/seedsnipe_fec_tb.sv,$(FECO_LATENCY_BENCH),$(value LATENCY_SIM))'
FECO_GEN_CASES = python3 $(FECO_SOURCES)/model/gen_cases.py --cores 6

$(FECO_LATENCY_BENCH): $(FECO_SOURCES)/applied
	@mkdir -p $(FECO_LATENCY)
	sed 's/^module $(FECO_BENCH_TOP);/module seedsnipe_fec_tb;/' $(FECO_BENCH) > $@
	@grep -q '^module seedsnipe_fec_tb;' $@ || { echo "latency: no module $(FECO_BENCH_TOP) in $(FECO_BENCH)"; rm -f $@; exit 1; }

# The bypass vectors go beside the others, which share none of their names.
functional-eco-latency-cores: $(FECO_LATENCY_BENCH)
	@rm -rf $(FECO_LATENCY)/cases
	$(FECO_GEN_CASES) --out $(FECO_LATENCY)/cases > $(FECO_LATENCY)/cases.log 2>&1 || { tail -5 $(FECO_LATENCY)/cases.log; exit 1; }
	$(FECO_GEN_CASES) --bypass --out $(FECO_LATENCY)/cases >> $(FECO_LATENCY)/cases.log 2>&1 || { tail -5 $(FECO_LATENCY)/cases.log; exit 1; }
	$(MAKE) --no-print-directory latency-cores LATENCY_CORES=6 $(FECO_LATENCY_SETTINGS) RTL='$(FECO_SOURCES)/rtl/*.v' \
	    LATENCY_RUNS='$(LATENCY_RUNS) $(FECO_LATENCY_RUNS)' LATENCY_VECTORS=$(FECO_LATENCY)/cases LATENCY_WORK=$(FECO_LATENCY)

# The rejections of latency-cores-bad on the patched RTL and bench. A missing vector folder stands
# in for the core count that the model refuses. The bound is crossed at CORES = 3 on the committed
# vectors, as in latency-bound-bad, because at CORES = 6 the bench stops at its own limit of 480
# cycles before the bound is read.
FECO_LATENCY_BAD = $(FECO_LATENCY)/bad
FECO_LATENCY_OVER_RTL = $(FECO_LATENCY_BAD)/bound_rtl

functional-eco-latency-cores-bad: LATENCY_WORK = $(FECO_LATENCY)
functional-eco-latency-cores-bad: $(FECO_LATENCY_BENCH)
	@rm -rf $(FECO_LATENCY_BAD) && mkdir -p $(FECO_LATENCY_BAD)
	$(FECO_GEN_CASES) --only gaps --out $(FECO_LATENCY_BAD)/cases > $(FECO_LATENCY_BAD)/cases.log 2>&1 || { tail -5 $(FECO_LATENCY_BAD)/cases.log; exit 1; }
	$(call latency_reject,base,LATENCY_CORES=6 $(FECO_LATENCY_SETTINGS) RTL='$(FECO_SOURCES)/rtl/*.v' LATENCY_RUNS=gaps LATENCY_VECTORS=$(FECO_LATENCY_BAD)/cases LATENCY_BASE=249,PARAMS gives L 466$(COMMA) want 465)
	$(call latency_reject,interval,LATENCY_CORES=6 $(FECO_LATENCY_SETTINGS) RTL='$(FECO_SOURCES)/rtl/*.v' LATENCY_RUNS=gaps LATENCY_VECTORS=$(FECO_LATENCY_BAD)/cases LATENCY_INTERVAL_RUN=gaps,0 codeword_cycles figures)
	$(call latency_reject,run,LATENCY_CORES=6 $(FECO_LATENCY_SETTINGS) RTL='$(FECO_SOURCES)/rtl/*.v' LATENCY_RUNS=missing LATENCY_VECTORS=$(FECO_LATENCY_BAD)/cases,BENCH FAIL)
	$(call latency_reject,vectors,LATENCY_CORES=6 $(FECO_LATENCY_SETTINGS) RTL='$(FECO_SOURCES)/rtl/*.v' LATENCY_RUNS=gaps LATENCY_VECTORS=$(FECO_LATENCY_BAD)/none,no vector folder)
	@mkdir -p $(FECO_LATENCY_OVER_RTL)
	@cp $(FECO_SOURCES)/rtl/*.v $(FECO_LATENCY_OVER_RTL)/
	@sed -i 's/localparam LATENCY_BASE = [0-9]*;/localparam LATENCY_BASE = $(LATENCY_OVER_BASE);/' $(FECO_LATENCY_OVER_RTL)/seedsnipe_fec.v
	@grep -q 'localparam LATENCY_BASE = $(LATENCY_OVER_BASE);' $(FECO_LATENCY_OVER_RTL)/seedsnipe_fec.v || \
	    { echo "latency-cores-bad: no LATENCY_BASE in $(FECO_LATENCY_OVER_RTL)/seedsnipe_fec.v"; exit 1; }
	$(call latency_reject,bound,LATENCY_CORES=3 $(FECO_LATENCY_SETTINGS) RTL='$(FECO_LATENCY_OVER_RTL)/*.v' LATENCY_RUNS=registers LATENCY_VECTORS=tests/cases LATENCY_BASE=$(LATENCY_OVER_BASE),PARAMS gives L 373$(COMMA) above the bound of 372)

# CI LANE OF THE ECO

# The function checks of the ECO configuration run beside the flows. The rest follows the CORES = 6
# flow in its own sub-make, because it edits the 2.0 layout that that flow builds: the ECO stage
# with its timing and router violations against signoff/pending, the chain rules on its final DEF,
# early sign-off and the equivalence proofs.
.PHONY: ci-functional-eco ci-functional-eco-function

ci-functional-eco-function:
	$(TIMED) signoff run $(FECO_SIGNOFF_CONFIG) $(SIGNOFF_BUILD) --only lock,design,bench -j $(CI_JOBS) --out $(FECO)/ci/function

ci-functional-eco:
	$(TIMED) $(MAKE) functional-eco
	$(TIMED) $(FLOW_CHECK) --reports $(FECO)/reports --stage functional_eco --drc $(FECO)/drc_count.txt
	$(TIMED) $(MAKE) functional-eco-final functional-eco-check-chains
	$(TIMED) signoff run $(FECO_SIGNOFF_CONFIG) $(SIGNOFF_BUILD) --early $(FECO_FINAL)/seedsnipe_fec.def -j $(CI_JOBS) \
	    --out $(FECO)/ci/early
	$(TIMED) $(MAKE) functional-eco-proof
