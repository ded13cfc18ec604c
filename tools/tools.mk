# SYNTHESIS

# $(1) output folder, $(2) sources
synthesize = gatesyn tools/synth.tcl $(1) $(2) > $(1)/log.txt 2>&1

# LAYOUT

# $(1) stage script, $(2) log file
layout = laypnr -exit $(1) > $(2) 2>&1

TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1) $(shell laypnr -version 2>&1 | head -1)
