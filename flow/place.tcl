source flow/open.tcl

# The RS decoder is the densest logic of the block and crowded the lower strip at global route, so
# its cells are spread by a site on each side.
set_placement_padding -left 1 -right 1 -instances [get_cells -hierarchical u_rs.*]

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

write_db $::env(OUTPUT_DB)
