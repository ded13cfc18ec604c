source flow/open.tcl
set views $::env(OUTPUT_DIR)
set block [ord::get_db_block]

# ABSTRACT

# Every layer that the block routes is blocked whole, because the top must not route over the block.
write_abstract_lef -bloat_occupied_layers $views/seedsnipe_fec.lef

# PIN ORDER

set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]

set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "pin $name has [llength $boxes] shapes, expected one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # The edge is the one nearest to the pin, and the pins of an edge are listed along it.
    set gaps [list W [expr {$x - $die_left}] E [expr {$die_right - $x}] S [expr {$y - $die_bottom}] N [expr {$die_top - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set along [expr {$edge in {W E} ? $y : $x}]
    lappend rows [list $edge $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
if {![llength $rows]} {
    error "the block has no signal pins"
}

set table [open $views/pin_order.txt w]
puts $table "# Pin order of seedsnipe_fec, written by flow/write_views.tcl (make views) from the final layout"
puts $table [format "%-24s %-9s %-4s %-5s %10s %10s" pin direction edge layer x_um y_um]
foreach row [lsort -index 0 [lsort -index 1 -integer $rows]] {
    lassign $row edge along name direction layer x y
    puts $table [format "%-24s %-9s %-4s %-5s %10.3f %10.3f" $name $direction $edge $layer $x $y]
}
close $table
puts "pin order: [llength $rows] signal pins"
