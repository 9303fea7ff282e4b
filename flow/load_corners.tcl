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

source_estimate_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port budgets count from the register nearest the mean clock arrival, and
# the constraints pick that register when they are read. Read before any
# parasitics on the closure layout, they took one that the extracted wiring
# clocks 42 to 48 ps after the sign-off's choice, and every port check at SS
# moved by as much. A stage therefore reads them again on its parasitics.
proc refer_ports_to_tree {} {
  read_sdc $::env(CTB_SDC)
}

# Extracted parasitics at every repair corner. The kit has one set of
# extraction rules, so both corners read the same SPEF.
proc read_routed_parasitics {spef} {
  global repair_corners
  foreach corner $repair_corners {
    read_spef -corner $corner $spef
  }
  refer_ports_to_tree
}
