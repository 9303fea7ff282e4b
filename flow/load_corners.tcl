# ============================================================================
# load_corners.tcl  Database with slow and fast corners for repair
# ============================================================================

# Setup is repaired at SS and hold at FF and SS in one session. The design
# has no generated clock, so the two corners do not mix clock latencies.
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $stage_input

set ::scan_enable_free 1
set ::clock_tree_built $clock_tree_built
read_sdc $::env(CTB_SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
