# FUNCTIONAL ECO: BYPASS CORRECTION ON THE CORES = 6 LAYOUT OF RELEASE 2.0

# rtl/, model/ and tb/ stay as frozen at 2.0. The change is a set of patches that are applied to
# copies here, and the routed 2.0 database is edited by a stage of its own.
FECO = $(BUILD)/functional_eco
FECO_PATCHES = $(sort $(wildcard eco/bypass_correct/*.patch))
FECO_SOURCES = $(FECO)/src
FECO_RTL = $(sort $(wildcard rtl/*.v))
FECO_PATCHED_RTL = $(addprefix $(FECO_SOURCES)/,$(FECO_RTL))
FECO_SYNTH = $(FECO)/synth
FECO_FINAL = $(FECO)/final

.PHONY: functional-eco-sources functional-eco-synth functional-eco functional-eco-final

functional-eco-sources: $(FECO_SOURCES)/applied
functional-eco-synth: $(FECO_SYNTH)/seedsnipe_fec.v
functional-eco: $(FECO)/11_functional_eco.odb $(FECO)/scan_chains.txt $(FECO)/reports/func/summary.txt $(FECO)/reports/shift/summary.txt
functional-eco-final: $(FECO_FINAL)/seedsnipe_fec.def $(FECO_FINAL)/seedsnipe_fec.v $(FECO)/patched/seedsnipe_fec.v

# PATCHED COPIES

$(FECO_SOURCES)/inputs.sha: FORCE
	$(call stamp,$(FECO_PATCHES) $(FECO_RTL) $(sort $(wildcard model/*.py model/fec_model/*.py)) tb/seedsnipe_fec_c6_tb.sv,patches)

$(FECO_SOURCES)/applied: $(FECO_SOURCES)/inputs.sha
	rm -rf $(FECO_SOURCES)/rtl $(FECO_SOURCES)/model $(FECO_SOURCES)/tb
	mkdir -p $(FECO_SOURCES)
	cp -r rtl model tb $(FECO_SOURCES)/
	rm -rf $(FECO_SOURCES)/model/__pycache__ $(FECO_SOURCES)/model/fec_model/__pycache__
	for patch in $(FECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(FECO_SOURCES) < $$patch || exit 1; done
	touch $@

# SYNTHESIS WITH THE 2.0 SETTINGS

$(FECO_SYNTH)/inputs.sha: $(FECO_SOURCES)/applied $(KIT_COPIES)/fakeregfile_128x64.lef FORCE
	$(call stamp,$(FECO_PATCHED_RTL) tools/synth.tcl constraints/func.sdc $(KIT),CORES=$(CORES) KEEP=$(SYNTH_KEEP) THREADS=$(THREADS) $(TOOL_VERSIONS))

$(FECO_SYNTH)/seedsnipe_fec.v: $(FECO_SYNTH)/inputs.sha
	rm -rf $(FECO_SYNTH)/stages
	KEEP_SUBMODULES="$(SYNTH_KEEP)" $(call synthesize,$(FECO_SYNTH),$(FECO_PATCHED_RTL))
	cp constraints/func.sdc $(FECO_SYNTH)/seedsnipe_fec.sdc

# PLAN OF THE EDITS
# The database's netlist, the frozen synthesized netlist (whose gate names the database keeps)
# and the patched one give the cells to add, the pins to rewire and the gates that become dead.
FECO_PLAN_INPUTS = $(FINAL)/seedsnipe_fec.v $(SYNTH)/seedsnipe_fec.v $(FECO_SYNTH)/seedsnipe_fec.v \
    eco/bypass_correct/changes.txt flow/functional_eco_plan.py flow/netlist_cones.py
FECO_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(KIT_COPIES)/fakeregfile_128x64.lef

$(FECO)/plan.tcl: $(FECO_PLAN_INPUTS)
	python3 flow/functional_eco_plan.py --database $(FINAL)/seedsnipe_fec.v --synth $(SYNTH)/seedsnipe_fec.v \
	    --patched $(FECO_SYNTH)/seedsnipe_fec.v --changes eco/bypass_correct/changes.txt \
	    --liberty $(shell tclsh flow/libraries.tcl) --macro-lef $(FECO_MACRO_LEFS) --output $@ > $(FECO)/plan.log
	@cat $(FECO)/plan.log

# PATCHED NETLIST
# The same edits on the 2.0 synthesized netlist give the netlist that the ECO's final netlist must
# match gate for gate. The resynthesis of the patched RTL restructures units that the change does
# not touch (the Chien search's registers among them), which the sign-off equivalence check could
# not decide on 27 registers.
FECO_PATCHED = $(FECO)/patched

# The proof takes its guide from the stages of the patched RTL's synthesis, which the final netlist
# was proved with; the 2.0 stages left the proof without an answer within its 600 s.
$(FECO_PATCHED)/seedsnipe_fec.v: $(FECO_PLAN_INPUTS)
	@mkdir -p $(FECO_PATCHED)
	python3 flow/functional_eco_plan.py --database $(SYNTH)/seedsnipe_fec.v --synth $(SYNTH)/seedsnipe_fec.v \
	    --patched $(FECO_SYNTH)/seedsnipe_fec.v --changes eco/bypass_correct/changes.txt \
	    --liberty $(shell tclsh flow/libraries.tcl) --macro-lef $(FECO_MACRO_LEFS) \
	    --netlist-output $@ --flop-master DFFHQNx1_ASAP7_75t_L > $(FECO_PATCHED)/plan.log
	rm -rf $(FECO_PATCHED)/stages
	cp -r $(FECO_SYNTH)/stages $(FECO_PATCHED)/stages

# THE STAGE ON THE 2.0 FINAL DATABASE

$(FECO)/11_functional_eco.sha: $(FECO)/plan.tcl FORCE
	$(call stamp,$(FINAL)/seedsnipe_fec.odb $(FECO)/plan.tcl flow/functional_eco.tcl flow/finish_route.tcl flow/fences.tcl constraints/func.sdc constraints/shift.sdc $(ROUTE_KIT),functional_eco)

$(FECO)/11_functional_eco.odb: $(FECO)/11_functional_eco.sha
	INPUT_DB=$(FINAL)/seedsnipe_fec.odb PLAN=$(FECO)/plan.tcl SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	    OUTPUT_DB=$@ REPORT_DIR=$(FECO) $(call layout,flow/functional_eco.tcl,$(FECO)/11_functional_eco.log)

$(FECO)/scan_chains.txt: $(FECO)/11_functional_eco.odb $(CTS)/scan_chains.txt flow/functional_eco_chains.py
	python3 flow/functional_eco_chains.py $(CTS)/scan_chains.txt $(FECO)/chain_inserts.txt $@

$(FECO)/reports/%/summary.txt: $(FECO)/11_functional_eco.odb constraints/%.sdc $(ROUTE_KIT)
	@mkdir -p $(dir $@)
	INPUT_DB=$< SDC=constraints/$*.sdc REPORT_DIR=$(dir $@) \
	    $(call layout,flow/report_corners.tcl,$(dir $@)report.log)

$(FECO_FINAL)/seedsnipe_fec.odb $(FECO_FINAL)/seedsnipe_fec.def $(FECO_FINAL)/seedsnipe_fec.v &: $(FECO)/11_functional_eco.odb flow/write_final.tcl $(ROUTE_KIT)
	@mkdir -p $(FECO_FINAL)
	INPUT_DB=$< SDC=constraints/func.sdc OUTPUT_DIR=$(FECO_FINAL) REPORT_DIR=$(FECO_FINAL) \
	    $(call layout,flow/write_final.tcl,$(FECO_FINAL)/write_final.log)

# HAND-OFF VIEWS OF THE ECO BUILD
# The view rules of the flow run on the ECO's final database in a folder of their own.
FECO_VIEWS = $(FECO)/views
FECO_VIEW_SETTINGS = VIEWS_FROM=$(FECO_FINAL) VIEWS=$(FECO_VIEWS) VIEWS_GDS=$(FECO_FINAL)/seedsnipe_fec.gds

.PHONY: functional-eco-views functional-eco-proof
functional-eco-views: $(FECO_FINAL)/seedsnipe_fec.def $(FECO_FINAL)/seedsnipe_fec.v
	$(MAKE) views $(FECO_VIEW_SETTINGS)

# EQUIVALENCE
# The resynthesized and the patched netlist, and the ECO's final netlist, against the patched RTL.
functional-eco-proof: $(FECO_FINAL)/seedsnipe_fec.v $(FECO_SYNTH)/seedsnipe_fec.v $(FECO_PATCHED)/seedsnipe_fec.v
	$(MAKE) proof PROOF_RTL="$(FECO_PATCHED_RTL)" PROOF_SYNTH=$(FECO_SYNTH) \
	    PROOF_NETLIST=$(FECO_FINAL)/seedsnipe_fec.v EQCHECK_DIR=$(shell readlink -f $(BUILD))/functional_eco/eqcheck
	$(MAKE) proof PROOF_RTL="$(FECO_PATCHED_RTL)" PROOF_SYNTH=$(FECO_PATCHED) \
	    PROOF_NETLIST=$(FECO_FINAL)/seedsnipe_fec.v EQCHECK_DIR=$(shell readlink -f $(BUILD))/functional_eco/eqcheck_patched

# Layout picture of the ECO build with its new cells marked, written by flow/picture.py.
.PHONY: functional-eco-picture
functional-eco-picture: $(FECO_FINAL)/seedsnipe_fec.def $(FINAL)/seedsnipe_fec.def flow/picture.py
	python3 flow/picture.py $< doc/images/bypass_eco_layout.png --mark-new $(FINAL)/seedsnipe_fec.def \
	    --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	    --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# Vectors of the patched model, the patched bench on the 2.0 RTL, own checks, sign-off run and CI
# lane of the ECO build
include eco/bypass_correct/bench.mk flow/functional_eco_checks.mk

# Setup and hold into the changed and new registers on the 2.0 and the ECO final databases.
.PHONY: functional-eco-changed-paths
functional-eco-changed-paths: $(FECO_FINAL)/seedsnipe_fec.odb $(FINAL)/seedsnipe_fec.odb flow/changed_paths.tcl
	INPUT_DB=$(FINAL)/seedsnipe_fec.odb SDC=constraints/func.sdc OUTPUT=$(FECO)/changed_paths_2_0.txt \
	    $(call layout,flow/changed_paths.tcl,$(FECO)/changed_paths_2_0.log)
	INPUT_DB=$(FECO_FINAL)/seedsnipe_fec.odb SDC=constraints/func.sdc OUTPUT=$(FECO)/changed_paths_eco.txt \
	    $(call layout,flow/changed_paths.tcl,$(FECO)/changed_paths_eco.log)
	paste -d ' ' $(FECO)/changed_paths_2_0.txt $(FECO)/changed_paths_eco.txt
