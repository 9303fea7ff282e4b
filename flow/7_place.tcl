# ============================================================================
# 7_place.tcl  Setup repair, detailed placement and placed checks
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/7_repair.odb
source [file dirname [info script]]/load_timing.tcl
source [file dirname [info script]]/reports.tcl

set_dont_use $place_dont_use

# Wirelength recovery on the legalized placement. Swaps and shifts cut the
# half-perimeter wirelength by about 12% and the placed route's overflow by
# two thirds. The optimizer runs before setup repair, which then mends the
# scan enable tree that its moves stretch.
improve_placement
estimate_parasitics -placement

# Each timing update takes about a third of a second here, and most of the
# violating endpoints end on paths that the RTL must shorten, so the repair
# is bounded by its share of endpoints and its iteration count. The core
# holds the macros, already 56% of it, so no utilization bound is given.
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
  -max_passes $repair_max_passes -max_iterations $repair_max_iterations \
  {*}$repair_setup_options

detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose

# Supplies of the buffers and resized cells
global_connect

write_db  $build_dir/7_place.odb
write_def $build_dir/7_place.def
write_verilog $build_dir/7_place.v

estimate_parasitics -placement
report_stage_timing 7_place
report_path_families 7_place
report_placed_checks 7_place
