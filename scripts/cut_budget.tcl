# ============================================================================
# cut_budget.tcl  Nets across each cut of the replay block against tracks
# ============================================================================

# Run as "openroad -exit scripts/cut_budget.tcl" with CTB_BUILD set. The
# database is CUT_DATABASE (default the placed one), the table goes to
# CUT_REPORT (default reports/cut_budget.txt). Every cut over the set limit
# is listed, and the script fails when a count cannot be made.

source [file dirname [info script]]/../flow/config.tcl

set database $build_dir/7_place.odb
if {[info exists ::env(CUT_DATABASE)]} {
  set database $::env(CUT_DATABASE)
}
set report_file $report_dir/cut_budget.txt
if {[info exists ::env(CUT_REPORT)]} {
  set report_file $::env(CUT_REPORT)
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return $::design_name
}

# ----------------------------------------------------------------------------
# Replay block
# ----------------------------------------------------------------------------

# Columns are the replay macros grouped by their x extent, rows by their
# y extent, both found by instance name.
set replay_patterns [lindex $macro_groups 1]
set replay_macros {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach pattern $replay_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend replay_macros $inst
      break
    }
  }
}
if {[llength $replay_macros] != [lindex $macro_groups 2]} {
  error "cut budget: found [llength $replay_macros] replay macros, expected [lindex $macro_groups 2]"
}
set columns {}
set rows {}
foreach inst $replay_macros {
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  lappend rows [list [$box yMin] [$box yMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
set rows    [lsort -unique -integer -index 0 $rows]
set replay_x0 [lindex $columns 0 0]
set replay_x1 [lindex $columns end 1]
set replay_y0 [lindex $rows 0 0]
set replay_y1 [lindex $rows end 1]

# Macros closer than this stand flush
set flush_gap [expr {round(2.0 * $macro_halo * $dbu)}]

# Vertical cuts at the middle of each column and of each gap between
# columns, horizontal cuts at the middle of each row and gap between rows
proc cut_positions {spans} {
  set positions {}
  set previous ""
  foreach span $spans {
    lassign $span low high
    if {$previous ne "" && $low > $previous + $::flush_gap} {
      lappend positions [list gap [expr {($previous + $low) / 2}]]
    }
    lappend positions [list macro [expr {($low + $high) / 2}]]
    set previous $high
  }
  return $positions
}
set vertical_cuts   [cut_positions $columns]
set horizontal_cuts [cut_positions $rows]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Routing layers M4 to M7 only. M1 to M3 serve the cells' own pins and
# wiring and are not counted as crossing capacity.
set budget_layers {M4 M5 M6 M7}

# Blockages of a layer: supply wires and macro obstructions, as boxes
proc layer_blockages {layer_name} {
  global block macros
  set layer [$::tech findLayer $layer_name]
  set boxes {}
  foreach net [$block getNets] {
    if {[lsearch {POWER GROUND} [$net getSigType]] < 0} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  # Macros stand in R0 or MY only, so a mirror in x is the one transform
  foreach inst $macros {
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] ne $layer} {
        continue
      }
      if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMin] + $width - [$obstruction xMax]}]
        set x1 [expr {[$box xMin] + $width - [$obstruction xMin]}]
      } elseif {[$inst getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] + [$obstruction xMin]}]
        set x1 [expr {[$box xMin] + [$obstruction xMax]}]
      } else {
        error "cut budget: macro [$inst getName] stands in [$inst getOrient]"
      }
      lappend boxes [list $x0 [expr {[$box yMin] + [$obstruction yMin]}] \
        $x1 [expr {[$box yMin] + [$obstruction yMax]}]]
    }
  }
  return $boxes
}

# Open tracks of the layer across a cut, counted in [low, high) along the
# cut. A track is closed where a blockage, widened by the layer's spacing and
# half its width, covers it at the cut.
proc open_tracks {layer_name orientation position low high blockages} {
  global block
  set layer [$::tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "cut budget: no track grid on $layer_name"
  }
  set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  if {$orientation eq "vertical"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set open 0
  foreach track $tracks {
    if {$track < $low || $track >= $high} {
      continue
    }
    set closed 0
    foreach box $blockages {
      lassign $box x0 y0 x1 y1
      if {$orientation eq "vertical"} {
        set across [expr {$x0 <= $position && $position <= $x1}]
        set along  [expr {$y0 - $margin < $track && $track < $y1 + $margin}]
      } else {
        set across [expr {$y0 <= $position && $position <= $y1}]
        set along  [expr {$x0 - $margin < $track && $track < $x1 + $margin}]
      }
      if {$across && $along} {
        set closed 1
        break
      }
    }
    if {!$closed} {
      incr open
    }
  }
  return $open
}

# A vertical cut is crossed by horizontal tracks, a horizontal cut by
# vertical ones.
set direction_of_cut {vertical HORIZONTAL horizontal VERTICAL}
set blockages [dict create]
foreach layer_name $budget_layers {
  dict set blockages $layer_name [layer_blockages $layer_name]
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Pin extent of every signal net and the class of its driver: a port by its
# name up to the second word, a macro by its unit, a cell by the unit of the
# register or macro that it feeds.
source [file dirname [info script]]/cell_owner.tcl
set owner [cell_owners $block]
set net_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  set driver ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal] && $driver eq ""} {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $owner $name]} {
        set name [dict get $owner $name]
      }
      set driver [unit_of $name]
      if {[[$inst getMaster] isBlock]} {
        append driver " macros"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT" && $driver eq ""} {
      regexp {^([a-z]+_[a-z0-9]+)} [$bterm getName] -> prefix
      set driver "port $prefix"
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  if {$driver eq ""} {
    set driver undriven
  }
  regsub -all {\\?\[[0-9]+\\?\]} [$net getName] {} group
  regsub -all {[0-9]+} $group {N} group
  lappend net_boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $driver $group]
}
if {[llength $net_boxes] == 0} {
  error "cut budget: no signal nets in $database"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set report [open $report_file w]
puts $report "Cut budget of the replay block on [file tail $database]"
puts $report ""
puts $report [format "Replay block x %.2f to %.2f um, y %.2f to %.2f um (die coordinates)" \
  [um $replay_x0] [um $replay_x1] [um $replay_y0] [um $replay_y1]]
puts $report "Tracks counted on [join $budget_layers {, }] after supply wires and macro obstructions."
puts $report "Whole cut: every net whose pins lie on both sides, against the open tracks across the core."
puts $report "Over the block: nets whose pins all lie within the block's span along the cut,"
puts $report "against the open tracks within that span."
puts $report [format "Limit %.0f%%" [expr {100.0 * $cut_limit}]]
puts $report ""
puts $report [format "%-10s %-6s %9s %7s %7s %7s %7s %7s %7s  %s" \
  Cut Kind "At (um)" Nets Tracks Use "Block" Tracks Use "Largest driver classes (nets)"]

set over {}
set group_lines {}
foreach orientation {vertical horizontal} {
  if {$orientation eq "vertical"} {
    set cuts $vertical_cuts
    set whole_low [$core yMin]
    set whole_high [$core yMax]
    set span_low $replay_y0
    set span_high $replay_y1
  } else {
    set cuts $horizontal_cuts
    set whole_low [$core xMin]
    set whole_high [$core xMax]
    set span_low $replay_x0
    set span_high $replay_x1
  }
  set index 0
  foreach cut $cuts {
    lassign $cut kind position
    set nets 0
    set bound 0
    set classes [dict create]
    set groups [dict create]
    foreach entry $net_boxes {
      lassign $entry x0 y0 x1 y1 driver group
      if {$orientation eq "vertical"} {
        set crosses [expr {$x0 < $position && $position < $x1}]
        set inside  [expr {$y0 >= $span_low && $y1 <= $span_high}]
      } else {
        set crosses [expr {$y0 < $position && $position < $y1}]
        set inside  [expr {$x0 >= $span_low && $x1 <= $span_high}]
      }
      if {!$crosses} {
        continue
      }
      incr nets
      dict incr classes $driver
      dict incr groups $group
      if {$inside} {
        incr bound
      }
    }
    set whole_tracks 0
    set span_tracks 0
    foreach layer_name $budget_layers {
      set layer [$tech findLayer $layer_name]
      if {[$layer getDirection] ne [dict get $direction_of_cut $orientation]} {
        continue
      }
      set layer_blockages [dict get $blockages $layer_name]
      incr whole_tracks [open_tracks $layer_name $orientation $position $whole_low $whole_high $layer_blockages]
      incr span_tracks  [open_tracks $layer_name $orientation $position $span_low $span_high $layer_blockages]
    }
    if {$whole_tracks == 0 || $span_tracks == 0} {
      error "cut budget: no open track across the $orientation cut at [um $position] um"
    }
    set whole_use [expr {double($nets) / $whole_tracks}]
    set span_use  [expr {double($bound) / $span_tracks}]
    set largest [lrange [lsort -integer -decreasing -stride 2 -index 1 $classes] 0 9]
    set names {}
    foreach {class count} $largest {
      lappend names "$class $count"
    }
    set label [string index $orientation 0][incr index]
    puts $report [format "%-10s %-6s %9.2f %7d %7d %6.1f%% %7d %7d %6.1f%%  %s" \
      $label $kind [um $position] $nets $whole_tracks [expr {100.0 * $whole_use}] \
      $bound $span_tracks [expr {100.0 * $span_use}] [join $names ", "]]
    if {$whole_use > $cut_limit || $span_use > $cut_limit} {
      lappend over $label
    }
    lappend group_lines [list $label [lrange [lsort -integer -decreasing -stride 2 -index 1 $groups] 0 31]]
  }
}
puts $report ""
puts $report "Largest net groups across each cut (net name without bit indices, nets)"
foreach line $group_lines {
  lassign $line label groups
  set names {}
  foreach {group count} $groups {
    lappend names "$group $count"
  }
  puts $report "$label: [join $names {, }]"
}
puts $report ""
if {[llength $over] == 0} {
  puts $report "Every cut is within the limit."
} else {
  puts $report "Over the limit: [join $over {, }]"
}
close $report
puts "Cut budget written to $report_file"
