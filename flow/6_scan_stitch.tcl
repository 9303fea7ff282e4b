# ============================================================================
# 6_scan_stitch.tcl  Scan chain stitching by placed location
# ============================================================================

source [file dirname [info script]]/config.tcl

read_db $build_dir/5_gpl.odb
set scan_chain_file $build_dir/scan_chains.txt
source $::env(CTB_SCAN_STITCH)
write_db $build_dir/6_scan_stitch.odb
