foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(POWER_NETLIST)
link_design seedsnipe_fec
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation
report_power -digits 6
