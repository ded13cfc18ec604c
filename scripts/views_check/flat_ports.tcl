source flow/kit.tcl
set_thread_count $::env(THREADS)

proc fail {message} {
    puts "liberty ports: FAIL, $message"
    exit 1
}

# One corner a session, as the model was written.
set corner $::env(CORNER)
switch $corner {
    slow { set cell_libs $slow_libs }
    fast { set cell_libs $fast_libs }
    default { fail "corner '$corner' is neither slow nor fast" }
}
foreach path [list $::env(INPUT_DB) $::env(SPEF) $::env(SDC)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
foreach lib [concat $cell_libs $macro_libs] { read_liberty $lib }
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set scene [lindex [sta::scenes] 0]

# PARASITICS

# Drivers without parasitics are allowed only off the paths that reach a port.
proc plain {name} { string map {\\ {}} $name }
set annotation_file [file rootname $::env(OUTPUT)].annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set annotation [split [string trim [read $channel]] "\n"]
close $channel
set partial_line [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers\.$}]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $annotation 0] -> missing]
    || $partial_line != $missing + 1
    || ![regexp {^Found (\d+) } [lindex $annotation $partial_line] -> partial]
    || [llength $annotation] != $missing + $partial + 2} {
    fail "unparsed annotation report $annotation_file"
}
set unannotated {}
foreach line [lreplace $annotation $partial_line $partial_line] {
    dict set unannotated [plain [string trim $line]] 1
}
proc check_annotated {path_end} {
    foreach point [$path_end points] {
        set pin [$point pin]
        if {[$pin is_driver] && [dict exists $::unannotated [plain [get_full_name $pin]]]} {
            fail "driver [get_full_name $pin] on a port path has no parasitics"
        }
    }
}

set rows {}
proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }
proc edge_name {clock_edge} { expr {[$clock_edge transition] eq "^" ? "rise" : "fall"} }

# PORTS

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[dict exists $clock_ports $name]} {
        lappend rows "port $name $direction clock [dict get $clock_ports $name]"
        continue
    }
    if {$direction in {power ground}} {
        lappend rows "port $name $direction supply"
        continue
    }
    lappend rows "port $name $direction data"
    switch $direction {
        input { lappend inputs $port }
        output { lappend outputs $port }
        default { fail "port $name is $direction" }
    }
}
if {![llength $inputs] || ![llength $outputs] || ![dict size $clock_ports]} {
    fail "[llength $inputs] data inputs, [llength $outputs] outputs, [dict size $clock_ports] clock ports"
}

# INPUT CHECKS

# The model's setup value is the data delay from the pin less the capture clock latency plus the
# setup time, its hold value the latency less the data delay plus the hold time, each the largest
# over the endpoints. A set_max_delay -ignore_clock_latency end has no latency of its own, so the
# early arrival at the capture clock pin stands in for it, as the model takes it.
foreach port $inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        set slew [ps [get_property $port slew_max_$transition]]
        foreach delay {max min} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set margins {}
            foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay \
                -group_path_count 100000 -endpoint_path_count 1] {
                if {[$path_end is_output_delay]} {
                    lappend rows "through $name [get_full_name [$path_end pin]] $check $transition"
                    continue
                }
                if {![$path_end is_check] && ![$path_end is_path_delay]} {
                    fail "path from $name to [get_full_name [$path_end pin]] ends in no check"
                }
                check_annotated $path_end
                set clock_edge [$path_end target_clk_edge]
                set kind check
                if {[$path_end is_path_delay]} {
                    set kind path_delay
                    set latency [expr {[[$path_end target_clk_path] arrival] - [$clock_edge time]}]
                } else {
                    set latency [$path_end target_clk_delay]
                }
                set data [expr {[$path_end data_arrival_time] - [[lindex [$path_end points] 0] arrival]}]
                set margin [expr {$delay eq "max" ? $data - $latency + [$path_end margin] : $latency - $data + [$path_end margin]}]
                set key [list [get_name [$path_end target_clk]] [edge_name $clock_edge] $kind]
                if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                    dict set margins $key $margin
                }
            }
            dict for {key margin} $margins {
                lassign $key clock edge kind
                set clock_port [get_ports [lindex [[get_clocks $clock] sources] 0]]
                set clock_slew [ps [get_property $clock_port slew_max_$edge]]
                lappend rows "check $name $clock $edge $check $transition [ps $margin] $slew $clock_slew $kind"
            }
        }
    }
}

# CLOCK TO OUTPUT

# The model's delay arcs carry no derate (the reader applies the constraints' derates to them), so
# they are measured with the derates unset. The checks above keep them, as the model's checks do.
unset_timing_derate
foreach port $outputs {
    set name [get_full_name $port]
    set load [format %.4f [expr {[[get_nets -of_objects $port] capacitance $scene max] * 1e15}]]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set clock_port [get_ports [lindex [$clock sources] 0]]
        foreach edge {rise fall} {
            set edge_time [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
            set clock_slew [ps [get_property $clock_port slew_max_$edge]]
            foreach transition {rise fall} {
                foreach delay {max min} {
                    set path_ends [find_timing_paths -${edge}_from $clock -${transition}_to $port -path_delay $delay]
                    if {![llength $path_ends]} {
                        continue
                    }
                    set path_end [lindex $path_ends 0]
                    check_annotated $path_end
                    set arrival [expr {[$path_end data_arrival_time] - $edge_time}]
                    lappend rows "delay $name $clock_name $edge $delay $transition [ps $arrival] $clock_slew $load"
                }
            }
        }
    }
}

set report [open $::env(OUTPUT) w]
puts $report "corner $corner"
puts $report [join $rows "\n"]
close $report
puts "liberty ports: $corner flat run, [llength $inputs] data inputs, [llength $outputs] outputs, [llength $rows] rows"
