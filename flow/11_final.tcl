# ============================================================================
# 11_final.tcl  Filler cells and the final database and views
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/10_post_route.odb
set clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/reports.tcl

# Decap and filler cells carry no signal pins, so the routing stays valid.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# Timing on extracted parasitics of the routed wires. The extraction fills
# only the database, so the timer sees the wires once the SPEF is read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_routed_parasitics $build_dir/final.spef
report_stage_timing 11_final
report_path_families 11_final
report_clock_skew -setup > $report_dir/11_final_skew.txt
check_antennas -report_file $report_dir/11_final_antenna.txt
