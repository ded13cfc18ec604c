# SETUP

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
if {$lockup_master eq "NULL"} {
    error "scan_restitch: DLLx1_ASAP7_75t_L is not loaded"
}
set core_chains 15              ;# chains 0 to 14 on core_clk, chain 15 on cfg_clk

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a clock net up through buffers to the first root gate, or to the clock port of an ungated
# register. Each net is traced once.
array unset ::restitch_branch
proc restitch_branch {net} {
    if {[info exists ::restitch_branch($net)]} {
        return $::restitch_branch($net)
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
        set branch [[lindex $ports 0] getName]
    } else {
        set driver [restitch_driver $net]
        if {$driver eq "NULL"} {
            error "scan_restitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *u_clock_gate*.u_icg [$inst getName]]} {
            set branch [$inst getName]
        } elseif {[string match ICG* $cell]} {
            set branch [restitch_branch [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set branch [restitch_branch [[$inst findITerm A] getNet]]
        } else {
            error "scan_restitch: clock net [$net getName] is driven by $cell [$inst getName]"
        }
    }
    set ::restitch_branch($net) $branch
    return $branch
}

proc restitch_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy nearest neighbour walk over items {x y payload}, from the item nearest to the start point.
proc restitch_walk {items start_x start_y} {
    set ordered {}
    set x $start_x
    set y $start_y
    while {[llength $items] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend ordered $item
        lassign $item x y
    }
    return $ordered
}

# CHAINS AS STITCHED AT PLACEMENT

# Each chain starts from the net on its first flop's SI, which the scan_in port's buffer drives, and
# ends on the input of the scan_out port's buffer. Repair buffers and inverter pairs on the old
# links and on the way to that buffer go with the old links.
set placed_map [open $::env(SCAN_CHAIN_PLACED)]
set placed_chains [dict create]
foreach line [split [read $placed_map] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 4} {
        error "scan_restitch: unread line in $::env(SCAN_CHAIN_PLACED): $line"
    }
    lassign $line chain position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan_restitch: $name of chain $chain is not in the design"
    }
    dict lappend placed_chains $chain $inst
}
close $placed_map
if {[dict size $placed_chains] != $core_chains + 1} {
    error "scan_restitch: the placement map holds [dict size $placed_chains] chains"
}

set chain_starts {}
set chain_ends {}
for {set k 0} {$k <= $core_chains} {incr k} {
    set flops [dict get $placed_chains $k]
    lappend chain_starts [[[lindex $flops 0] findITerm SI] getNet]
    set port [$block findBTerm "scan_out\[$k\]"]
    if {$port eq "NULL"} {
        set port [$block findBTerm "scan_out\\\[$k\\\]"]
    }
    set driver [restitch_driver [$port getNet]]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        lappend chain_ends [[$driver getInst] findITerm A]
    } else {
        lappend chain_ends $port
    }
}

# FLOPS BY BRANCH AND LEAF

# A synchronizer's second stage follows its first stage, as at placement.
set followers [dict create]
set following [dict create]
foreach chain [dict values $placed_chains] {
    foreach inst $chain {
        set name [$inst getName]
        if {[regexp {_sync[^A-Za-z0-9]+stage1([^0-9]|$)} $name]} {
            regsub {(_sync[^A-Za-z0-9]+)stage1([^0-9]|$)} $name {\1stage2\2} partner_name
            set partner [$block findInst $partner_name]
            if {$partner eq "NULL"} {
                error "scan_restitch: synchronizer first stage $name has no second stage"
            }
            dict set followers $inst $partner
            dict set following $partner $inst
        }
    }
}

set leaves [dict create]
set branch_of_leaf [dict create]
set cfg_chain [dict get $placed_chains $core_chains]
foreach chain [dict values $placed_chains] {
    foreach inst $chain {
        if {[dict exists $following $inst]} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        dict lappend leaves $leaf $inst
        dict set branch_of_leaf $leaf [restitch_branch $leaf]
    }
}
foreach inst $cfg_chain {
    set branch [restitch_branch [[$inst findITerm CLK] getNet]]
    if {$branch ne "cfg_clk"} {
        error "scan_restitch: [$inst getName] of the cfg_clk chain hangs below $branch"
    }
}

# ORDER

# Leaves are walked inside each root branch, and the flops inside each leaf, so that consecutive
# flops share a leaf buffer wherever the chain allows. Branches follow each other from West to East,
# and each walk starts next to the last flop of the branch before, so that the latch's half-cycle
# path to the next branch stays short.
set root_branches [dict create]
dict for {leaf flops} $leaves {
    set x 0
    set y 0
    foreach inst $flops {
        lassign [restitch_centre $inst] item_x item_y
        incr x $item_x
        incr y $item_y
    }
    set count [llength $flops]
    dict lappend root_branches [dict get $branch_of_leaf $leaf] [list [expr {$x / $count}] [expr {$y / $count}] $leaf]
}
set branch_order {}
dict for {branch items} $root_branches {
    set x 0
    foreach item $items {
        incr x [lindex $item 0]
    }
    lappend branch_order [list [expr {$x / [llength $items]}] $branch]
}
set die [$block getDieArea]
set core_sequence {}
set cfg_sequence {}
set position [list [$die xMin] [$die yMin]]
foreach entry [lsort -integer -index 0 $branch_order] {
    set branch [lindex $entry 1]
    set sequence {}
    foreach leaf_item [restitch_walk [dict get $root_branches $branch] {*}$position] {
        set items {}
        foreach inst [dict get $leaves [lindex $leaf_item 2]] {
            lappend items [concat [restitch_centre $inst] [list $inst]]
        }
        foreach item [restitch_walk $items {*}$position] {
            set inst [lindex $item 2]
            set unit [list $inst]
            if {[dict exists $followers $inst]} {
                lappend unit [dict get $followers $inst]
            }
            lappend sequence $unit
            set position [lrange $item 0 1]
        }
    }
    if {$branch eq "cfg_clk"} {
        set cfg_sequence $sequence
    } else {
        lappend core_sequence {*}$sequence
    }
}

# Balanced cut of the core_clk sequence; a synchronizer pair is never cut.
set total 0
foreach unit $core_sequence {
    incr total [llength $unit]
}
set chains {}
set chain {}
set filled 0
foreach unit $core_sequence {
    lappend chain {*}$unit
    incr filled [llength $unit]
    if {[llength $chains] < $core_chains - 1 && $filled * $core_chains >= ([llength $chains] + 1) * $total} {
        lappend chains $chain
        set chain {}
    }
}
lappend chains $chain
set chain {}
foreach unit $cfg_sequence {
    lappend chain {*}$unit
}
lappend chains $chain
if {[llength $chains] != $core_chains + 1} {
    error "scan_restitch: cut into [llength $chains] chains"
}

# STITCH

# Each SI pin leaves the net it had, and the buffers that placement repair put on the old links are
# taken out once nothing reads them.
set old_nets {}
foreach chain $chains {
    foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            lappend old_nets [$si getNet]
            $si disconnect
        }
    }
}
foreach end_pin $chain_ends {
    lappend old_nets [$end_pin getNet]
    $end_pin disconnect
}

set lockups 0
set records {}
for {set k 0} {$k <= $core_chains} {incr k} {
    set previous [lindex $chain_starts $k]
    set previous_inst NULL
    set position 0
    set chain_lockups 0
    foreach inst [lindex $chains $k] {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$previous_inst ne "NULL"} {
            set launch_clock [[$previous_inst findITerm CLK] getNet]
            if {[restitch_branch $launch_clock] ne [restitch_branch $clock_net]} {

                # A chain that passes to another root branch does so through a lockup latch on the
                # launching side. The latch is open while the launching clock is low, so the bit
                # leaves half a cycle after the launching edge, whatever the skew between branches.
                # Repair keeps its size, which the chain rules and the flush expect.
                set name "scan_lockup_${k}_${chain_lockups}"
                set latch [odb::dbInst_create $block $lockup_master $name]
                set box [$previous_inst getBBox]
                $latch setLocation [$box xMin] [$box yMin]
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $previous
                [$latch findITerm CLK] connect $launch_clock
                set previous [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm Q] connect $previous
                $latch setDoNotTouch 1
                lappend records [list $k [expr {$position - 1}] $name [expr {$position % 2}] lockup]
                incr chain_lockups
                incr lockups
            }
        }
        [$inst findITerm SI] connect $previous
        lappend records [list $k $position [$inst getName] [expr {$position % 2}]]
        set previous [[$inst findITerm QN] getNet]
        set previous_inst $inst
        incr position
    }
    [lindex $chain_ends $k] connect $previous
}

set removed 0
while {[llength $old_nets] > 0} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$upstream ne "NULL"} {
            lappend old_nets $upstream
        }
    }
}

# CHAIN MAP

set map [open $::env(SCAN_CHAIN_MAP) w]
puts $map "# scan chain map written by flow/scan_restitch.tcl"
puts $map "# chain position instance inverted, and lockup latches with the position of their launching flop"
foreach record $records {
    puts $map [join $record " "]
}
close $map

set lengths [lmap chain $chains {llength $chain}]
puts "scan_restitch: chain lengths $lengths, lockup latches $lockups, old link buffers removed $removed"
