# ============================================================================
# 13_eco_route.tcl  Detailed route of the nets that the ECO changed
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/12_eco.odb
set clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/reports.tcl

set end_iteration $route_end_iteration

# With the route gate off the frozen wiring carries router violations over
# an overflowed global route. An incremental global route on such a layout
# had not ended after 25 minutes on one thread (runs/final.rst), so every
# signal net is routed again along a new global route, as in the frozen
# flow's stages 9_grt and 10_drt.
if {[route_gate_off]} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "ECO: route gate off, wires of all $removed routed signal nets removed"
  set end_iteration $eco_reroute_end_iteration
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $report_dir/13_eco_congestion.rpt -verbose
}

# Otherwise nets whose wires survived the ECO are kept, and the router
# routes the others along the guides of the incremental global route.
detailed_route -droute_end_iter $end_iteration -output_drc $report_dir/13_eco_violations.rpt \
  -drc_report_iter_step 8 -verbose 1

set violations [detailed_route_num_drvs]
set report [open $report_dir/13_eco_route_drc.txt w]
puts $report "Router violations    $violations"
close $report

save_clean_route 13_eco_route $violations
