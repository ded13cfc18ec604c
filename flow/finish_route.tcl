# Fill, detailed routing and the router's own check, for the routing and ECO stages. The count
# comes from the router's report, and a missing report stops the stage.
proc finish_route {reports stage} {
    global signal_layers fill_cells

    # Fill and decaps go in ahead of the router, because decaps placed after routing broke the
    # spacing to routed M1 and M2 wires (52 markers in one run).
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set_routing_layers -signal $signal_layers -clock M5-M6
    # The detailed router takes the signal layers too, or it draws on M1 around the cells' pins.
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1

    set drc_count [count_markers $reports/${stage}_drc_final.rpt]
    puts "router DRC violations: $drc_count"
    set count_file [open $reports/drc_count.txt w]
    puts $count_file $drc_count
    close $count_file
    puts "wiring faults: [check_wiring]"
}

proc count_markers {report} {
    detailed_route -check_only -output_drc $report
    set count 0
    set text [open $report]
    foreach line [split [read $text] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $text
    return $count
}

# Around each marker the signal nets lose their wires and are routed again, since the router's own
# passes stopped on the same markers at the deinterleaver banks' pin edge, and routing the marked
# nets alone again gave the same markers. Clock nets keep their wires.
proc repair_markers {reports stage attempts} {
    global signal_layers
    set block [ord::get_db_block]
    set margin [$block micronsToDbu 1.5]
    set count [count_markers $reports/${stage}_markers_0.rpt]
    for {set attempt 1} {$attempt <= $attempts && $count > 0} {incr attempt} {
        set boxes {}
        set text [open $reports/${stage}_markers_[expr {$attempt - 1}].rpt]
        foreach line [split [read $text] "\n"] {
            if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
                lappend boxes [list [expr {[$block micronsToDbu $x1] - $margin}] [expr {[$block micronsToDbu $y1] - $margin}] \
                                   [expr {[$block micronsToDbu $x2] + $margin}] [expr {[$block micronsToDbu $y2] + $margin}]]
            }
        }
        close $text
        if {[llength $boxes] == 0} {
            error "$stage: $count markers but no marker box in the report"
        }

        global_route -start_incremental
        set ripped 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set box [$wire getBBox]
            foreach marker $boxes {
                lassign $marker x1 y1 x2 y2
                if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
                    odb::dbWire_destroy $wire
                    incr ripped
                    break
                }
            }
        }
        global_route -end_incremental
        set_routing_layers -signal $signal_layers -clock M5-M6
        lassign [split $signal_layers -] bottom_layer top_layer
        detailed_route -output_drc $reports/${stage}_markers_route.rpt -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer -verbose 1
        set count [count_markers $reports/${stage}_markers_$attempt.rpt]
        puts "marker repair $attempt: $ripped nets routed again, $count markers left"
    }
    return $count
}
