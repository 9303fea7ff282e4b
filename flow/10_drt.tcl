# ============================================================================
# 10_drt.tcl  Detailed route
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/9_grt.odb
set clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/route_passes.tcl

# The routing layers come from set_routing_layers in the loading script.
detailed_route -droute_end_iter [frozen_route_end_iteration] -output_drc $report_dir/10_drt_violations.rpt \
  -drc_report_iter_step 8 -verbose 1

# The router's own count. On the second pass the marker file held 53,081
# entries where the router counted 178,954, so the file is not counted.
set violations [detailed_route_num_drvs]
set report [open $report_dir/10_drt_drc.txt w]
puts $report "Router violations    $violations"
close $report

save_clean_route 10_drt $violations
