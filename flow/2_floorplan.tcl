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
      # Columns hold halves, not banks: a bit of the low half meets only the
      # low halves of the other banks, so each channel serves one half of all
      # four banks and only 256 bits of write and read data cross between
      # the channels. Even banks take the upper row.
      if {[regexp {u_bank([0-3])[./].*u_(low|high)$} $name -> bank half]} {
        set column [expr {($half eq "high" ? 2 : 0) + ($bank >= 2 ? 1 : 0)}]
        set row [expr {$bank % 2 == 0 ? "low" : "high"}]
        return replay${column}_$row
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

# The routing channel through the inner replay columns holds no rows, so
# that no cell lands there, unless it is set to keep them. tapcell does not
# cut rows at blockages, so each row across it is replaced by its parts
# west and east of the channel.
set dbu [$block getDbUnitsPerMicron]
foreach split [expr {$replay_split_rows ? {} : [dict get $floorplan splits]}] {
  lassign $split x0 y0 x1 y1
  set west [expr {round(($core_x + $x0 - $macro_halo) * $dbu)}]
  set east [expr {round(($core_x + $x1 + $macro_halo) * $dbu)}]
  set low  [expr {round(($core_y + $y0) * $dbu)}]
  set high [expr {round(($core_y + $y1) * $dbu)}]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $low || [$box yMin] >= $high || [$box xMax] <= $west || [$box xMin] >= $east} {
      continue
    }
    lassign [$row getOrigin] origin_x origin_y
    set spacing [$row getSpacing]
    set west_sites [expr {($west - $origin_x) / $spacing}]
    set east_start [expr {($east - $origin_x + $spacing - 1) / $spacing}]
    set east_sites [expr {[$row getSiteCount] - $east_start}]
    set name [$row getName]
    set arguments [list [$row getSite] [$row getOrient] [$row getDirection]]
    odb::dbRow_destroy $row
    lassign $arguments site orient direction
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_start * $spacing}] $origin_y \
        $orient $direction $east_sites $spacing
    }
    incr removed
  }
  puts [format "Routing channel %.2f to %.2f um high: %d rows cut" \
    [expr {$core_y + $y0}] [expr {$core_y + $y1}] $removed]
}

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

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  return $names
}

lassign [dict get $floorplan die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $floorplan replay_span] replay_x0 replay_x1
set half_height [expr {$die_y1 / 2.0}]
set replay_x0 [expr {$core_x + $replay_x0}]
set replay_x1 [expr {$core_x + $replay_x1}]

# West and east: requests on the upper half, responses on the lower half
set_io_pin_constraint -region left:$half_height-$die_y1 -pin_names [port_names {cxl_m2s_*}]
set_io_pin_constraint -region left:0-$half_height       -pin_names [port_names {cxl_s2m_*}]
set_io_pin_constraint -region right:$half_height-$die_y1 -pin_names [port_names {mac_tx_*}]
set_io_pin_constraint -region right:0-$half_height       -pin_names [port_names {mac_rx_*}]

# North and south: the pass-through bus spans the replay columns, the ring,
# clocks, resets and scan lie west of it.
set_io_pin_constraint -region top:$replay_x0-$replay_x1    -pin_names [port_names $pins_north]
set_io_pin_constraint -region bottom:$replay_x0-$replay_x1 -pin_names [port_names {pt_out*}]
set_io_pin_constraint -region bottom:0-$replay_x0 \
  -pin_names [port_names {ring_* clk rst_n scan_*}]

place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -corner_avoidance 2.0 \
  -min_distance 2 -min_distance_in_tracks

# Every port must lie on its planned edge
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
