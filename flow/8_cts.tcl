# ============================================================================
# 8_cts.tcl  Clock trees, macro branch and post-tree repair
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/7_place.odb
set clock_tree_built 0
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/reports.tcl

set_dont_use $place_dont_use
set block [ord::get_db_block]

# Macro clock pins leave the clock net before the tree is built, so that
# the tree builder balances only registers and clock gates. They join a
# branch of their own afterwards.
set core_clock_net [$block findNet clk]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $core_clock_net} {
      $iterm disconnect
      lappend macro_clock_pins $iterm
      incr found
    }
  }
  if {$found == 0} {
    error "macro [$inst getName] is not clocked by clk"
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# Register trees of clk and ring_clk
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter $cts_obstruction_option \
  -macro_clustering_size $cts_gate_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -apply_ndr $cts_ndr -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set dbu [$block getDbUnitsPerMicron]

proc new_buffer {name master x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# One buffer at the clock pins of each group, fed by a trunk buffer at the
# groups' centre
set trunk_net [odb::dbNet_create $block macro_clock_trunk_net]
$trunk_net setSigType CLOCK
set group_points {}
foreach {group patterns} $macro_clock_groups {
  set pins {}
  foreach iterm $macro_clock_pins {
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        lappend pins $iterm
        break
      }
    }
  }
  if {[llength $pins] == 0} {
    error "macro clock group $group matches no macro"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set net [odb::dbNet_create $block macro_clock_net_$group]
  $net setSigType CLOCK
  set buffer [new_buffer macro_clock_buffer_$group $macro_clock_buffer $x $y]
  connect_pin $buffer A $trunk_net
  connect_pin $buffer Y $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend group_points [list $x $y]
  puts [format "macro clock group %-8s %2d pins, buffer at %.1f %.1f" $group [llength $pins] $x $y]
}
set sum_x 0.0
set sum_y 0.0
foreach point $group_points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set trunk_x [expr {$sum_x / [llength $group_points]}]
set trunk_y [expr {$sum_y / [llength $group_points]}]
set trunk_in [odb::dbNet_create $block macro_clock_root_net]
$trunk_in setSigType CLOCK
set trunk [new_buffer macro_clock_trunk $macro_clock_buffer $trunk_x $trunk_y]
connect_pin $trunk A $trunk_in
connect_pin $trunk Y $trunk_net

# The branch starts at the clock port through a chain of delay buffers,
# lengthened until the macros arrive the lead ahead of the register mean
# at the slow corner.
proc macro_arrival {} {
  global macro_clock_pins
  # Arrivals are searched only on demand
  sta::worst_slack_cmd max
  set total 0.0
  foreach iterm $macro_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get $arrival clk SS]}]
  }
  return [sta::time_sta_ui [expr {$total / [llength $macro_clock_pins]}]]
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu + 2.0}]
set chain_head [new_buffer macro_clock_delay_0 $macro_clock_buffer $port_x $port_y]
connect_pin $chain_head A $core_clock_net
connect_pin $chain_head Y $trunk_in

detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk SS]
set target [expr {$register_mean - $macro_clock_lead}]
set arrival [macro_arrival]
puts [format "macro branch: register mean %.1f ps, target %.1f ps, macros %.1f ps" $register_mean $target $arrival]
set delays 0
while {$arrival < $target - 10 && $delays < 20} {
  incr delays
  set previous [$block findInst macro_clock_delay_[expr {$delays - 1}]]
  set out_net [[$previous findITerm Y] getNet]
  set mid_net [odb::dbNet_create $block macro_clock_delay_net_$delays]
  $mid_net setSigType CLOCK
  set delay [new_buffer macro_clock_delay_$delays $macro_delay_buffer $port_x [expr {$port_y + 0.27 * $delays}]]
  [$previous findITerm Y] disconnect
  connect_pin $previous Y $mid_net
  connect_pin $delay A $mid_net
  connect_pin $delay Y $out_net
  estimate_parasitics -placement
  set arrival [macro_arrival]
  puts [format "macro branch: %d delay buffers, macros %.1f ps" $delays $arrival]
}
detailed_placement -max_displacement $legalize_displacement
write_db $build_dir/8_cts_tree.odb
if {[info exists ::env(CTB_TREE_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# Repair with the tree in place
# ----------------------------------------------------------------------------

# Port budgets follow the tree: the constraints are read again with the
# tree built, so that each budget counts from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(CTB_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage_timing 8_cts_start
report_path_families 8_cts_start

repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
  -max_passes $repair_max_passes -max_iterations $repair_max_iterations
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

set_dont_use $hold_dont_use
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
report_stage_timing 8_cts_hold

# Hold buffers land beside the pins they serve, and legalizing them moves
# their neighbours, so setup is repaired once more.
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
  -max_passes $repair_max_passes -max_iterations $repair_max_iterations
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose
global_connect

write_db  $build_dir/8_cts.odb
write_verilog $build_dir/8_cts.v

estimate_parasitics -placement
report_stage_timing 8_cts
report_path_families 8_cts
report_clock_skew -setup > $report_dir/8_cts_skew.txt
report_clock_latency -include_internal_latency > $report_dir/8_cts_latency.txt
