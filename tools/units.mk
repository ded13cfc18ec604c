# SYNTHESIS BY MODULE

# The submodules of the units are kept apart as well, so the report by module splits every unit.
# The GF multipliers stay flattened into their parents, because keeping each of the 600 constant
# ones apart stops the sharing of their XOR trees and adds some 2,500 cells to the RS decoder.
UNITS_SYNTH = $(BUILD)/synth_units
UNIT_FILES = $(sort $(wildcard rtl/rs_*.v rtl/ldpc_*.v))
UNIT_MODULES ?= $(filter-out rs_gf_multiplier rs_gf_constant_multiplier,$(basename $(notdir $(UNIT_FILES))))
AREA_UNITS = rs_decoder ldpc_core
AREA_SCRIPT = scripts/area_by_module/area_by_module.py

.PHONY: synth-units synth-units-bad

synth-units: $(UNITS_SYNTH)/area_by_module.txt
	@cat $<

$(UNITS_SYNTH)/inputs.sha: $(KIT_COPIES)/fakeregfile_128x64.lef FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/func.sdc $(KIT),CORES=$(CORES) KEEP=$(UNIT_MODULES) $(TOOL_VERSIONS))

$(UNITS_SYNTH)/cell_usage.txt: $(UNITS_SYNTH)/inputs.sha
	rm -rf $(UNITS_SYNTH)/stages
	KEEP_SUBMODULES="$(UNIT_MODULES)" $(call synthesize,$(UNITS_SYNTH),$(RTL))

# The release synthesis gives the counts without the kept submodules.
$(UNITS_SYNTH)/area_by_module.txt: $(UNITS_SYNTH)/cell_usage.txt $(SYNTH)/seedsnipe_fec.v $(AREA_SCRIPT)
	python3 $(AREA_SCRIPT) $< $(AREA_UNITS) --release $(SYNTH)/cell_usage.txt > $@.new
	mv $@.new $@

# A report with one line that does not parse, and one that is missing, must both be refused
# with their own message.
AREA_BAD = tests/cases/area_by_module_bad

synth-units-bad:
	@for case in "cell_usage.txt:7: line does not parse" "missing.txt:cannot read"; do \
	    report=$(AREA_BAD)/$${case%%:*}; \
	    reason="$${case#*:}"; \
	    if message=$$(python3 $(AREA_SCRIPT) $$report $(AREA_UNITS) 2>&1 > /dev/null); then \
	        echo "area by module: $$report was accepted"; exit 1; \
	    fi; \
	    echo "$$message"; \
	    case "$$message" in *"$$reason"*) ;; *) echo "area by module: $$report refused for another reason"; exit 1;; esac; \
	done
	@echo "area by module: both bad reports refused"
