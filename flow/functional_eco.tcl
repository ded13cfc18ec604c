set ::clock_tree_built 1
source flow/open_corners.tcl
source flow/finish_route.tcl
source flow/fences.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
source $::env(PLAN)

# START

# Every cell of the start database keeps its place. Its status is put back after the last
# legalization, so that only the new cells move.
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        continue
    }
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "functional ECO: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "functional ECO: no net $name"
    }
    return $net
}

proc touch_inst {inst} {
    global touched
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}

set touched {}
remove_fillers
global_route -start_incremental

# NEW NETS AND CELLS

foreach name $feco_nets {
    odb::dbNet_create $block $name
}

set new_flops {}
foreach entry $feco_cells {
    lassign $entry name master_name connections beside
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $connections {
        if {[string match "1'*" $net_name]} {
            error "functional ECO: $name/$pin is tied to a constant, which the plan does not place"
        }
        [$inst findITerm $pin] connect [find_net $net_name]
    }
    if {$beside ne ""} {
        lappend new_flops [list $inst [find_inst $beside]]
    }
}

# REWIRED PINS

foreach entry $feco_rewires {
    lassign $entry inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
    }
    $iterm disconnect
    $iterm connect [find_net $net_name]
}

# DEAD GATES

set removed_nets 0
foreach name $feco_removed {
    set inst [find_inst $name]
    set net_names {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            lappend net_names [[$pin getNet] getName]
        }
    }
    odb::dbInst_destroy $inst

    # Two pins of a gate can share a net, which must be destroyed once.
    foreach net_name [lsort -unique $net_names] {
        set net [find_net $net_name]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr removed_nets
        } else {
            dict set touched [$net getName] 1
        }
    }
}

# NEW FLOPS: CLOCK, SCAN AND PLACE
# A new flop takes the clock leaf and scan enable of the 2.0 flop beside it and enters the scan
# chain just ahead of it, so the chain keeps to one clock branch.
set chain_inserts {}
foreach pair $new_flops {
    lassign $pair inst beside
    foreach pin {CLK SE} {
        set net [[$beside findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    set scan_in [[$beside findITerm SI] getNet]
    [$beside findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    [$beside findITerm SI] connect [[$inst findITerm QN] getNet]
    dict set touched [$scan_in getName] 1
    lassign [$beside getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$beside getGroup] ne "NULL"} {
        [$beside getGroup] addInst $inst
    }
    lappend chain_inserts [list [$inst getName] [$beside getName]]
}

# A new cell on a port's net starts at the pin, and the other new cells at the centre of the cells
# that they connect to, placed ones first.
set unplaced {}
foreach entry $feco_cells {
    set inst [find_inst [lindex $entry 0]]
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
        continue
    }
    set pin_box NULL
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]] > 0} {
            set pin_box [[lindex [[lindex [[$pin getNet] getBTerms] 0] getBPins] 0] getBBox]
        }
    }
    if {$pin_box ne "NULL"} {
        $inst setLocation [$pin_box xMin] [$pin_box yMin]
        $inst setPlacementStatus PLACED
        continue
    }
    lappend unplaced $inst
}
while {[llength $unplaced] > 0} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set status [$other_inst getPlacementStatus]
                if {$other_inst ne $inst && $status ne "NONE" && $status ne "UNPLACED"} {
                    lassign [$other_inst getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "functional ECO: [llength $waiting] new cells connect to no placed cell"
    }
    set unplaced $waiting
}
foreach entry $feco_cells {
    touch_inst [find_inst [lindex $entry 0]]
}
puts "new cells joined to their loads' fence: [join_fences $start_cells] [join_fences $start_cells]"

# A new gate that drives a long net gets the x4 master of its function. The CONTROL bit crosses some
# 200 um to the readout, which an x1 inverter cannot drive within the slew limit, and a repair buffer
# there can find no free site near its place and be legalized far away (run 034).
set long_net_um 60.0
set dbu [$block getDbUnitsPerMicron]
set strengthened 0
foreach entry $feco_cells {
    set inst [find_inst [lindex $entry 0]]
    set master [$inst getMaster]
    if {[$master isSequential] || ![regexp {^(.*)x([0-9]+)(f?_ASAP7_75t_[A-Z]+)$} [$master getName] -> stem drive tail]} {
        continue
    }
    if {$drive >= 4} {
        continue
    }
    set output NULL
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set output [$pin getNet]
        }
    }
    if {$output eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach other [$output getITerms] {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$output getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$span <= $long_net_um} {
        continue
    }
    set stronger [[ord::get_db] findMaster "${stem}x4${tail}"]
    if {$stronger eq "NULL"} {
        continue
    }
    $inst swapMaster $stronger
    incr strengthened
    puts "functional ECO: [$inst getName] drives [format %.1f $span] um, [$master getName] -> [$stronger getName]"
}
puts "functional ECO: $strengthened new gates on long nets strengthened"

proc legalize_new {} {
    global start_cells block
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
        }
    }
    check_placement -verbose
}
legalize_new

# ROUTE THE CHANGE

proc reroute_touched {} {
    global touched block
    set count 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    global_route -end_incremental
    finish_route $::env(REPORT_DIR) 11_functional_eco
    set touched {}
    return $count
}
set rerouted [dict keys $touched]
puts "edit: [llength $feco_cells] cells added, [llength $feco_removed] removed, [llength $feco_rewires] pins rewired, [reroute_touched] nets routed again"

# REPAIR OF THE CHANGED PATHS
# Cells and nets of the start database are not touched, so repair acts on the new nets alone. The
# paths judged are those into the new and rewired registers, the data registers behind the select
# net and the scan inputs that changed.
# The setup margin is above the routed repair stage's 12 ps, because the copied cones reach the
# locked 2.0 gates of their start registers and repair can size only the new ones (+12.7 ps with
# 12 ps on the readout's take path).
set eco_setup_margin 20
set eco_hold_margin 5
set eco_slew_margin 10
set eco_rounds 4

set endpoints {}
foreach entry $feco_cells {
    if {[lindex $entry 3] ne ""} {
        lappend endpoints [lindex $entry 0]/D [lindex $entry 0]/SI [lindex $entry 3]/SI
    }
}
foreach entry $feco_rewires {
    set inst [find_inst [lindex $entry 0]]
    if {[$inst findITerm D] ne "NULL"} {
        lappend endpoints [lindex $entry 0]/D
    }
}
foreach inst [$block getInsts] {
    if {[string match "u_rs.u_readout.dec_data\\\[*" [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        lappend endpoints [$inst getName]/D
    }
}
set endpoints [lsort -unique $endpoints]

proc changed_slacks {} {
    global endpoints
    set pins [get_pins $endpoints]
    set results {}
    foreach {mode sdc} [list func $::env(SDC) shift $::env(SHIFT_SDC)] {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        set worst_setup 1e9
        set worst_hold 1e9
        foreach pin $pins {
            set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
            set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
        }
        lappend results $mode $worst_setup $worst_hold
    }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    return $results
}

proc start_objects {} {
    # cells and nets of the start database that are still there
    global block start_cells start_nets
    set cells {}
    foreach name [dict keys $start_cells] {
        if {[$block findInst $name] ne "NULL"} {
            lappend cells $name
        }
    }
    set nets {}
    foreach name [dict keys $start_nets] {
        if {[$block findNet $name] ne "NULL"} {
            lappend nets $name
        }
    }
    return [list $cells $nets]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    file mkdir $reports/round_$round
    report_corners $reports/round_$round extracted
    report_checks -through [get_nets $feco_nets] -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/round_$round/changed_setup.txt
    report_checks -through [get_nets $feco_nets] -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/round_$round/changed_hold.txt
    set slacks [changed_slacks]
    set markers [count_markers $reports/round_$round/markers.rpt]
    puts "round $round: changed paths (mode setup hold): $slacks, router markers $markers"
    set worst [tcl::mathfunc::min {*}[lmap {mode setup hold} $slacks {expr {min($setup - $eco_setup_margin + 2, $hold - $eco_hold_margin + 2)}}]]
    if {$round > 1 && $worst >= 0 && $markers == 0} {
        break
    }

    set routed_cells {}
    foreach inst [$block getInsts] {
        dict set routed_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    lassign [start_objects] frozen_cells frozen_nets
    set_dont_touch [get_cells $frozen_cells]
    set_dont_touch [get_nets $frozen_nets]
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $eco_hold_margin
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    lassign [start_objects] frozen_cells frozen_nets
    unset_dont_touch [get_cells $frozen_cells]
    unset_dont_touch [get_nets $frozen_nets]
    puts "round $round: new cells joined to their loads' fence: [join_fences $routed_cells]"
    legalize_new
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $routed_cells $name]
            || [dict get $routed_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            touch_inst $inst
        }
    }
    set count [reroute_touched]
    lappend rerouted {*}[dict keys $touched]
    puts "round $round: nets routed again: $count"
}

# RECORD

set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $fill_cells} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] location master
    if {$location ne [$inst getLocation]} {
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set summary [open $reports/functional_eco.txt w]
puts $summary "cells added $added"
puts $summary "cells removed [llength $feco_removed]"
puts $summary "cells moved $moved"
puts $summary "cells resized $resized"
puts $summary "changed paths $slacks"
close $summary
puts "functional ECO: [read [open $reports/functional_eco.txt]]"
if {$moved > 0 || $resized > 0} {
    error "functional ECO: $moved cells of the start database moved and $resized resized"
}

# SCAN CHAIN MAP

set inserts_file [open $reports/chain_inserts.txt w]
foreach insert $chain_inserts {
    puts $inserts_file [join $insert " "]
}
close $inserts_file

set drc_count [count_markers $reports/11_functional_eco_drc_final.rpt]
puts "router DRC violations: $drc_count"
set count_file [open $reports/drc_count.txt w]
puts $count_file $drc_count
close $count_file
set rerouted_file [open $reports/nets_rerouted.txt w]
puts $rerouted_file [join [lsort -unique $rerouted] "\n"]
close $rerouted_file

write_db $::env(OUTPUT_DB)
