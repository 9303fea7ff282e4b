# ============================================================================
# 5_gpl.tcl  Global placement and its timing report
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/4_pdn.odb
source [file dirname [info script]]/load_timing.tcl
source [file dirname [info script]]/reports.tcl

# Timing-driven placement buffers nets virtually at each timing update.
# On this design one such update took over ten minutes, so the option is a
# setting. The scan enable, a net of 19,000 pins, is never buffered here,
# only at placement.
set scan_enable_net [get_nets scan_en]
set_dont_touch $scan_enable_net
set place_options {}
if {$place_timing_driven} {
  lappend place_options -timing_driven -timing_driven_net_reweight_overflow $place_timing_overflows
}
global_placement {*}$place_options -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
unset_dont_touch $scan_enable_net

write_db $build_dir/5_gpl.odb

# Slack as placed. The scan enable is buffered only at placement, so its
# paths are left out of this report.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing 5_gpl
report_path_families 5_gpl
