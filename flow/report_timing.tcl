source flow/open.tcl

# PLACED TIMING

estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 > $reports/worst_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 > $reports/worst_hold.txt
report_wns -digits 1 > $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_tns -min -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Failing setup endpoints by the unit that captures them, for the RTL owners.
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0 -sort_by_slack] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    if {![regexp {^(gen_core\[\d+\]\.u_core|u_[a-z_]+)\.} $end -> unit]} {
        set unit top
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 $slack $start $end]
    }
    dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr {[lindex [dict get $units $unit] 0] + 1}]]
}
set table [open $reports/failing_by_unit.txt w]
puts $table [format "%-22s %9s %10s  %s" unit endpoints worst_ps "worst path"]
dict for {unit entry} $units {
    lassign $entry count slack start end
    puts $table [format "%-22s %9d %10.1f  %s -> %s" $unit $count $slack $start $end]
}
close $table
