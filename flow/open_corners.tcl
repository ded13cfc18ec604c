source flow/kit.tcl
source flow/settings.tcl
set_thread_count $::env(THREADS)

# Both corners in one session, so that repair sees setup at SS and hold at FF together.
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Clock nets are routed on M5 and M6, so their estimate takes M5 rather than the platform's value.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Setup and hold at both corners from the parasitics in hand, with the worst paths of each.
proc report_corners {reports parasitics} {
    set summary [open $reports/summary.txt w]
    puts $summary "parasitics $parasitics"
    foreach corner {slow fast} {
        puts $summary [format "%s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/worst_setup_$corner.txt
        report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/worst_hold_$corner.txt
        report_clock_skew -corner $corner -digits 1 > $reports/skew_$corner.txt
    }
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
}
