set ::clock_tree_built 1
source flow/open_corners.tcl
source flow/finish_route.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# PARASITICS OF THE ROUTES

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
file mkdir $reports/before
report_corners $reports/before extracted

# CELLS AS ROUTED

set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR

# Repair keeps a margin against the difference between this extraction and the sign-off one.
remove_fillers
global_route -start_incremental
set eco_setup_margin 5
set eco_hold_margin 5
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement

# The nets of every new, moved or resized cell lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name]
        && [dict get $routed_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

# DETAILED ROUTING, FILL AND CHECKS

finish_route $reports 10_eco

write_db $::env(OUTPUT_DB)
