set ::clock_tree_built 1
source flow/open_corners.tcl
set_propagated_clock [all_clocks]
set reports $::env(REPORT_DIR)

# DETAILED ROUTING

set_routing_layers -signal $signal_layers -clock M5-M6
detailed_route -output_drc $reports/9_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1

# FILL AND SUPPLIES

filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# CHECKS

# The count comes from the router's own report after fill, and a missing report stops the stage.
detailed_route -check_only -output_drc $reports/9_route_drc_final.rpt
set drc_count 0
set drc_report [open $reports/9_route_drc_final.rpt]
foreach line [split [read $drc_report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr drc_count
    }
}
close $drc_report
puts "router DRC violations after fill: $drc_count"
set count_file [open $reports/drc_count.txt w]
puts $count_file $drc_count
close $count_file
puts "wiring faults: [check_wiring]"

write_db $::env(OUTPUT_DB)
