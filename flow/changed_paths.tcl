set ::clock_tree_built 1
source flow/open_corners.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Worst setup at SS and hold at FF into the registers that the functional ECO changed or added,
# by group of registers.
set groups {
    dec_data            {u_rs.u_readout.dec_data\[*}
    dec_uncorrectable   {u_rs.u_readout.dec_uncorrectable*}
    ev_corrected        {u_rs.u_readout.ev_corrected\[*}
    s_axi_rdata_9       {u_registers.s_axi_rdata\[9\]*}
    cfg_bypass_correct  {u_registers.cfg_bypass_correct*}
    bypass_stage        {u_rs.u_readout.bypass_stage*}
    bypass_taken        {u_rs.u_readout.bypass_taken*}
    bypass_flag         {u_rs.u_readout.bypass_flag*}
}
set out [open $::env(OUTPUT) w]
puts $out "registers setup_ss_ps hold_ff_ps"
foreach {name pattern} $groups {
    set pins [get_pins -quiet $pattern/D]
    if {[llength $pins] == 0} {
        puts $out "$name - -"
        continue
    }
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    puts $out [format "%s %.1f %.1f" $name $setup $hold]
}
close $out
