source flow/kit.tcl
source flow/settings.tcl
set_thread_count $::env(THREADS)
set views $::env(OUTPUT_DIR)
set corner $::env(CORNER)

# One corner a session, because with both loaded the fast model takes the slow clock-to-output.
switch $corner {
    slow { set corner_libs $slow_libs }
    fast { set corner_libs $fast_libs }
    default { error "unknown corner $corner" }
}
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ROUTED NETS

set block [ord::get_db_block]
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "signal nets: $signal_nets, without detailed wires: [llength $unrouted]"

# PARASITICS

# The rules file holds a single model, so both corners get the same wires and differ in their cells.
set spef $views/seedsnipe_fec_$corner.spef
switch $::env(PARASITICS) {
    extract {
        if {[llength $unrouted]} {
            error "[llength $unrouted] signal nets have no detailed wires (first: [lindex $unrouted 0]), so extraction would leave them out"
        }
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    }
    estimate {
        puts "PARASITICS ESTIMATED from the global routes, not extracted"
        estimate_parasitics -global_routing -spef_file $spef
    }
    default {
        error "PARASITICS must be extract or estimate, not $::env(PARASITICS)"
    }
}

# TIMING MODEL

# The model's delays carry no derate, so a reader of the view must set the same set_timing_derate as
# constraints/func.sdc. Without it the output paths of the block come out about 5% optimistic, at setup and hold.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name seedsnipe_fec_$corner $views/seedsnipe_fec_$corner.lib
