# ============================================================================
# 7_place.tcl  Port buffers, repair and detailed placement
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/6_scan_stitch.odb
source [file dirname [info script]]/load_timing.tcl
source [file dirname [info script]]/reports.tcl

set_dont_use $place_dont_use

# The scan enable tree is built before any parasitics are estimated, since
# each buffer would otherwise estimate the whole net again.
source [file dirname [info script]]/scan_enable_tree.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

detailed_placement
write_db $build_dir/7_place_design.odb
estimate_parasitics -placement
report_stage_timing 7_place_design
report_path_families 7_place_design

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Every timing update takes about a second here, and most violating
# endpoints end on paths that the RTL must shorten, so the repair is bounded
# by its iteration count.
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization \
  -repair_tns $repair_tns_percent -max_passes $repair_max_passes -max_iterations $repair_max_iterations

detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the buffers and resized cells
global_connect

estimate_parasitics -placement
report_stage_timing 7_place
report_path_families 7_place

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------

report_placed_checks 7_place

write_db  $build_dir/7_place.odb
write_def $build_dir/7_place.def
write_verilog $build_dir/7_place.v
