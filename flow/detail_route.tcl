set ::clock_tree_built 1
source flow/open_corners.tcl
source flow/finish_route.tcl
set_propagated_clock [all_clocks]

finish_route $::env(REPORT_DIR) 9_route

write_db $::env(OUTPUT_DB)
