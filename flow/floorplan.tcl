source flow/kit.tcl
source flow/settings.tcl
set_thread_count $::env(THREADS)

# READ

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design seedsnipe_fec
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# NETLIST AREA

# Each flop grows by its scan twin, which the swap after this stage puts in.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin_name [regsub {^DFF([HL])QN} [$master getName] {SDF\1}]
    if {$twin_name ne [$master getName]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
        }
    }
}

# BANK PLAN FLOORS

# Up to three cores stand in one row above the spine, and the strip below it holds logic and the
# odd RS buffer. More cores fill a second row of tiles below the spine.
set cores [llength [lsort -unique [lmap cell [get_cells -hierarchical *gen_core*u_msg_bank*u_macro] {
    regexp -inline {gen_core\[\d+\]} [get_full_name $cell]
}]]]
if {$cores > 6} {
    error "$cores cores do not fit two rows of three tiles"
}
set lower_row [expr {$cores > 3}]

# Two rows make the West channel twice as tall for the same deinterleaver logic, so it narrows and
# the width goes to the East column.
if {$lower_row} {
    set west_channel $west_channel_two_rows
}

set bank [$db findMaster fakeram7_64x256]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set tile_width [expr {2 * $bank_width + $tile_channel + $column_gap}]
# Stacked banks repeat at a pitch on the M4 track step, so every gap between them is the same.
set slot_pitch [expr {ceil(($bank_height + $bank_gap) / $macro_y_grid) * $macro_y_grid}]
set tile_height [expr {4 * $bank_height + 3 * ($slot_pitch - $bank_height)}]
set west_width [expr {$west_channel + $bank_width + $column_gap}]
set min_width [expr {$west_width + 3 * $tile_width + $east_min}]

if {$lower_row} {
    set min_height [expr {2 * $tile_height + $spine_min_two_rows}]
} else {
    set min_height [expr {$tile_height + $spine_min + $lower_strip_min}]
}

# OUTLINE

# CORE_WIDTH and CORE_HEIGHT give the outline frozen at RTL freeze, which is taken as it stands for
# any later netlist. Left empty, the outline is derived from this netlist at the target utilization.
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
if {$width ne "" && $height ne ""} {
    set outline given
    foreach side {width height} {
        set steps [expr {[set $side] / $outline_grid}]
        if {abs($steps - round($steps)) > 1e-6} {
            error "core $side [set $side] um is off the $outline_grid um outline grid"
        }
        set $side [expr {round($steps) * $outline_grid}]
    }
    if {$width < $min_width || $height < $min_height} {
        error [format "core %.2f x %.2f um is smaller than the bank plan's %.2f x %.2f um" $width $height $min_width $min_height]
    }
} elseif {$width eq "" && $height eq ""} {
    set outline derived
    if {$lower_row} {
        # Two rows of tiles and the spine set the height, so the width follows from the area.
        set height [expr {ceil($min_height / $outline_grid) * $outline_grid}]
        set width [expr {max($min_width, $core_area / $height)}]
    } else {
        set aspect [expr {$plan_height / $plan_width}]
        set width [expr {sqrt($core_area / $aspect)}]
        set height [expr {$width * $aspect}]
        if {$width < $min_width} {
            set width $min_width
            set height [expr {$core_area / $width}]
        }
        if {$height < $min_height} { set height $min_height }
    }
    set width [expr {ceil($width / $outline_grid) * $outline_grid}]
    set height [expr {ceil($height / $outline_grid) * $outline_grid}]
} else {
    error "CORE_WIDTH and CORE_HEIGHT are given together or not at all"
}
if {$height / $width > $max_aspect || $width / $height > $max_aspect} {
    error "outline $width x $height breaks the aspect limit of $max_aspect"
}
puts [format "outline %s: core %.2f x %.2f um, aspect %.3f, starting utilization %.3f" $outline $width $height \
    [expr {max($width, $height) / min($width, $height)}] [expr {($cell_area + $scan_growth + $macro_area) / $width / $height}]]

set report [open $::env(REPORT_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth_um2 %.1f" $scan_growth]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.2f %.2f" $width $height]
puts $report [format "utilization %.3f" [expr {($cell_area + $scan_growth + $macro_area) / $width / $height}]]
close $report

# DIE AND ROWS

set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]

# TRACKS

# M1 and M3 to M9 follow their layer pitch. M2 takes the cells' own pin grid, seven tracks in each
# 0.27 um row, because 0.036 does not divide the row height.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# MACRO PLAN

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Tiles stand flush with the North core edge, and with the South edge where a lower row exists. The
# spine takes the height between two rows, and the lower strip the height under a single row.
# Extra width widens the tile channels and the East column alike under one row. With two rows it
# all goes to the East column, which then holds the whole RS decoder.
set extra_width [expr {$width - $min_width}]
if {!$lower_row} {
    set tile_channel [expr {$tile_channel + $extra_width / 4}]
    set tile_width [expr {2 * $bank_width + $tile_channel + $column_gap}]
}
set core_top [expr {$core_margin + $height}]
set spine_top [expr {floor(($core_top - $tile_height) / $macro_y_grid) * $macro_y_grid}]
if {$lower_row} {
    set spine_bottom [expr {$core_margin + $tile_height}]

    # The upper row drops by M4 tracks until no M6 strap crosses a macro edge with a sliver outside
    # the macro too thin for a via. Such a strap meets the core M5 straps below the bank only in that
    # sliver, and the grid generator then left 36 M5 to M6 vias out along slot 2 of the upper tiles.
    # The even RS buffer stands on the spine too, so its top edge counts.
    set strap_step [expr {$m6_pitch / 2}]
    set via_room 0.15
    set regfile [$db findMaster fakeregfile_128x64]
    set edges [list [expr {double([$regfile getHeight]) / $dbu}] above]
    foreach slot {0 1 2 3} {
        lappend edges [expr {$slot * $slot_pitch}] below [expr {$slot * $slot_pitch + $bank_height}] above
    }
    set drop 0.0
    while 1 {
        set clear 1
        foreach {offset side} $edges {
            set edge [expr {$spine_top - $drop + $offset}]
            set k [expr {round(($edge - $core_margin) / $strap_step)}]
            foreach strap [list [expr {$k - 1}] $k [expr {$k + 1}]] {
                set low [expr {$core_margin + $strap * $strap_step - $m6_width / 2}]
                set high [expr {$low + $m6_width}]
                if {$low < $edge && $edge < $high} {
                    set sliver [expr {$side eq "below" ? $edge - $low : $high - $edge}]
                    if {$sliver < $via_room} { set clear 0 }
                }
            }
        }
        if {$clear} break
        set drop [expr {$drop + $macro_y_grid}]
        if {$drop > $strap_step} {
            error "no drop of the upper row clears the M6 straps"
        }
    }
    set spine_top [expr {$spine_top - $drop}]
    puts [format "upper row %.3f um below the North edge" $drop]
} else {
    set spine_bottom [expr {$spine_top - $spine_min}]
}
set west_x [expr {$core_margin + $west_channel}]
set tiles_x [expr {$core_margin + $west_width}]

# Places one macro by the lower-left corner of its outline after the turn. The placer moves
# mirrored macros onto the M4 tracks by a fraction of a track.
proc put_macro {name x y orientation} {
    global macro_x_grid macro_y_grid
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "macro $name is not in the netlist"
    }
    place_macro -macro_name $name -location [list [snap $x $macro_x_grid] [snap $y $macro_y_grid]] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Slot 0 of a column is next to the spine. Upper rows grow North, lower rows grow South.
proc slot_y {row slot} {
    global spine_bottom spine_top bank_height slot_pitch
    if {$row eq "upper"} {
        return [expr {$spine_top + $slot * $slot_pitch}]
    }
    return [expr {$spine_bottom - $bank_height - $slot * $slot_pitch}]
}

# Core tiles: set 0 and the message bank in the West column with pins East, set 1 in the East column
# with pins West, so that both face the lane channel. Lower tiles are the mirror image about the spine.
set core_macros [get_cells -hierarchical *gen_core*u_core*u_macro]
foreach cell $core_macros {
    set name [get_full_name $cell]
    if {![regexp {gen_core\[(\d+)\]} $name -> core]} {
        error "no core index in $name"
    }
    set row [expr {$core < 3 ? "upper" : "lower"}]
    set tile_x [expr {$tiles_x + ($core % 3) * $tile_width}]
    if {[regexp {gen_set\[(\d)\]\.gen_lane\[(\d)\]\.u_post_bank} $name -> set lane]} {
        set column $set
        set slot $lane
    } elseif {[regexp {u_msg_bank} $name]} {
        set column 0
        set slot 3
    } else {
        error "no bank slot for $name"
    }
    if {$column == 0} {
        set x $tile_x
        set orientation [expr {$row eq "upper" ? "MY" : "R180"}]
    } else {
        set x [expr {$tile_x + $bank_width + $tile_channel}]
        set orientation [expr {$row eq "upper" ? "R0" : "MX"}]
    }
    put_macro $name $x [slot_y $row $slot] $orientation
}

# Deinterleaver banks, pins West toward their logic channel, two above and two below the spine, or
# all four above it when there is no lower row.
set deinterleaver_macros [get_cells -hierarchical *u_deinterleaver*gen_bank*u_macro]
foreach cell $deinterleaver_macros {
    set name [get_full_name $cell]
    if {![regexp {gen_bank\[(\d)\]} $name -> bank]} {
        error "no bank index in $name"
    }
    if {$lower_row} {
        set row [expr {$bank < 2 ? "upper" : "lower"}]
        set slot [expr {$bank % 2}]
    } else {
        set row upper
        set slot $bank
    }
    set orientation [expr {$row eq "upper" ? "R0" : "MX"}]
    put_macro $name $west_x [slot_y $row $slot] $orientation
}

# RS buffer at the East edge beside the spine, pins West toward the decoder logic.
set buffer_macros [get_cells -hierarchical *u_rs*u_buffer_*u_macro]
foreach cell $buffer_macros {
    set name [get_full_name $cell]
    set master [[$block findInst $name] getMaster]
    set buffer_width [expr {double([$master getWidth]) / $dbu}]
    set buffer_height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {$core_margin + $width - $buffer_width}]
    if {[string match *u_buffer_even* $name]} {
        put_macro $name $x $spine_top R0
    } else {
        put_macro $name $x [expr {$spine_bottom - $buffer_height}] MX
    }
}

set placed_macros [expr {[llength $core_macros] + [llength $deinterleaver_macros] + [llength $buffer_macros]}]
set all_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr all_macros }
}
if {$placed_macros != $all_macros} {
    error "placed $placed_macros of $all_macros macros"
}

# RS DECODER REGIONS

# With two rows of tiles the East column holds the erasure marker and the RS decoder alone. Its units
# are fenced in data-flow order, each sized from its cells at the planned density: the key equation
# and the search as one block across the spine's East end around the buffer macros, the input side
# (marker, syndromes, erasure list, framing, buffer writer) North of it, and the correction lists and
# the readout South of it toward the dec_ pins. The placer spread the unfenced decoder over the whole
# 406 um column, and the key equation's products then crossed up to 160 um to the search.
proc unit_cells {units} {
    global db
    set cells {}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach unit $units {
            if {[string match $unit.* $name] && ![[$inst getMaster] isBlock]} {
                set master [$inst getMaster]
                set twin [$db findMaster [regsub {^DFF([HL])QN} [$master getName] {SDF\1}]]
                if {$twin eq "NULL"} { set twin $master }
                set area [expr {$area + double([$twin getWidth]) * [$twin getHeight]}]
                lappend cells $inst
                break
            }
        }
    }
    if {$cells eq {}} {
        error "no cells of $units"
    }
    list $cells [expr {$area / [[ord::get_db_block] getDefUnits] ** 2}]
}

proc fence {name cells x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "fence %s: %.2f x %.2f um at (%.2f, %.2f), %d cells" $name [expr {$x2 - $x1}] [expr {$y2 - $y1}] \
        $x1 $y1 [llength $cells]]
}

if {$lower_row} {
    set east_x [expr {$tiles_x + 3 * $tile_width + $macro_halo_x}]
    set east_right [expr {$core_margin + $width}]
    set east_width [expr {$east_right - $east_x}]
    set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

    # The buffer macros and their halos stand inside the search block.
    set buffer_keepout 0.0
    foreach cell $buffer_macros {
        set box [[$block findInst [get_full_name $cell]] getBBox]
        set buffer_keepout [expr {$buffer_keepout + (double([$box getDX]) / $dbu + $macro_halo_x) \
            * (double([$box getDY]) / $dbu + 2 * $macro_halo)}]
    }

    lassign [unit_cells $rs_search_units] search_cells search_area
    lassign [unit_cells $rs_input_units] input_cells input_area
    lassign [unit_cells $rs_output_units] output_cells output_area
    set search_height [expr {($search_area / $rs_density + $buffer_keepout) / $east_width}]
    set input_height [expr {$input_area / $rs_density / $east_width}]
    set output_height [expr {$output_area / $rs_density / $east_width}]

    set search_bottom [snap [expr {$spine_middle - $search_height / 2}] 0.27]
    set search_top [expr {$search_bottom + ceil($search_height / 0.27) * 0.27}]
    set input_top [expr {$search_top + ceil($input_height / 0.27) * 0.27}]
    set output_bottom [expr {$search_bottom - ceil($output_height / 0.27) * 0.27}]
    if {$input_top > $core_top || $output_bottom < $core_margin} {
        error "the RS decoder's regions do not fit the East column"
    }
    fence rs_search $search_cells $east_x $search_bottom $east_right $search_top
    fence rs_input $input_cells $east_x $search_top $east_right $input_top
    fence rs_output $output_cells $east_x $output_bottom $east_right $search_bottom
}

# BLOCKAGES BETWEEN BANKS

# The gaps between stacked banks, and between bank columns that stand back to back, are closed to
# cells, because nothing there could reach a pin.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set gap_limit [expr {round(2 * $bank_gap * $dbu)}]
set blocked_gaps 0
foreach lower $boxes {
    lassign $lower lx1 ly1 lx2 ly2
    foreach upper $boxes {
        lassign $upper ux1 uy1 ux2 uy2
        set gap [expr {$uy1 - $ly2}]
        set x1 [expr {max($lx1, $ux1)}]
        set x2 [expr {min($lx2, $ux2)}]
        if {$gap > 0 && $gap <= $gap_limit && $x2 > $x1} {
            odb::dbBlockage_create $block $x1 $ly2 $x2 $uy1
            incr blocked_gaps
        }
        set gap [expr {$ux1 - $lx2}]
        set y1 [expr {max($ly1, $uy1)}]
        set y2 [expr {min($ly2, $uy2)}]
        if {$gap > 0 && $gap <= $gap_limit && $y2 > $y1} {
            odb::dbBlockage_create $block $lx2 $y1 $ux1 $y2
            incr blocked_gaps
        }
    }
}
puts "blocked $blocked_gaps gaps between neighbouring macros"

# WEST COLUMN

# Two rows leave slots 2 and 3 of the West column empty above and below the spine. Core 0 and core 3
# spread their lanes there and crossed their bank columns through the gaps between the banks, which
# ran out of horizontal tracks at the columns' edges. The rows of both pairs are therefore cut back to
# the West channel, ahead of the taps, except for a strip along the South edge for the register
# block beside its AXI pins.
proc cut_rows_across {left bottom right top} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }] left bottom right top
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMin] >= $right || [$box xMax] <= $left} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_left [$box xMin]
        set row_right [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set left_sites [expr {($left - $row_left) / $site_width}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $left_sites $site_width
        }
        set east_start [expr {$row_left + int(ceil(double($right - $row_left) / $site_width)) * $site_width}]
        set right_sites [expr {($row_right - $east_start) / $site_width}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $right_sites $site_width
        }
        incr cut
    }
    return $cut
}

if {$lower_row} {
    set closed_left [expr {$west_x - $macro_halo_x}]
    set closed_right [expr {$tiles_x - $column_gap}]
    set cut [cut_rows_across $closed_left [expr {[slot_y upper 2] - $bank_gap}] $closed_right $core_top]
    incr cut [cut_rows_across $closed_left [expr {$core_margin + $register_strip}] $closed_right \
        [expr {[slot_y lower 1] - $bank_gap}]]
    puts "cut $cut rows across the free slots of the West column"
}

# SPINE AND WEST CHANNEL DENSITY

# Between two rows the lane logic next to the spine spread into it, and the buses that turn from
# the spine into the channels ran out of horizontal tracks at the channel mouths. The narrow West
# channel crowded the deinterleaver banks' pins the same way. Both are held to a lower cell density,
# so their wires keep their tracks.
if {$lower_row} {
    foreach box [list \
        [list $tiles_x $spine_bottom [expr {$tiles_x + 3 * $tile_width}] $spine_top] \
        [list $core_margin $core_margin $west_x $core_top]] {
        set blockage [odb::dbBlockage_create $block {*}[lmap value $box { expr {round($value * $dbu)} }]]
        $blockage setMaxDensity $channel_density
    }
    puts [format "spine and West channel held to %.0f%% cell density" $channel_density]
}

# PINS

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_name $port }
}

set llr_pins [port_names llr_*]
set dec_pins [port_names dec_*]
set axi_pins [port_names s_axi_*]
set test_pins [concat [port_names {core_clk cfg_clk core_rst_n cfg_rst_n scan_en}] [port_names scan_*]]
set test_pins [lsort -unique $test_pins]

# Clock, reset and scan pins meet the clock trunk on the South edge below the middle tile channel.
set middle_channel [expr {$tiles_x + $tile_width + $bank_width + $tile_channel / 2}]
set test_begin [expr {$middle_channel - $test_pin_span / 2}]
set test_end [expr {$middle_channel + $test_pin_span / 2}]

# Two rows leave the South edge free of banks only below the West column, where the register block
# stands.
set axi_pin_end $axi_pin_span
if {$lower_row} {
    set axi_pin_end [expr {min($axi_pin_span, $west_width - $pin_corner_keepout)}]
}

set_io_pin_constraint -pin_names $llr_pins -region left:*
# With two rows the outputs leave beside the RS decoder's output region.
if {$lower_row} {
    set_io_pin_constraint -pin_names $dec_pins -region right:$output_bottom-$search_bottom
} else {
    set_io_pin_constraint -pin_names $dec_pins -region right:*
}
set_io_pin_constraint -pin_names $axi_pins -region bottom:$pin_corner_keepout-$axi_pin_end
set_io_pin_constraint -pin_names $test_pins -region bottom:$test_begin-$test_end

# The RS buffer stands at the East edge, so no output pin lands in front of it.
set buffer [$db findMaster fakeregfile_128x64]
set buffer_height [expr {double([$buffer getHeight]) / $dbu}]
set buffer_top [expr {$spine_top + $buffer_height + $pin_corner_keepout}]
set buffer_bottom [expr {max(0.0, $spine_bottom - $buffer_height - $pin_corner_keepout)}]

# A frozen outline keeps the pins of the hand-off pin order, because the pin placer's choice inside
# a region follows the netlist. Each shape runs from the die edge inward, as the pin placer draws it.
set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : ""}]
if {$pin_order ne ""} {
    set pin_depth {M4 84 M5 84 M6 69 M7 69}
    set pin_half_width {M4 12 M5 12 M6 16 M7 16}
    set die_right [expr {round($die_width * $dbu)}]
    set die_top [expr {round($die_height * $dbu)}]
    set frozen_pins 0
    set order_file [open $pin_order]
    foreach line [split [read $order_file] \n] {
        if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "pin"} continue
        lassign $line name direction edge layer_name x_um y_um
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of $pin_order is not a port"
        }
        set layer [[$db getTech] findLayer $layer_name]
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]
        set depth [dict get $pin_depth $layer_name]
        set half [dict get $pin_half_width $layer_name]
        switch $edge {
            W { set box [list 0 [expr {$y - $half}] $depth [expr {$y + $half}]] }
            E { set box [list [expr {$die_right - $depth}] [expr {$y - $half}] $die_right [expr {$y + $half}]] }
            S { set box [list [expr {$x - $half}] 0 [expr {$x + $half}] $depth] }
            N { set box [list [expr {$x - $half}] [expr {$die_top - $depth}] [expr {$x + $half}] $die_top] }
            default { error "pin $name has no edge in $pin_order" }
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus PLACED
        incr frozen_pins
    }
    close $order_file
    set signal_ports [llength [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }]]
    if {$frozen_pins != $signal_ports} {
        error "$pin_order places $frozen_pins pins, the block has $signal_ports"
    }
    puts "placed $frozen_pins pins from $pin_order"
} else {
    place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
        -corner_avoidance $pin_corner_keepout \
        -exclude right:$buffer_bottom-$buffer_top
}

# TAPS

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo

# Every row must hold a tap. A short row beside a macro that the tapcell step left bare gets one
# at its middle.
set tap_master [$db findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set added_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set has_tap 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set has_tap 1; break }
        }
    }
    if {$has_tap} continue
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site_width) * $site_width}]
    set inst [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added_taps]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}
puts "added $added_taps taps to rows that had none"

# SAVE

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
