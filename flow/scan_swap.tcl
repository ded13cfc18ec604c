# SETUP

set block [ord::get_db_block]
set db [ord::get_db]
if {$block eq "NULL"} {
    error "scan_swap: no design is loaded"
}

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# FLOP LIST

# A master with a clock pin is sequential. Clock gates stay as they are and
# every other sequential cell must have a scan twin, or the run stops.
set flops {}
set no_twin {}
set already_scan 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name] || [$master getType] ne "CORE"} {
        continue
    }
    set clocked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {!$clocked} {
        continue
    }
    if {[regexp {^SDFH(x[1-4])_ASAP7_75t_(L|R|SL)$} $name]} {
        incr already_scan
        lappend flops [list $inst $master]
        continue
    }
    if {![regsub {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $name {SDFH\1_ASAP7_75t_\2} twin_name]} {
        lappend no_twin "[$inst getName] ($name)"
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        lappend no_twin "[$inst getName] ($name, $twin_name is not loaded)"
        continue
    }
    lappend flops [list $inst $twin]
}

if {[llength $no_twin] > 0} {
    foreach entry [lrange $no_twin 0 49] {
        puts "scan_swap: no scan twin for $entry"
    }
    error "scan_swap: [llength $no_twin] sequential cells have no scan twin"
}
if {[llength $flops] == 0} {
    error "scan_swap: the design has no flip-flops"
}

# SWAP

# SI is looped back to the flop's own QN until the chains are stitched, so
# that global placement sees no shared tie net pulling every flop together.
set swapped 0
foreach entry $flops {
    lassign $entry old twin
    set name [$old getName]
    if {[$old getMaster] eq $twin} {
        set new $old
    } else {
        set new [odb::dbInst_create $block $twin "${name}__scan"]
        foreach pin {CLK D QN} {
            set net [[$old findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$new findITerm $pin] connect $net
            }
        }
        if {[$old isDoNotTouch]} {
            $new setDoNotTouch 1
        }
        set module [$old getModule]
        set group [$old getGroup]
        odb::dbInst_destroy $old
        if {$module ne "NULL" && $module ne [$block getTopModule]} {
            $module addInst $new
        }
        # A flop fenced by the floorplan stays in its fence.
        if {$group ne "NULL"} {
            $group addInst $new
        }
        $new rename $name
        incr swapped
    }

    [$new findITerm SE] connect $scan_en_net
    set qn_net [[$new findITerm QN] getNet]
    if {$qn_net eq "NULL"} {
        set qn_net [odb::dbNet_create $block "${name}__qn"]
        [$new findITerm QN] connect $qn_net
    }
    [$new findITerm SI] connect $qn_net
}

# CLOCK GATE TEST ENABLE

# Gates that synthesis infers come with SE tied low, which would hold their
# flops still during shift. Every gate's SE must reach scan_en, through
# buffers at most, or be tied and is then moved onto scan_en.
proc scan_reaches_port {net port} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[lsearch -exact [$net getBTerms] $port] >= 0} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set retied_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net ne "NULL" && [scan_reaches_port $net $scan_en_port]} {
        continue
    }
    set tied 1
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set tied 0
            }
        }
    }
    if {!$tied} {
        error "scan_swap: clock gate [$inst getName] has SE on [$net getName], which is neither scan_en nor tied low"
    }
    if {$net ne "NULL"} {
        $se disconnect
    }
    $se connect $scan_en_net
    incr retied_gates
}

puts "scan_swap: $retied_gates clock gates had SE tied low and now take scan_en"
puts "scan_swap: $swapped flops swapped to scan flops, $already_scan were scan flops already, SE on scan_en"
