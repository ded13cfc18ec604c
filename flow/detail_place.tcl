source flow/open.tcl
set_effort $repair_effort

# REPAIR AND LEGALIZE

# Every port meets a buffer of its own, so that its pin drives or loads one cell near the edge.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# Both modes hold scan_en by case analysis, which hides its tree from repair, so the tree is
# repaired once with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
