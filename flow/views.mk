# HAND-OFF VIEWS

# VIEWS_FROM holds the final seedsnipe_fec.odb, .def and .v. The layout goes beside the final DEF,
# where the sign-off configuration reads it.
VIEWS = $(BUILD)/views
VIEWS_FROM ?= $(FINAL)
VIEWS_GDS ?= $(FINAL)/seedsnipe_fec.gds
PARASITICS ?= extract
PYTHON_EXE ?= python3

ASAP7 = $(FLOW_HOME)/platforms/asap7
CELL_GDS = $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds
KIT_LEFS = $(shell echo 'source flow/kit.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)

# The kit ships no layout for either memory macro, so they stay empty cells in the GDS.
NO_LAYOUT = fakeram7_64x256 fakeregfile_128x64

VIEW_FILES = $(VIEWS_GDS) $(VIEWS)/seedsnipe_fec.lef $(VIEWS)/pin_order.txt $(VIEWS)/seedsnipe_fec.v \
    $(VIEWS)/seedsnipe_fec_func.sdc $(VIEWS)/seedsnipe_fec_shift.sdc \
    $(VIEWS)/seedsnipe_fec_slow.lib $(VIEWS)/seedsnipe_fec_slow.spef \
    $(VIEWS)/seedsnipe_fec_fast.lib $(VIEWS)/seedsnipe_fec_fast.spef

.PHONY: views gds

views: $(VIEWS)/manifest.txt
gds: $(VIEWS_GDS)

# GDS

$(VIEWS_GDS): $(VIEWS_FROM)/seedsnipe_fec.def flow/merge_gds.py $(KIT)
	@mkdir -p $(VIEWS)
	/usr/bin/time -f "stage wall %e s, peak %M kB" $(PYTHON_EXE) flow/merge_gds.py --def $< --top seedsnipe_fec \
	    --tech $(ASAP7)/KLayout/asap7.lyt --lef $(KIT_LEFS) --gds $(CELL_GDS) --no-layout $(NO_LAYOUT) \
	    --report $(VIEWS)/gds_check.txt --output $@ > $(VIEWS)/merge_gds.log 2>&1 || { tail -3 $(VIEWS)/merge_gds.log; exit 1; }
	@cat $(VIEWS)/gds_check.txt

# ABSTRACT AND PIN ORDER

$(VIEWS)/seedsnipe_fec.lef $(VIEWS)/pin_order.txt &: $(VIEWS_FROM)/seedsnipe_fec.def flow/write_views.tcl $(KIT)
	@mkdir -p $(VIEWS)
	INPUT_DB=$(VIEWS_FROM)/seedsnipe_fec.odb SDC=constraints/func.sdc OUTPUT_DIR=$(VIEWS) \
	    $(call layout,flow/write_views.tcl,$(VIEWS)/write_views.log)

# TIMING MODELS AND PARASITICS

# The clock port's driving cell would count into every arc of the model, so its lines are left out.
$(VIEWS)/seedsnipe_fec_model.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

# The models are made again when the database, the scripts or the way to the parasitics change.
$(VIEWS)/liberty.sha: $(VIEWS_FROM)/seedsnipe_fec.def $(VIEWS)/seedsnipe_fec_model.sdc FORCE
	$(call stamp,$(VIEWS_FROM)/seedsnipe_fec.odb $(VIEWS)/seedsnipe_fec_model.sdc flow/write_liberty.tcl $(KIT),PARASITICS=$(PARASITICS))

$(VIEWS)/seedsnipe_fec_%.lib $(VIEWS)/seedsnipe_fec_%.spef &: $(VIEWS)/liberty.sha
	INPUT_DB=$(VIEWS_FROM)/seedsnipe_fec.odb SDC=$(VIEWS)/seedsnipe_fec_model.sdc CORNER=$* PARASITICS=$(PARASITICS) \
	    OUTPUT_DIR=$(VIEWS) $(call layout,flow/write_liberty.tcl,$(VIEWS)/write_liberty_$*.log)

# The fast corner waits for the slow one, so that the two sessions never share the memory.
$(VIEWS)/seedsnipe_fec_fast.lib $(VIEWS)/seedsnipe_fec_fast.spef: | $(VIEWS)/seedsnipe_fec_slow.lib

# CONSTRAINTS AND NETLIST

$(VIEWS)/seedsnipe_fec_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/seedsnipe_fec.v: $(VIEWS_FROM)/seedsnipe_fec.v
	@mkdir -p $(VIEWS)
	cp $< $@

# CHECK

$(VIEWS)/manifest.txt: $(VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@grep -q '^MACRO seedsnipe_fec' $(VIEWS)/seedsnipe_fec.lef || { echo "views: the abstract has no MACRO seedsnipe_fec"; exit 1; }
	@for corner in slow fast; do \
	    grep -q 'cell *( *"\?seedsnipe_fec"\? *)' $(VIEWS)/seedsnipe_fec_$$corner.lib || { echo "views: the $$corner model has no cell seedsnipe_fec"; exit 1; }; \
	    grep -q '^\*D_NET' $(VIEWS)/seedsnipe_fec_$$corner.spef || { echo "views: the $$corner SPEF has no net"; exit 1; }; \
	done
	@lef_pins=$$(grep -c 'USE \(SIGNAL\|CLOCK\)' $(VIEWS)/seedsnipe_fec.lef); table_pins=$$(($$(grep -vc '^#' $(VIEWS)/pin_order.txt) - 1)); \
	    test "$$lef_pins" -gt 0 -a "$$lef_pins" -eq "$$table_pins" || { echo "views: $$lef_pins signal pins in the abstract, $$table_pins in the pin order"; exit 1; }
	@echo "parasitics: $(PARASITICS)" > $@.new
	@sha256sum $^ >> $@.new
	@mv $@.new $@
	@cat $@
