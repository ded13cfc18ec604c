set ::clock_tree_built 1
source flow/open_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# The port budgets take their reference register from the clock arrivals when the constraints are
# read, so they are read again once the parasitics are in.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TIMING BY CORNER

report_corners $::env(REPORT_DIR) [expr {$routed ? {extracted} : {placement}}]
