# FOUR-STATE RESET CHECK

BUILD ?= build
XPROP := $(BUILD)/xprop
XPROP_SEED ?= 1
XPROP_BAD_FILE ?= rtl/fec_registers.v
XPROP_BAD_REGISTER ?= s_axi_bvalid
XPROP_BAD_ENABLE_FILE ?= rtl/erasure_marker.v
XPROP_BAD_ENABLE_REGISTER ?= count_active

xprop_sim = timeout 600 poppy sim -f $(1) --top xprop_tb -G CORES=$(CORES) --seed $(XPROP_SEED) > $(2) 2>&1

# $(1) RTL file, $(2) register whose reset is dropped, $(3) run name, $(4) check that must report X
define xprop_bad
	python3 scripts/xprop/drop_reset.py $(1) $(2) $(XPROP)/$(3)
	@if $(call xprop_sim,$(XPROP)/$(3)/files.f,$(XPROP)/$(3).log); then echo "xprop-bad: the copy without the reset of $(2) passed"; exit 1; fi
	@grep -q 'XPROP FAIL: [0-9]* unknown' $(XPROP)/$(3).log || { tail -20 $(XPROP)/$(3).log; exit 1; }
	@grep -q '^X $(4) at' $(XPROP)/$(3).log || { echo "xprop-bad: no unknown $(4) in $(XPROP)/$(3).log"; exit 1; }
	@grep -m 3 '^X ' $(XPROP)/$(3).log; grep 'XPROP FAIL' $(XPROP)/$(3).log
endef

.PHONY: xprop xprop-bad

# Passes only on the bench's own pass line, so a crash, a time-out or a
# missing file fails.
xprop:
	@mkdir -p $(XPROP)
	$(call xprop_sim,scripts/xprop/files.f,$(XPROP)/xprop.log) || { tail -20 $(XPROP)/xprop.log; exit 1; }
	@grep -q '^XPROP PASS' $(XPROP)/xprop.log || { tail -20 $(XPROP)/xprop.log; exit 1; }
	@grep -E '^(XPROP|activity)' $(XPROP)/xprop.log

# Passes only when each copy without one reset fails on an unknown signal: an
# AXI response valid, and a register behind the marker's clock enable.
xprop-bad:
	@mkdir -p $(XPROP)
	$(call xprop_bad,$(XPROP_BAD_FILE),$(XPROP_BAD_REGISTER),bad,s_axi_bvalid)
	$(call xprop_bad,$(XPROP_BAD_ENABLE_FILE),$(XPROP_BAD_ENABLE_REGISTER),bad_enable,marker enable)
