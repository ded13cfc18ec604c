# SETUP

set block [ord::get_db_block]
set db [ord::get_db]
if {$block eq "NULL"} {
    error "scan_stitch: no design is loaded"
}
if {[info exists ::scan_chain_map]} {
    set map_file $::scan_chain_map
} elseif {[info exists ::env(SCAN_CHAIN_MAP)]} {
    set map_file $::env(SCAN_CHAIN_MAP)
} elseif {[info exists ::env(OUTPUT_DB)]} {
    set map_file [file join [file dirname $::env(OUTPUT_DB)] scan_chains.txt]
} else {
    error "scan_stitch: set scan_chain_map, SCAN_CHAIN_MAP or OUTPUT_DB to say where the chain map goes"
}

set columns 3                   ;# core_clk chains 0 to 14 in 3 x 5 regions, cfg_clk on chain 15
set regions_per_column 5
set chain_limit 2400
set band_height [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set tree_fanout 24

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a clock pin back through buffers and clock gates to its port.
array unset ::scan_root_cache
proc scan_clock_root {net} {
    global scan_root_cache
    set start $net
    set seen 0
    while {![info exists scan_root_cache($net)]} {
        if {[incr seen] > 64} {
            error "scan_stitch: clock net [$start getName] does not reach a port"
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            set scan_root_cache($net) [[lindex $ports 0] getName]
            break
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set master [[$driver getInst] getMaster]
        set cell [$master getName]
        if {[string match ICG* $cell]} {
            set input [[$driver getInst] findITerm CLK]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set input [[$driver getInst] findITerm A]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by $cell [[$driver getInst] getName], which is no buffer or clock gate"
        }
        set upstream [$input getNet]
        if {$upstream eq "NULL"} {
            error "scan_stitch: [[$driver getInst] getName] has no clock input"
        }
        set net $upstream
    }
    set scan_root_cache($start) $scan_root_cache($net)
    return $scan_root_cache($net)
}

# Orders items {weight x y payload} in horizontal bands, alternating direction.
proc scan_serpentine {items band_height} {
    if {[llength $items] == 0} {
        return {}
    }
    set low [lindex [lsort -integer -index 2 $items] 0 2]
    set keyed {}
    foreach item $items {
        lassign $item weight x y payload
        set band [expr {($y - $low) / $band_height}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $item]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set ordered {}
    foreach entry $keyed {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Cuts a sorted list into parts of near equal weight.
proc scan_split {items parts} {
    set total 0
    foreach item $items {
        incr total [lindex $item 0]
    }
    set groups {}
    set group {}
    set sum 0
    set index 1
    foreach item $items {
        lappend group $item
        incr sum [lindex $item 0]
        if {$index < $parts && $sum * $parts >= $index * $total} {
            lappend groups $group
            set group {}
            incr index
        }
    }
    lappend groups $group
    while {[llength $groups] < $parts} {
        lappend groups {}
    }
    return $groups
}

# SCAN FLOPS BY DOMAIN

set scan_flops {}
set core_items {}
set cfg_items {}
set followers [dict create]
set unswapped {}
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match SDFH* $cell]} {
        lappend scan_flops $inst
        continue
    }
    if {[string match ICG* $cell] || [$master getType] ne "CORE"} {
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            lappend unswapped "[$inst getName] ($cell)"
        }
    }
}
if {[llength $unswapped] > 0} {
    error "scan_stitch: [llength $unswapped] sequential cells are no scan flops, first [lindex $unswapped 0]"
}
if {[llength $scan_flops] == 0} {
    error "scan_stitch: the design has no scan flops"
}

# A synchronizer's first stage is stitched directly ahead of its own second
# stage, so a chain can never end on it and the first stage still feeds
# only the second.
set domain [dict create]
foreach inst $scan_flops {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan_stitch: [$inst getName] has no clock"
    }
    dict set domain $inst [scan_clock_root $clock_net]
}
foreach inst $scan_flops {
    set name [$inst getName]
    if {![regexp {_sync[^A-Za-z0-9]+stage1([^0-9]|$)} $name]} {
        continue
    }
    regsub {(_sync[^A-Za-z0-9]+)stage1([^0-9]|$)} $name {\1stage2\2} partner_name
    set partner [$block findInst $partner_name]
    if {$partner eq "NULL"} {
        error "scan_stitch: synchronizer first stage $name has no second stage $partner_name"
    }
    if {[dict get $domain $inst] ne [dict get $domain $partner]} {
        error "scan_stitch: $name and $partner_name are on different clocks"
    }
    dict set followers $inst $partner
}
set following [dict create]
dict for {first second} $followers {
    dict set following $second $first
}

foreach inst $scan_flops {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    if {[dict exists $following $inst]} {
        continue
    }
    set box [$inst getBBox]
    set item [list [expr {[dict exists $followers $inst] ? 2 : 1}] [$box xMin] [$box yMin] $inst]
    switch -- [dict get $domain $inst] {
        core_clk { lappend core_items $item }
        cfg_clk { lappend cfg_items $item }
        default {
            error "scan_stitch: [$inst getName] is clocked from [dict get $domain $inst], not core_clk or cfg_clk"
        }
    }
}
if {[llength $unplaced] > 0} {
    error "scan_stitch: [llength $unplaced] scan flops are not placed, first [lindex $unplaced 0]"
}

# REGIONS AND ORDER

# The core flops are cut into columns and then regions of equal count, and
# each region is walked as a serpentine.
set core_groups {}
foreach column [scan_split [lsort -integer -index 1 $core_items] $columns] {
    foreach region [scan_split [lsort -integer -index 2 $column] $regions_per_column] {
        lappend core_groups $region
    }
}
set groups [concat $core_groups [list $cfg_items]]

set chains {}
foreach group $groups {
    set chain {}
    foreach item [scan_serpentine $group $band_height] {
        set inst [lindex $item 3]
        lappend chain $inst
        if {[dict exists $followers $inst]} {
            lappend chain [dict get $followers $inst]
        }
    }
    lappend chains $chain
}

for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    if {[llength $chain] == 0} {
        error "scan_stitch: chain $k is empty"
    }
    if {[llength $chain] > $chain_limit} {
        error "scan_stitch: chain $k has [llength $chain] flops, over $chain_limit"
    }
    if {[dict exists $followers [lindex $chain end]]} {
        error "scan_stitch: chain $k ends on synchronizer stage [[lindex $chain end] getName]"
    }
}

# STITCH

# A bus bit is named scan_in[0] when read as a bus, and scan_in\[0\] when
# synthesis wrote each bit as a port of its own.
proc scan_find_port {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$port eq "NULL"} {
        error "scan_stitch: the design has no port $name"
    }
    return $port
}

proc scan_port_net {block name} {
    set port [scan_find_port $block $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}__net"]
        $port connect $net
    }
    return $net
}

proc scan_prune {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
        }
        set driver [scan_driver $net]
        set upstream NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $cell]} {
                set upstream [[$inst findITerm A] getNet]
            } elseif {![string match TIE* $cell]} {
                return
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc scan_qn_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__qn"]
        $pin connect $net
    }
    return $net
}

for {set k 0} {$k < [llength $chains]} {incr k} {
    set previous [scan_port_net $block "scan_in\[$k\]"]
    foreach inst [lindex $chains $k] {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [scan_qn_net $block $inst]
    }

    # The RTL ties scan_out low. The tie and any buffer behind it go once
    # nothing else uses them.
    set port [scan_find_port $block "scan_out\[$k\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        scan_prune $old_net
    }
    $port connect $previous
}

# CHAIN MAP

# SDFH has only QN, so the value held by the flop at position p is the bit
# that entered at scan_in inverted p times, and scan_out shows the last flop's
# value inverted once more.
set map [open $map_file w]
puts $map "# scan chain map written by flow/scan_stitch.tcl"
puts $map "# chain position instance inverted"
for {set k 0} {$k < [llength $chains]} {incr k} {
    set position 0
    foreach inst [lindex $chains $k] {
        puts $map "$k $position [$inst getName] [expr {$position % 2}]"
        incr position
    }
}
close $map

# SCAN ENABLE TREE

# Splits located items into clusters of at most limit, halving along the wider side each time.
proc scan_clusters {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {([llength $items] + $limit - 1) / $limit}]
    set cut [expr {[llength $items] * (($groups + 1) / 2) / $groups}]
    return [concat [scan_clusters [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                [scan_clusters [lrange $sorted $cut end] $limit]]
}

proc scan_pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synthesis buffers scan_en by its own estimate of the layout, with buffers and inverter pairs. That
# tree is taken out. Each level of the new one clusters its loads by location and puts a buffer at
# the centre of each cluster, until one level fits its driver. Loads that took the inverted enable
# get a tree of their own behind one inverter.
proc scan_tree_loads {net inverted removed loads} {
    upvar $removed cells
    upvar $loads found
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $name]} {
            lappend cells $inst
            scan_tree_loads [[$inst findITerm Y] getNet] $inverted cells found
        } elseif {[regexp {^INV} $name]} {
            lappend cells $inst
            scan_tree_loads [[$inst findITerm Y] getNet] [expr {!$inverted}] cells found
        } else {
            dict lappend found $inverted $iterm
        }
    }
}

proc scan_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [scan_pin_location $iterm] item_x item_y
        incr x $item_x
        incr y $item_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc scan_tree {block root loads master fanout prefix} {
    set level 0
    set buffers 0
    while {[llength $loads] > $fanout} {
        set items {}
        foreach iterm $loads {
            lappend items [concat [scan_pin_location $iterm] [list $iterm]]
        }
        set drivers {}
        foreach cluster [scan_clusters $items $fanout] {
            set index [llength $drivers]
            set net [odb::dbNet_create $block "${prefix}_tree_${level}_${index}"]
            set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${level}_${index}"]
            set members [lmap item $cluster {lindex $item 2}]
            foreach iterm $members {
                $iterm connect $net
            }
            $buffer setLocation {*}[scan_centre $members]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm Y] connect $net
            lappend drivers [$buffer findITerm A]
            incr buffers
        }
        set loads $drivers
        incr level
    }
    foreach iterm $loads {
        $iterm connect $root
    }
    return [list $buffers $level]
}

set scan_en_net [scan_port_net $block scan_en]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
if {$buffer_master eq "NULL" || $inverter_master eq "NULL"} {
    error "scan_stitch: BUFx4_ASAP7_75t_L or INVx2_ASAP7_75t_L is not loaded"
}
set synthesis_cells {}
set tree_loads [dict create 0 {} 1 {}]
scan_tree_loads $scan_en_net 0 synthesis_cells tree_loads
set loads [dict get $tree_loads 0]
set inverted_loads [dict get $tree_loads 1]
foreach iterm [concat $loads $inverted_loads] {
    $iterm disconnect
}
set tree_nets {}
foreach inst $synthesis_cells {
    lappend tree_nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
}
foreach net $tree_nets {
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        error "scan_stitch: [$net getName] still has pins after its driver was taken out"
    }
    odb::dbNet_destroy $net
}
puts "scan_stitch: scan_en had [llength $synthesis_cells] buffers and inverters from synthesis, [llength $loads] loads and [llength $inverted_loads] inverted ones"

if {[llength $inverted_loads] > 0} {
    set inverted_net [odb::dbNet_create $block scan_en_inverted]
    set inverter [odb::dbInst_create $block $inverter_master scan_en_inverter]
    $inverter setLocation {*}[scan_centre $inverted_loads]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm Y] connect $inverted_net
    lassign [scan_tree $block $inverted_net $inverted_loads $buffer_master $tree_fanout scan_en_inverted] buffers level
    puts "scan_stitch: inverted scan_en tree of $buffers buffers in $level levels"
    lappend loads [$inverter findITerm A]
}
lassign [scan_tree $block $scan_en_net $loads $buffer_master $tree_fanout scan_en] buffers level

set lengths {}
foreach chain $chains {
    lappend lengths [llength $chain]
}
puts "scan_stitch: chain lengths $lengths"
puts "scan_stitch: [llength $core_items] core_clk and [llength $cfg_items] cfg_clk placement items, [dict size $followers] synchronizer pairs"
puts "scan_stitch: scan_en tree of $buffers buffers in $level levels, map in $map_file"
