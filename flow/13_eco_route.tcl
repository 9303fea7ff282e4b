# ============================================================================
# 13_eco_route.tcl  Detailed route of the nets that the ECO changed
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/12_eco.odb
set clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl

# Nets whose wires survived the ECO are kept, and the router routes the
# others along the guides of the incremental global route.
detailed_route -output_drc $report_dir/13_eco_violations.rpt -drc_report_iter_step 8 -verbose 1
puts "ECO: [detailed_route_num_drvs] router violations left"

write_db $build_dir/13_eco_route.odb
