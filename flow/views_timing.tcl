# ============================================================================
# views_timing.tcl  Port timing and timing model of a routed block
# ============================================================================

source [file dirname [info script]]/config.tcl

set view_dir $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)
set name     $::env(VIEW_TIMING)

# One corner a session. With several corners loaded, a fast timing model
# takes the slow corner's clock-to-output delays and hides hold misses.
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)/final.odb
read_spef $view_dir/ctb_$corner.spef
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ----------------------------------------------------------------------------
# Clock arrival behind the port budgets
# ----------------------------------------------------------------------------

# The mode's constraints count each budget from the clock arrival at one
# register near the mean. The worst path through one input and one output
# of each clock shows that arrival, late for the -max delays and early for
# the -min delays, as the timer used it.
proc external_delay_origin {port side} {
  sta::redirect_string_begin
  report_checks -through [get_ports $port] -path_delay $side -format full -digits 3
  set text [sta::redirect_string_end]

  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      set edge $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]?\s*input external delay} $line -> delay time]} {
      return [expr {$time - $delay - $edge}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay time]} {
      return [expr {$time - $delay - $edge}]
    }
  }
  error "no external delay in the $side path through $port"
}

set sample_ports {
  clk      {cxl_m2s_valid cxl_m2s_ready}
  ring_clk {ring_in_valid ring_out_valid}
}
set out [open $view_dir/work/$name.arrival w]
dict for {clock ports} $sample_ports {
  lassign $ports input output
  puts $out [format "%-9s input_late %9.3f input_early %9.3f output_late %9.3f output_early %9.3f" $clock \
    [external_delay_origin $input max] [external_delay_origin $input min] \
    [external_delay_origin $output max] [external_delay_origin $output min]]
}
close $out

# ----------------------------------------------------------------------------
# Slack at every port
# ----------------------------------------------------------------------------

set out [open $view_dir/work/$name.ports w]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  puts $out [format "%-24s %s %12.3f %12.3f" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $out

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# write_timing_model leaves the constraints' derates out, so this model is
# nominal. scripts/views_liberty sets its port arcs from the slack above.
# The constraints come without set_driving_cell, which the model would
# otherwise count into every arc of the clock port.
if {[info exists ::env(VIEW_MODEL)]} {
  write_timing_model -library_name ctb_$corner -cell_name ctb $::env(VIEW_MODEL)
}
