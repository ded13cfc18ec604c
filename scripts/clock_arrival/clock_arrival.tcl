source flow/kit.tcl
source flow/settings.tcl
set_thread_count 4

proc fail {message} {
    puts "clock arrival: FAIL, $message"
    exit 1
}

# One corner a session, because a pin's arrival is the worst over every corner loaded.
set corner $::env(CORNER)
switch $corner {
    slow { set cell_libs $slow_libs }
    fast { set cell_libs $fast_libs }
    default { fail "corner '$corner' is neither slow nor fast" }
}
foreach lib [concat $cell_libs $macro_libs] { read_liberty $lib }
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# PARASITICS

# The stage's own view: the same wire values as flow/open_corners.tcl sets them.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M5-M6
switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    spef { read_spef $::env(SPEF) }
    extracted { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }
    default { fail "unknown parasitics '$::env(PARASITICS)'" }
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLOCK PINS

# Registers, macros and clock gates

proc plain {name} { string map {\\ {}} $name }
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set sta_pin [get_pins "[$inst getName]/CLK"]
        dict set clock_pins [get_full_name $sta_pin] $sta_pin
    } elseif {[[$inst getMaster] isBlock]} {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {clk rclk wclk}} {
                set sta_pin [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
                dict set clock_pins [get_full_name $sta_pin] $sta_pin
            }
        }
    }
}
if {[dict size $clock_pins] == 0} {
    fail "no register clock pins"
}
set output [open $::env(OUTPUT_DIR)/arrivals.tsv w]
puts $output "pin\tlate\tearly"
dict for {name pin} $clock_pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no clock arrival at $name"
    }
    puts $output "$name\t$late\t$early"
}
close $output

# CLOCK NETWORK

# Every cell between the clock ports and the register clock pins, with its place and size, so that
# the stages can be shown to share one tree.
set output [open $::env(OUTPUT_DIR)/tree.tsv w]
set queue {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "no clock port [get_full_name $port]"
        }
        lappend queue [$bterm getNet]
    }
}
set visited {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getId]]} {
        continue
    }
    dict set visited [$net getId] 1
    foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {![$load isInputSignal] || [$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            continue
        }
        lassign [$inst getLocation] x y
        puts $output "[plain [$inst getName]]\t[$master getName]\t$x\t$y"
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
}
close $output

# HOLD PATHS

# Data path of each listed hold path, from launch to endpoint, where the netlist is the one that
# the list was made from.
if {[info exists ::env(PATHS)] && $::env(PATHS) ne ""} {
    set input [open $::env(PATHS)]
    set lines [split [string trim [read $input]] "\n"]
    close $input
    set output [open $::env(OUTPUT_DIR)/paths.tsv w]
    puts $output "mode\tstartpoint\tendpoint\tslack\tdata_arrival"
    foreach mode {func shift} sdc [list $::env(SDC) $::env(SHIFT_SDC)] {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        foreach line $lines {
            lassign [split $line "\t"] line_mode start_name end_name
            if {$line_mode ne $mode} {
                continue
            }
            set start [string map {[ \\[ ] \\]} $start_name]
            set end [string map {[ \\[ ] \\]} $end_name]
            if {[string first / $start] < 0} {
                set from [get_ports $start]
            } else {
                set from [get_cells [string range $start 0 [string last / $start]-1]]
            }
            set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
            if {[llength $from] != 1 || [llength $to] != 1} {
                fail "no single start or end for $start_name -> $end_name"
            }
            set ends [find_timing_paths -path_delay min -from $from -to $to]
            if {[llength $ends] == 0} {
                puts $output "$mode\t$start_name\t$end_name\t-\t-"
                continue
            }
            set path_end [lindex $ends 0]
            puts $output [join [list $mode $start_name $end_name [get_property $path_end slack] \
                [expr {[$path_end data_arrival_time] * 1e12}]] "\t"]
        }
    }
    close $output
}
