# ============================================================================
# route_placed.tcl  Global route of the placed design, for floorplan choices
# ============================================================================

# Run as "openroad -threads N -exit scripts/route_placed.tcl" with CTB_BUILD
# set. It routes 7_place.odb with the global route stage's settings, before
# any clock tree, and writes the congestion report and the router's layer
# table to reports/route_placed_*.

source [file dirname [info script]]/../flow/config.tcl

set stage_input $build_dir/7_place.odb
source [file dirname [info script]]/../flow/load_timing.tcl

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $report_dir/route_placed_congestion.rpt -verbose
write_db $build_dir/route_placed.odb
