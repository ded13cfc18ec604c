# SYNTHESIS

# $(1) output folder, $(2) sources
synthesize = /usr/bin/time -f "stage wall %e s, peak %M kB" gatesyn tools/synth.tcl $(1) $(2) > $(1)/log.txt 2>&1

# LAYOUT

# $(1) stage script, $(2) log file
layout = /usr/bin/time -f "stage wall %e s, peak %M kB" laypnr -exit $(1) > $(2) 2>&1

TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1) $(shell laypnr -version 2>&1 | head -1)

# TARGET CHECKS

# Bench binary from Verilator's options
BENCH_BUILD = poppy verilate

# One layout script, then exit
LAYOUT_SCRIPT = laypnr -no_init -exit

# Programs that .ci/run requires
TOOL_PROGRAMS = gatesyn laypnr poppy eqcheck
