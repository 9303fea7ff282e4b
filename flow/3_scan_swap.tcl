# ============================================================================
# 3_scan_swap.tcl  Scan flop swap on the floorplan
# ============================================================================

source [file dirname [info script]]/config.tcl

read_db $build_dir/2_floorplan.odb
source $::env(CTB_SCAN_SWAP)

# Cell area against the floorplan's estimate
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
set report [open $report_dir/3_scan_swap.txt w]
puts $report [format "Scan flops        %10d" $flops]
puts $report [format "Cell area (um2)   %10.1f" $area]
close $report

write_db $build_dir/3_scan_swap.odb
