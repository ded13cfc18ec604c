source flow/kit.tcl
source flow/settings.tcl
set_thread_count 4

proc fail {message} {
    puts "hold buffers: FAIL, $message"
    exit 1
}

# FF CORNER, EXTRACTED

# One corner a session, because a pin's arrival is the worst over every corner loaded.
foreach lib [concat $fast_libs $macro_libs] { read_liberty $lib }
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
read_spef $::env(SPEF)
set block [ord::get_db_block]
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir

proc plain {name} { string map {\\ {}} $name }
proc is_hold {inst} { regexp {^hold\d+$} [$inst getName] }
proc iterm_name {iterm} { return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }

# BUFFER CHAINS

# Forward through further hold buffers to the pins that they protect
proc sinks_of {inst} {
    set found {}
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
            continue
        }
        set net [$out getNet]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {[is_hold [$load getInst]]} {
                lappend found {*}[sinks_of [$load getInst]]
            } else {
                lappend found [list iterm $load]
            }
        }
        foreach port [$net getBTerms] {
            lappend found [list port $port]
        }
    }
    return $found
}

proc sink_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[$master isSequential]} {
        return [expr {[[$iterm getMTerm] getName] eq "SI" ? "si" : "data"}]
    }
    return logic
}

set hold_insts {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend hold_insts $inst
    }
}
if {[llength $hold_insts] == 0} {
    fail "no hold buffers in $::env(INPUT_DB)"
}

set buffer_file [open $output_dir/buffers.tsv w]
puts $buffer_file "buffer\tmaster\tsinks"
foreach inst $hold_insts {
    set sinks {}
    foreach sink [sinks_of $inst] {
        lassign $sink type object
        if {$type eq "port"} {
            set name "port:[plain [$object getName]]"
            lappend sinks "$name=port"
        } else {
            set name [iterm_name $object]
            set kind [sink_kind $object]
            lappend sinks "$name=$kind"
        }
    }
    puts $buffer_file [join [list [$inst getName] [[$inst getMaster] getName] [join $sinks ,]] "\t"]
}
close $buffer_file
puts "hold buffers: [llength $hold_insts]"

# Every hold buffer output must carry extracted parasitics.
report_parasitic_annotation -report_unannotated > $output_dir/annotation.txt
set channel [open $output_dir/annotation.txt]
set annotation [split [string trim [read $channel]] "\n"]
close $channel
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $annotation 0]]} {
    fail "unparsed annotation report $output_dir/annotation.txt"
}
foreach line $annotation {
    if {[regexp {^\s*(hold\d+)/} $line -> name]} {
        fail "hold buffer $name has no parasitics"
    }
}

# CLOCK PINS

# Registers, macros and clock gates. A register's branch is the root gate above it, or its
# clock's trunk when none lies above it.
proc branch_of {net} {
    global branch_cache
    set id [$net getId]
    if {[info exists branch_cache($id)]} {
        return $branch_cache($id)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set ports [$net getBTerms]
        set result [expr {[llength $ports] ? "[plain [[lindex $ports 0] getName]] trunk" : "undriven"}]
    } else {
        set inst [$driver getInst]
        set name [plain [$inst getName]]
        if {[string match *u_clock_gate*.u_icg $name]} {
            set result $name
        } else {
            set result undriven
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} {
                    set result [branch_of [$pin getNet]]
                    break
                }
            }
        }
    }
    set branch_cache($id) $result
    return $result
}

set clock_file [open $output_dir/clock_pins.tsv w]
puts $clock_file "pin\tmaster\tleaf_net\tbranch\tlate\tearly"
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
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
foreach pin [dict values $clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "clock pin [get_full_name $pin] is not connected"
    }
    set net [$iterm getNet]
    puts $clock_file [join [list [get_full_name $pin] [[[$iterm getInst] getMaster] getName] \
        [plain [$net getName]] [branch_of $net] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
}
close $clock_file

# WORST HOLD PATH THROUGH EACH BUFFER

# A buffer whose chain feeds logic protects the endpoints behind that logic, so its path is the
# worst hold path through its output, in each mode.
proc endpoint_kind {pin} {
    if {[string first / [get_full_name $pin]] < 0} {
        return port
    }
    return [sink_kind [sta::sta_to_db_pin $pin]]
}

set path_file [open $output_dir/paths.tsv w]
puts $path_file [join {buffer mode endpoint kind startpoint start_clock end_clock slack clock_skew capture crpr
    data_arrival start_arrival} "\t"]
foreach mode {func shift} sdc [list $::env(SDC) $::env(SHIFT_SDC)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set missing 0
    foreach inst $hold_insts {
        set output [get_pins "[$inst getName]/Y"]
        set ends [find_timing_paths -path_delay min -through $output]
        if {[llength $ends] == 0} {
            puts $path_file [join [list [$inst getName] $mode - - - - - - - - - - -] "\t"]
            incr missing
            continue
        }
        set end [lindex $ends 0]
        set endpoint [get_property $end endpoint]
        set start [get_property $end startpoint]
        set start_clock [get_property $end startpoint_clock]
        set end_clock [get_property $end endpoint_clock]
        if {[catch {get_property $start arrival_min_rise} start_arrival]} {
            set start_arrival -
        }
        puts $path_file [join [list [$inst getName] $mode [get_full_name $endpoint] [endpoint_kind $endpoint] \
            [get_full_name $start] [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
            [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] [get_property $end slack] \
            [expr {[$end clk_skew] * 1e12}] [expr {[$end target_clk_delay] * 1e12}] [expr {[$end crpr] * 1e12}] \
            [expr {[$end data_arrival_time] * 1e12}] $start_arrival] "\t"]
    }
    puts "$mode: hold buffers without a hold path through them: $missing"
}
close $path_file
