# ============================================================================
# 9_grt.tcl  Global route and repair on routed parasitics
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/8_cts.odb
set clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/reports.tcl

set_dont_use $place_dont_use
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the router (GRT-0116) unless the route gate is off
set congestion_options {}
if {[route_gate_off]} {
  lappend congestion_options -allow_congestion
}
global_route -congestion_iterations $congestion_iterations {*}$congestion_options \
  -congestion_report_file $report_dir/9_grt_congestion.rpt -verbose

write_db $build_dir/9_grt_route.odb
if {[info exists ::env(CTB_ROUTE_ONLY)]} {
  exit
}
estimate_parasitics -global_routing
refer_ports_to_tree
report_stage_timing 9_grt_start
report_path_families 9_grt_start

# Repairs on global-route parasitics, then the changed nets routed again
if {$route_repair} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
    -max_passes $repair_max_passes -max_iterations $repair_max_iterations \
      {*}$repair_setup_options
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells
  global_route -start_incremental
  detailed_placement -max_displacement $legalize_displacement
  # The command's defaults are 50 congestion iterations and no congestion
  # allowed, so each is given again here. With the defaults, trial AI1's
  # incremental route had not ended after 20 minutes.
  global_route -end_incremental -congestion_iterations $congestion_iterations {*}$congestion_options \
    -congestion_report_file $report_dir/9_grt_congestion_repair.rpt
}
global_connect

# ASAP7 has no antenna rules, so the check below finds nothing by design.
check_antennas -report_file $report_dir/9_grt_antenna.txt

write_db $build_dir/9_grt.odb
write_guides $build_dir/9_grt.guide

estimate_parasitics -global_routing
report_stage_timing 9_grt
report_path_families 9_grt
