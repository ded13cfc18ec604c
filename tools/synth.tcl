# Synthesis of seedsnipe_fec at the slow corner, run as: gatesyn tools/synth.tcl OUTPUT_DIR SOURCES..

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

source flow/kit.tcl

set_thread_count $::env(THREADS)

# LIBRARIES

read_liberty {*}$slow_libs {*}$macro_libs
set_dont_use $dont_use_cells
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# DESIGN

read_rtl -top seedsnipe_fec -parameter CORES=$::env(CORES) {*}$sources

# Registers pair one to one with the RTL, so the equivalence and reset checks can follow them,
# and registers keep their own polarity because the scan chains name stored values.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells ICGx1_ASAP7_75t_R

# Units stay apart so that every cell name carries its unit. Their outputs are registered, so little
# is lost across the borders.
set_keep_hierarchy fec_deinterleaver fec_crossbar ldpc_core erasure_marker rs_decoder fec_registers

# KEEP_SUBMODULES names more modules to keep apart: for the area table by module, which reads
# cell_usage.txt, and at CORES = 6 for the floorplan's fences by unit. CORES = 3 leaves it unset, and
# its netlist must not change with this block.
set keep_submodules [expr {[info exists ::env(KEEP_SUBMODULES)] ? $::env(KEEP_SUBMODULES) : ""}]
if {$keep_submodules ne ""} {
    set_keep_hierarchy {*}$keep_submodules
}

# CONSTRAINTS

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The root gates are instantiated by the RTL and must stay, also where an enable looks constant.
set_dont_touch [get_cells *u_icg]

# BUILD

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_netlist -flat -paths $out_dir/seedsnipe_fec.v
