# ============================================================================
# route_passes.tcl  Last pass of the frozen layout's router
# ============================================================================

# A trial may set its own with ROUTE_END_ITERATION.
proc frozen_route_end_iteration {} {
  global route_end_iteration route_open_end_iteration
  if {[info exists ::env(CTB_ROUTE_END_ITERATION)]} {
    return $::env(CTB_ROUTE_END_ITERATION)
  }
  if {[route_gate_off]} {
    return $route_open_end_iteration
  }
  return $route_end_iteration
}
