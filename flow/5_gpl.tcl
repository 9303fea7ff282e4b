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
# Each cell that a region rule places is fenced in its region of the
# floorplan's table, for global placement only. The fences are removed before repair, whose new buffers
# belong to no region and must be free to land anywhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence_file [open $build_dir/floorplan_fences.txt]
set fence_groups {}
set fenced 0
while {[gets $fence_file line] >= 0} {
  lassign $line kind region a b c d
  if {[lsearch -exact $fenced_regions $region] < 0 || ($kind eq "cell" && $b eq "free")} {
    continue
  }
  if {$kind eq "region"} {
    set db_region [odb::dbRegion_create $block $region]
    odb::dbBox_create $db_region [expr {round($a * $dbu)}] [expr {round($b * $dbu)}] \
      [expr {round($c * $dbu)}] [expr {round($d * $dbu)}]
    dict set fence_groups $region [odb::dbGroup_create $db_region $region]
  } else {
    set inst [$block findInst $a]
    if {$inst eq "NULL"} {
      error "fence: cell $a of region $region is not in the design"
    }
    [dict get $fence_groups $region] addInst $inst
    incr fenced
  }
}
close $fence_file
puts "Fenced $fenced cells in [dict size $fence_groups] regions: [dict keys $fence_groups]"

source [file dirname [info script]]/capture_placement.tcl

global_placement {*}$place_options -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
unset_dont_touch $scan_enable_net
dict for {region group} $fence_groups {
  set db_region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $db_region
}

foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

write_db $build_dir/5_gpl.odb

# Slack as placed. The scan enable is buffered only at placement, so its
# paths are left out of this report.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing 5_gpl
report_path_families 5_gpl
