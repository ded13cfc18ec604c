# FOUR-STATE RESET CHECK

BUILD ?= build
XPROP := $(BUILD)/xprop
XPROP_SEED ?= 1
XPROP_BAD_FILE ?= rtl/fec_registers.v
XPROP_BAD_REGISTER ?= s_axi_bvalid

xprop_sim = timeout 600 poppy sim -f $(1) --top xprop_tb --seed $(XPROP_SEED) > $(2) 2>&1

.PHONY: xprop xprop-bad

# Passes only on the bench's own pass line, so a crash, a time-out or a
# missing file fails.
xprop:
	@mkdir -p $(XPROP)
	$(call xprop_sim,scripts/xprop/files.f,$(XPROP)/xprop.log) || { tail -20 $(XPROP)/xprop.log; exit 1; }
	@grep -q '^XPROP PASS' $(XPROP)/xprop.log || { tail -20 $(XPROP)/xprop.log; exit 1; }
	@grep -E '^(XPROP|activity)' $(XPROP)/xprop.log

# Passes only when the copy without one reset fails on an unknown output.
xprop-bad:
	@mkdir -p $(XPROP)
	python3 scripts/xprop/drop_reset.py $(XPROP_BAD_FILE) $(XPROP_BAD_REGISTER) $(XPROP)/bad
	@if $(call xprop_sim,$(XPROP)/bad/files.f,$(XPROP)/bad.log); then echo "xprop-bad: the copy without the reset of $(XPROP_BAD_REGISTER) passed"; exit 1; fi
	@grep -q 'XPROP FAIL: [0-9]* unknown' $(XPROP)/bad.log || { tail -20 $(XPROP)/bad.log; exit 1; }
	@grep -m 3 '^X ' $(XPROP)/bad.log; grep 'XPROP FAIL' $(XPROP)/bad.log
