# ASAP7 FILES

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# Slow corner first, LVT ahead of RVT, macros last because the first file sets the units.
set slow_libs {}
foreach vt {LVT RVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        lappend slow_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] 0]
    }
}

# The kit has two SIMPLE RVT fast views; the older one matches the other families.
set fast_libs {}
foreach vt {LVT RVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        lappend fast_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_FF_nldm_*.lib*]] 0]
    }
}

set macro_libs [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
# The register file's abstract comes from a run-time copy made by flow/regfile_lef.py.
set kit_copies [expr {[info exists ::env(KIT_COPIES)] ? $::env(KIT_COPIES) : "build/kit"}]
set macro_lefs [list $lef_dir/fakeram7_64x256.lef $kit_copies/fakeregfile_128x64.lef]

# CELLS NOT USED

# Flops without a scan twin, and RVT flops, because every flop becomes an LVT scan flop.
# Scan flops stay out of synthesis since the swap after the floorplan places them.
# The smallest drive variants (xp, x1p) are left out as in the kit's own flow.
set dont_use_cells {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    DFF*_ASAP7_75t_R SDF*
    *x1p*_ASAP7* *xp*_ASAP7*
}
