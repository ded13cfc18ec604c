foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
}
foreach lef $::env(POWER_LEF) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
read_sdc $::env(POWER_SDC)

# Wire estimate from placement, with the platform's layer values and clock nets on M5 as in the flow.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(OUTPUT_SPEF)
