# HAND-OFF VIEW CHECKS

# The abstract against the final DEF, and each corner's timing model against flat timing of the
# final layout at the ports. Results go to $(VIEWS_CHECK).
VIEWS_CHECK = $(BUILD)/views_check
VIEWS_CHECK_VIEWS ?= $(BUILD)/views
VIEWS_CHECK_FINAL ?= $(BUILD)/final
VIEWS_CHECK_CASES = tests/cases/views_check_bad
LEF_PINS = python3 scripts/views_check/lef_pins.py
LIBERTY_PORTS = python3 scripts/views_check/liberty_ports.py

.PHONY: views-check views-check-bad lef-pins liberty-ports

views-check: lef-pins liberty-ports

lef-pins:
	@mkdir -p $(VIEWS_CHECK)
	$(LEF_PINS) --def $(VIEWS_CHECK_FINAL)/seedsnipe_fec.def --out $(VIEWS_CHECK)/lef_pins.txt \
	    --lef $(VIEWS_CHECK_VIEWS)/seedsnipe_fec.lef

# $(1) corner, $(2) folder for the report and the log
flat_ports = INPUT_DB=$(VIEWS_CHECK_FINAL)/seedsnipe_fec.odb SDC=$(VIEWS_CHECK_VIEWS)/seedsnipe_fec_model.sdc \
    SPEF=$(VIEWS_CHECK_VIEWS)/seedsnipe_fec_$(1).spef CORNER=$(1) OUTPUT=$(2)/flat_$(1).txt THREADS=4 \
    $(call layout,scripts/views_check/flat_ports.tcl,$(2)/flat_$(1).log)

# One flat session at a time, then both comparisons, so that a slow failure still shows the fast figures.
liberty-ports:
	@mkdir -p $(VIEWS_CHECK)
	@rm -f $(VIEWS_CHECK)/flat_slow.txt $(VIEWS_CHECK)/flat_fast.txt
	$(call flat_ports,slow,$(VIEWS_CHECK)) || { tail -n 3 $(VIEWS_CHECK)/flat_slow.log; exit 1; }
	$(call flat_ports,fast,$(VIEWS_CHECK)) || { tail -n 3 $(VIEWS_CHECK)/flat_fast.log; exit 1; }
	status=0; for corner in slow fast; do \
	    $(LIBERTY_PORTS) --flat $(VIEWS_CHECK)/flat_$$corner.txt --out $(VIEWS_CHECK)/liberty_$$corner.txt \
	        --liberty $(VIEWS_CHECK_VIEWS)/seedsnipe_fec_$$corner.lib || status=1; \
	done; exit $$status

# $(1) command that takes the input last, $(2) inputs, $(3) start of the check's FAIL line.
# Each input must be rejected by that line, so a crash or a missing tool does not count.
define views_reject_each
	@mkdir -p $(VIEWS_CHECK)
	@for input in $(2); do \
	    if $(1) $$input > $(VIEWS_CHECK)/rejected.log 2>&1; then echo "$$input was accepted"; exit 1; fi; \
	    grep -q '^$(3)' $(VIEWS_CHECK)/rejected.log || { cat $(VIEWS_CHECK)/rejected.log; exit 1; }; \
	    echo "$$input: $$(grep '^$(3)' $(VIEWS_CHECK)/rejected.log)"; \
	done
endef

# The reference extracts must pass, so that each bad one fails on its own change. The flat session
# must stop on a corner that has no model.
views-check-bad:
	$(LEF_PINS) --def $(VIEWS_CHECK_CASES)/extract.def --lef $(VIEWS_CHECK_CASES)/reference.lef
	$(call views_reject_each,$(LEF_PINS) --def $(VIEWS_CHECK_CASES)/extract.def --lef,$(wildcard $(VIEWS_CHECK_CASES)/pin_*.lef),lef pins: FAIL)
	$(LIBERTY_PORTS) --flat $(VIEWS_CHECK_CASES)/flat_slow.txt --liberty $(VIEWS_CHECK_CASES)/reference.lib
	$(call views_reject_each,$(LIBERTY_PORTS) --flat $(VIEWS_CHECK_CASES)/flat_slow.txt --liberty,$(wildcard $(VIEWS_CHECK_CASES)/arc_*.lib),liberty ports: FAIL)
	$(call views_reject_each,$(LIBERTY_PORTS) --liberty $(VIEWS_CHECK_CASES)/reference.lib --flat,$(wildcard $(VIEWS_CHECK_CASES)/report_*.txt),liberty ports: FAIL)
	@mkdir -p $(VIEWS_CHECK)/bad
	! $(call flat_ports,typical,$(VIEWS_CHECK)/bad)
	grep '^liberty ports: FAIL' $(VIEWS_CHECK)/bad/flat_typical.log
