set ::clock_tree_built 1
source flow/open_corners.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M5-M6
set reports $::env(REPORT_DIR)

# LAYER CAPACITY

# Pin access on M1 and M2 is what crowds a row of ASAP7 cells, so their capacity is cut by more.
# The upper layers were under a fifth used at a 0.2 cut, and the edges over capacity were mostly
# horizontal at the spine, so M3 to M7 keep more of their tracks.
set_global_routing_layer_adjustment M1 0.5
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.1

# ROUTE

global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose

# ANTENNAS

check_antennas -report_file $reports/antenna_before.txt
repair_antennas -jumper_only
check_antennas -report_file $reports/antenna_after.txt

# REPAIR ON GLOBAL ROUTES

estimate_parasitics -global_routing
set hold_margin 10
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The incremental update after repair left a few edges over capacity, so all nets are routed again.
global_route -congestion_report_file $reports/congestion_final.rpt -congestion_iterations 100 -allow_congestion

# OVERFLOW

# Any gcell edge over its adjusted capacity after the last route stops the flow here, so that
# detailed routing never starts on a congested guide.
set overflow 0
set congestion [open $reports/congestion_final.rpt]
foreach line [split [read $congestion] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr overflow
    }
}
close $congestion
puts "gcell edges over capacity: $overflow"

# TIMING BY CORNER

estimate_parasitics -global_routing
report_corners $reports global_routing

write_db $::env(OUTPUT_DB)
if {$overflow > 0} {
    error "global route ends with $overflow gcell edges over capacity"
}
