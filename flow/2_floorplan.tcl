# ============================================================================
# 2_floorplan.tcl  Outline, macro placement, rows, taps and pins
# ============================================================================

source [file dirname [info script]]/config.tcl

suppress_message ORD 2011
read_lef $tech_lef
foreach lef [concat $stdcell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design_name

# Outline and region table
source [file dirname [info script]]/../scripts/floorplan_plan.tcl

initialize_floorplan \
  -die_area  [dict get $floorplan die] \
  -core_area [dict get $floorplan core] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro is found by its instance name and given the site whose key its
# bank, half or tracker number names.
proc macro_site_key {group name} {
  switch $group {
    replay {
      if {[regexp {u_bank([0-3])[./].*u_(low|high)$} $name -> bank half]} {
        return replay${bank}_$half
      }
    }
    frame {
      if {[regexp {u_bank_(even|odd)[./].*u_(low|high)$} $name -> parity half]} {
        return frame_${parity}_$half
      }
    }
    tracker {
      if {[regexp {g_tracker\\?\[([0-3])\\?\]} $name -> index]} {
        return tracker$index
      }
    }
  }
  error "macro $name has no site in group $group"
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set core_x [lindex [dict get $floorplan core] 0]
set core_y [lindex [dict get $floorplan core] 1]
set sites  [dict get $floorplan sites]
set placed [dict create]
foreach {group patterns expected} $macro_groups {
  set found {}
  foreach inst $macros {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] != $expected} {
    error "macro group $group: found [llength $found] instances, expected $expected"
  }
  foreach inst $found {
    set name [$inst getName]
    set key [macro_site_key $group $name]
    if {[dict exists $placed $key]} {
      error "macros [dict get $placed $key] and $name both take site $key"
    }
    lassign [dict get $sites $key] x y orientation
    place_macro -macro_name $name \
      -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set placed $key $name
  }
}
if {[dict size $placed] != [llength $macros]} {
  error "[llength $macros] macros in the netlist, [dict size $placed] placed"
}

# Legality: inside the core, on the manufacturing grid, no overlap
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_box [$block getCoreArea]
set report [open $report_dir/2_macros.txt w]
puts $report [format "%-36s %-20s %-4s %10s %10s %10s %10s" Instance Master Orient X0 Y0 X1 Y1]
set problems 0
foreach inst $macros {
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts $report [format "%-36s %-20s %-4s %10.3f %10.3f %10.3f %10.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [microns [lindex $edges 0]] [microns [lindex $edges 1]] [microns [lindex $edges 2]] [microns [lindex $edges 3]]]
  if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
    puts $report "ILLEGAL orientation [$inst getOrient] of [$inst getName]"
    incr problems
  }
  foreach edge $edges {
    if {$edge % $grid != 0} {
      puts $report "ILLEGAL off the manufacturing grid: [$inst getName]"
      incr problems
      break
    }
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    puts $report "ILLEGAL outside the core: [$inst getName]"
    incr problems
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts $report "ILLEGAL overlap: [$inst getName] [$other getName]"
      incr problems
    }
  }
}
puts $report "Macro placement problems: $problems"
close $report
if {$problems > 0} {
  error "$problems macro placement problems, see $report_dir/2_macros.txt"
}

# ----------------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------------

# tapcell cuts the rows around each macro by the halo, which is the keep-out
tapcell \
  -distance $tap_spacing \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A pattern is a glob, or a bus and a bit range such as pt_in[0:287]
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $pattern -> bus low high]} {
      foreach port [get_ports $bus*] {
        set name [get_full_name $port]
        if {[regexp "^$bus\\\[(\[0-9\]+)\\\]\$" $name -> bit] && $bit >= $low && $bit <= $high} {
          lappend names $name
        }
      }
      continue
    }
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  return $names
}

# Each pin group keeps to its segment of the arrangement
foreach {patterns edge from to} [dict get $floorplan pins] {
  set_io_pin_constraint -region $edge:$from-$to -pin_names [port_names $patterns]
}

place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -corner_avoidance 2.0 \
  -min_distance 2 -min_distance_in_tracks

# Every port must lie on its planned edge
lassign [dict get $floorplan die] die_x0 die_y0 die_x1 die_y1
set pin_sides [dict create west $pins_west east $pins_east north $pins_north south $pins_south]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < 1.0} {
    set side west
  } elseif {$x > $die_x1 - 1.0} {
    set side east
  } elseif {$y < 1.0} {
    set side south
  } else {
    set side north
  }
  set planned ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  if {$planned ne $side} {
    puts "Pin $name is on the $side edge, planned on the '$planned' edge"
    incr misplaced
  }
}
if {$misplaced > 0} {
  error "$misplaced pins off their planned edge"
}

report_design_area
write_db $build_dir/2_floorplan.odb
