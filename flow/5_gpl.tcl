# ============================================================================
# 5_gpl.tcl  Timing-driven global placement
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/4_pdn.odb
source [file dirname [info script]]/load_timing.tcl

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

report_design_area
write_db $build_dir/5_gpl.odb
