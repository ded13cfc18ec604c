# Detailed routing, fill and the router's own check after fill, for the routing and ECO stages. The
# count comes from the router's report after fill, and a missing report stops the stage.
proc finish_route {reports stage} {
    global signal_layers fill_cells

    set_routing_layers -signal $signal_layers -clock M5-M6
    detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1

    # Rows take the implant of their cells, so both flavours of fill are offered.
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # The check after fill saw end-of-line markers on routes that the ECO had not touched, so the
    # router takes one more pass over any marker there before the count is final.
    set drc_count [count_markers $reports/${stage}_drc_fill.rpt]
    if {$drc_count > 0} {
        detailed_route -output_drc $reports/${stage}_drc_again.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
    }
    set drc_count [count_markers $reports/${stage}_drc_final.rpt]
    puts "router DRC violations after fill: $drc_count"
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
