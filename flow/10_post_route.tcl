# ============================================================================
# 10_post_route.tcl  Repair on extracted parasitics, then incremental routing
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/10_drt.odb
set clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/route_passes.tcl

set_dont_use $place_dont_use
set block [ord::get_db_block]

# With the route gate off the detailed route is passed on unrepaired. On
# the closure layout, with 718,412 router violations left, the incremental
# global route of the repairs had not ended after 25 minutes on one thread
# (runs/final.rst), and repairs timed on such wiring are not worth routing.
if {[route_gate_off]} {
  file copy -force $build_dir/10_drt.odb $build_dir/10_post_route.odb
  # The copy keeps the source's date, which make would take as out of date.
  file mtime $build_dir/10_post_route.odb [clock seconds]
  set drt_report [open $report_dir/10_drt_drc.txt]
  set drt_counts [read $drt_report]
  close $drt_report
  set report [open $report_dir/10_post_route_drc.txt w]
  puts $report "Repair and reroute   not run, route gate off"
  puts -nonewline $report $drt_counts
  close $report
  exit
}

proc elapsed {label} {
  global stage_start
  puts [format "post-route: %-28s at %6.1f min" $label [expr {([clock seconds] - $stage_start) / 60.0}]]
}
set stage_start [clock seconds]

# Parasitics of the routed wires
proc extract_routed {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_routed_parasitics $spef
}
define_process_corner -ext_model_index 0 X
extract_routed $build_dir/10_post_route_start.spef
elapsed "extracted"
report_stage_timing 10_post_route_start
report_path_families 10_post_route_start

# Master, location and orientation of every instance, and the pin count of
# every net, before the repairs
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# Repairs
global_route -start_incremental
elapsed "incremental route started"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
elapsed "electrical repair"
# The last-gasp phase of setup repair aborted in odb's journal (commitEco)
# inside the incremental route on the closure layout, so it is skipped here.
repair_timing -setup -setup_margin $setup_margin -repair_tns $post_route_tns_percent \
  -max_passes $post_route_max_passes -max_iterations $post_route_max_iterations -skip_last_gasp \
  {*}$repair_setup_options
elapsed "setup repair"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $post_route_hold_buffer_percent
set_dont_use $hold_cells
elapsed "hold repair"

# A Vt swap keeps the cell's footprint and pins, so it needs neither
# legalization nor new wires. The record of such a cell is brought up to
# date here, and it counts as unchanged from now on.
set vt_swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    continue
  }
  lassign [dict get $instances_before $name] master location orient
  set now [[$inst getMaster] getName]
  if {$master ne $now && [regsub {_ASAP7_75t_\w+$} $master ""] eq [regsub {_ASAP7_75t_\w+$} $now ""]} {
    dict set instances_before $name [list $now $location $orient]
    incr vt_swapped
  }
}

# Only new and resized cells are legalized. The others are locked for the
# legalizer and set back to PLACED after it, so that their wires stay valid.
set locked {}
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    incr added
    continue
  }
  if {[lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
dict for {name before} $instances_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "post-route: $added cells added, $resized resized, $vt_swapped Vt swapped, $removed removed, [llength $locked] locked"
set unlocked_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set unlocked_before $inst [$inst getLocation]
  }
}
detailed_placement -max_displacement $post_route_displacement
set moved 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
  if {[lindex [dict get $instances_before [$inst getName]] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  error "post-route: legalization moved $moved locked cells"
}

# Cells that the legalizer took far from where repair put them, and how
# many of those repair had put on a macro
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set far 0
set far_from_macro 0
set farthest 0.0
dict for {inst before} $unlocked_before {
  lassign $before x y
  lassign [$inst getLocation] now_x now_y
  set distance [expr {(abs($now_x - $x) + abs($now_y - $y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance <= $post_route_far_move} {
    continue
  }
  incr far
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      incr far_from_macro
      break
    }
  }
}
puts [format "post-route: %d cells moved over %.0f um (%d of them from a macro), farthest %.1f um" \
  $far $post_route_far_move $far_from_macro $farthest]
elapsed "legalized"

# The wires of every net whose pins changed or moved are removed, so that
# the incremental global route and the detailed router route them again.
proc remove_wires {nets} {
  set removed 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    dict set changed $name $net
  }
}
set wires_removed [remove_wires [dict values $changed]]
puts "post-route: [dict size $changed] nets changed, $wires_removed routed wires removed"

# Every call of global_route sets the overflow iterations again (50 by
# default) and drops -allow_congestion, so this one fails on any overflow
# left after the global route stage's number of iterations.
set congestion_options {}
if {[route_gate_off]} {
  lappend congestion_options -allow_congestion
}
global_route -end_incremental -congestion_iterations $congestion_iterations {*}$congestion_options \
  -congestion_report_file $report_dir/10_post_route_congestion.rpt -verbose
global_connect
elapsed "incremental global route"

# Detailed route of what changed. A new or moved cell can take the access
# point of an untouched neighbour's pin, and the router then stops with
# DRT-1231. The wires of the nets named in the error are removed as well,
# and the router runs once more.
set end_iteration [frozen_route_end_iteration]
proc route_changes {end_iteration} {
  global report_dir
  detailed_route -droute_end_iter $end_iteration -output_drc $report_dir/10_post_route_violations.rpt \
    -verbose 1
}
if {[catch {route_changes $end_iteration} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set named {}
  foreach word [regsub -all {[^A-Za-z0-9_./\[\]\\]+} $message " "] {
    set net [$block findNet $word]
    if {$net ne "NULL"} {
      lappend named $net
    }
    set inst [$block findInst $word]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend named [$iterm getNet]
        }
      }
    }
  }
  if {$named eq {}} {
    error "DRT-1231 names no net or instance of the design: $message"
  }
  puts "post-route: DRT-1231, wires of [remove_wires $named] more nets removed"
  route_changes $end_iteration
}
set violations [detailed_route_num_drvs]
elapsed "detailed route"

# Timing on the new wiring
extract_routed $build_dir/10_post_route.spef
report_stage_timing 10_post_route
report_path_families 10_post_route
elapsed "extracted again"

set report [open $report_dir/10_post_route_drc.txt w]
puts $report "Cells added          $added"
puts $report "Cells resized        $resized"
puts $report "Cells Vt swapped     $vt_swapped"
puts $report "Cells removed        $removed"
puts $report "Nets rerouted        [dict size $changed]"
puts $report [format "Cells moved over %.0f um  %d, %d of them from a macro, farthest %.1f um" \
  $post_route_far_move $far $far_from_macro $farthest]
puts $report "Router violations    $violations"
close $report

save_clean_route 10_post_route $violations
