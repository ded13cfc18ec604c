set ::clock_tree_built 1
source flow/open_corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M5-M6
set reports $::env(REPORT_DIR)

# LAYER CAPACITY

# Pin access on M1 and M2 is what crowds a row of ASAP7 cells, so their capacity is cut by more.
# M3 to M7 were under 30% used overall, while single edges by the deinterleaver banks' pins and in
# the RS decoder went one track over at a cut of 0.1, so they keep more of their tracks.
set_global_routing_layer_adjustment M1 0.5
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.05

# ROUTE

file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose

# ANTENNAS

check_antennas -report_file $reports/antenna_before.txt
repair_antennas -jumper_only
check_antennas -report_file $reports/antenna_after.txt

# REPAIR ON GLOBAL ROUTES

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0
detailed_placement

# Hold is left to the ECO stage, which repairs it on extracted parasitics. The estimate on global
# routes reads the hold slack of the paths that need buffers 19.8 ps too well at the 99th percentile
# at FF, most of it at the macro inputs, and a margin of 20 ps there inserted 11,763 hold buffers
# (run 018, build e).

# The incremental update after repair left a few edges over capacity, so all nets are routed again.
# The router writes its congestion report only when edges stay over capacity, so an old report
# goes first. It also writes the markers of the first route into the report of a clean second
# route, so their category goes too.
file delete $reports/congestion_final.rpt
set old_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $old_markers
}
global_route -congestion_report_file $reports/congestion_final.rpt -congestion_iterations 100 -allow_congestion

# OVERFLOW

# A congested guide stops the flow here, before detailed routing.
set overflow 0
if {[file exists $reports/congestion_final.rpt]} {
    set congestion [open $reports/congestion_final.rpt]
    foreach line [split [read $congestion] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr overflow
        }
    }
    close $congestion
}
puts "gcell edges over capacity: $overflow"

# TIMING BY CORNER

estimate_parasitics -global_routing
report_corners $reports global_routing

write_db $::env(OUTPUT_DB)
if {$overflow > $max_overflow_edges} {
    error "global route ends with $overflow gcell edges over capacity"
}
