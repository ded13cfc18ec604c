source flow/open.tcl

# The RS decoder is the densest logic of the block and crowded the lower strip at global route, so
# its cells are spread by a site on each side.
set_placement_padding -left 1 -right 1 -instances [get_cells -hierarchical u_rs.*]

# At the placer's default aim, single gcell edges in the RS strip and at the deinterleaver banks'
# pins stayed one track over capacity after global routing, so cells swell at a lower demand.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_rc_target \
    -density $place_density -random_seed $place_seed

# A partial blockage shapes global placement alone. The legalizer takes it as a hard blockage for
# the taps under it and stops, so it goes once the cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

write_db $::env(OUTPUT_DB)
