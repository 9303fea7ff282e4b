# ============================================================================
# 10_drt.tcl  Detailed route
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/9_grt.odb
set clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/reports.tcl

# The routing layers come from set_routing_layers in the loading script.
detailed_route -droute_end_iter $route_end_iteration -output_drc $report_dir/10_drt_violations.rpt \
  -drc_report_iter_step 8 -verbose 1

write_db $build_dir/10_drt.odb
