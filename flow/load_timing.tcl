# ============================================================================
# load_timing.tcl  Database, Liberty, constraints and wire RC of a stage
# ============================================================================

foreach lib [dict get $corner_libs $timing_corner] {
  read_liberty $lib
}
read_db $stage_input

# The scan enable stays free, so that placement and repair see the shift
# paths too. Clocks are ideal until the tree is built.
set ::scan_enable_free 1
set ::clock_tree_built 0
read_sdc $::env(CTB_SDC)

source_estimate_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
