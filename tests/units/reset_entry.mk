# CFG RESET ENTRY

BUILD ?= build

.PHONY: reset-entry reset-entry-bad

reset-entry:
	tests/units/run_reset_entry.sh good $(BUILD)/reset_entry

reset-entry-bad:
	tests/units/run_reset_entry.sh bad $(BUILD)/reset_entry
