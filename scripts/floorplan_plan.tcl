# ============================================================================
# floorplan_plan.tcl  Outline, macro sites and region table from the netlist
# ============================================================================

# Sourced by the floorplan stage after link_design. It sets the dict
# floorplan (outline, macro sites, pin segments), writes the region table
# to $build_dir/floorplan_regions.txt and the region of every cell, for the
# fences of global placement, to $build_dir/floorplan_fences.txt.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Grid snapping, rounded to the nanometre so that sums stay exact
proc snap_near {value step} {
  return [expr {round(round($value / $step) * $step * 1000.0) / 1000.0}]
}

# Area of the overlap of two rectangles {x0 y0 x1 y1}
proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return $::design_name
}

proc is_register {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]
}

# ----------------------------------------------------------------------------
# Cell area by unit
# ----------------------------------------------------------------------------

set swap_delta [dict create]
foreach {plain scan} $scan_swap_pairs {
  set plain_master [[ord::get_db] findMaster $plain]
  set scan_master  [[ord::get_db] findMaster $scan]
  if {$plain_master eq "NULL" || $scan_master eq "NULL"} {
    error "scan swap pair $plain $scan not found in the LEFs"
  }
  set plain_area [expr {[microns [$plain_master getWidth]] * [microns [$plain_master getHeight]]}]
  set scan_area  [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
  dict set swap_delta $plain [expr {$scan_area - $plain_area}]
}

source [file dirname [info script]]/cell_owner.tcl
set owner [cell_owners $block]
set flop_count 0
set swap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {[is_register $master_name] && [dict exists $swap_delta $master_name]} {
    incr flop_count
    set swap_area [expr {$swap_area + [dict get $swap_delta $master_name]}]
  }
}

set cell_area 0.0
set cell_count 0
set cell_region [dict create]
set cell_by_rule [dict create]
set region_unit_area [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set master_name [$master getName]
  if {[dict exists $swap_delta $master_name]} {
    set area [expr {$area + [dict get $swap_delta $master_name]}]
  }
  if {[dict exists $owner $name]} {
    set unit [unit_of [dict get $owner $name]]
    set region [owner_region [dict get $owner $name]]
    if {[owner_rule_region [dict get $owner $name]] ne ""} {
      dict set cell_by_rule $name 1
    }
  } else {
    set unit unattributed
    set region $region_default
  }
  dict set cell_region $name $region
  dict set region_unit_area $region $unit \
    [expr {([dict exists $region_unit_area $region $unit] ? [dict get $region_unit_area $region $unit] : 0.0) + $area}]
  dict update unit_cells $unit entry {
    if {![info exists entry]} {
      set entry {0 0.0}
    }
    lassign $entry count sum
    set entry [list [incr count] [expr {$sum + $area}]]
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------

if {![dict exists $arrangements $arrangement]} {
  error "arrangement $arrangement is not one of [dict keys $arrangements]"
}
set plan_sites   [dict get $arrangements $arrangement sites]
set plan_regions [dict get $arrangements $arrangement regions]
lassign $die_size die_width die_height
set core_width  [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
set site_size [dict create \
  replay  [master_size fakeram7_256x256] \
  frame   [master_size fakeram7_64x256] \
  tracker [master_size fakeregfile_128x64]]

# Keep-out of every macro, halo included
set problems {}
set keepouts {}
dict for {key site} $plan_sites {
  lassign $site x y orientation
  regexp {^(replay|frame|tracker)} $key -> kind
  lassign [dict get $site_size $kind] width height
  if {abs($x - [snap_near $x $macro_pitch_x]) > 1e-6 || abs($y - [snap_near $y $macro_pitch_y]) > 1e-6} {
    lappend problems "site $key at $x $y is off the macro grid"
  }
  if {$x < -1e-6 || $y < -1e-6 || $x + $width > $core_width + 1e-6 || $y + $height > $core_height + 1e-6} {
    lappend problems "site $key lies outside the core"
  }
  lappend keepouts [list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
    [expr {$x + $width + $macro_halo}] [expr {$y + $height + $macro_halo}]]
}

# ----------------------------------------------------------------------------
# Cells planned in each region
# ----------------------------------------------------------------------------

set region_cells [dict create]
set region_members [dict create]
dict for {region rect} $plan_regions {
  dict set region_cells $region 0.0
  dict set region_members $region {}
}
dict for {region units} $region_unit_area {
  if {![dict exists $region_cells $region]} {
    error "region $region of the region rules is not in arrangement $arrangement"
  }
  set total 0.0
  dict for {unit area} $units {
    set total [expr {$total + $area}]
    set share [expr {$area / [lindex [dict get $unit_cells $unit] 1]}]
    dict lappend region_members $region [format "%s %.0f%%" $unit [expr {100.0 * $share}]]
  }
  dict set region_cells $region $total
}

# ----------------------------------------------------------------------------
# Region table
# ----------------------------------------------------------------------------

# Fill at synthesis (after the scan swap), after repair and after the ECO
set growth [list 1.0 [expr {1.0 + $growth_repair}] [expr {(1.0 + $growth_repair) * (1.0 + $growth_eco)}]]
set rows {}
set cell_free 0.0
set cell_planned 0.0
dict for {region rect} $plan_regions {
  lassign $rect x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set free $area
  foreach keepout $keepouts {
    set free [expr {$free - [overlap_area $rect $keepout]}]
  }
  set planned [dict get $region_cells $region]
  if {![string match channel_* $region]} {
    set cell_free [expr {$cell_free + $free}]
    set cell_planned [expr {$cell_planned + $planned}]
  }
  lappend rows [list $region $rect $area $free $planned [join [dict get $region_members $region] ", "]]
}
set average [expr {$cell_planned / $cell_free}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set ceiling [expr {$average + $region_spread}]
foreach row $rows {
  lassign $row region rect area free planned
  if {$planned / $free > $ceiling + 1e-9} {
    lappend problems [format "region %s planned at %.1f%%, over %.1f%% (average %.1f%% and %.0f points)" \
      $region [expr {100.0 * $planned / $free}] [expr {100.0 * $ceiling}] [expr {100.0 * $average}] \
      [expr {100.0 * $region_spread}]]
  }
}

set report [open $build_dir/floorplan_regions.txt w]
puts $report "Floorplan regions of $design_name, arrangement $arrangement"
puts $report ""
puts $report [format "%-32s %12d" "Standard cells" $cell_count]
puts $report [format "%-32s %12d" "Flops swapped for scan" $flop_count]
puts $report [format "%-32s %12.1f" "Scan swap area (um2)" $swap_area]
puts $report [format "%-32s %12.1f" "Cell area after swap (um2)" $cell_area]
puts $report [format "%-32s %12.1f" "Macro area (um2)" $macro_area]
puts $report [format "%-32s %12.1f" "Free area of the core (um2)" [expr {$core_area - $macro_area}]]
puts $report [format "%-32s %11.1f%%" "Utilization" [expr {100.0 * $utilization}]]
puts $report [format "%-32s %11.1f%%" "Average outside the pin channels" [expr {100.0 * $average}]]
puts $report [format "%-32s %11.1f%%" "Region ceiling at synthesis" [expr {100.0 * $ceiling}]]
puts $report [format "%-32s %12.2f" "Macro halo (um)" $macro_halo]
puts $report ""
puts $report "Cells by unit, area after the scan swap (um2)"
puts $report ""
puts $report [format "%-24s %8s %10s" Unit Cells Area]
foreach unit [lsort [dict keys $unit_cells]] {
  lassign [dict get $unit_cells $unit] count area
  puts $report [format "%-24s %8d %10.1f" $unit $count $area]
}
puts $report ""
puts $report [format "Die %.3f x %.3f um, core %.3f x %.3f um. Fill after repair takes %.0f%% growth, after the ECO %.1f%% more." \
  $die_width $die_height $core_width $core_height [expr {100.0 * $growth_repair}] [expr {100.0 * $growth_eco}]]
puts $report ""
puts $report [format "%-12s %-32s %8s %8s %8s %7s %7s %7s  %s" \
  Region "Rectangle (um, core)" "Area" "Free" "Cells" "Synth" "Repair" "ECO" "Units"]
foreach row $rows {
  lassign $row region rect area free planned units
  set fills {}
  foreach factor $growth {
    lappend fills [expr {100.0 * $planned * $factor / $free}]
  }
  puts $report [format "%-12s %-32s %8.1f %8.1f %8.1f %6.1f%% %6.1f%% %6.1f%%  %s" $region \
    [format "%.2f %.2f %.2f %.2f" {*}$rect] $area $free $planned {*}$fills $units]
}
puts $report ""
if {[llength $problems] == 0} {
  puts $report "The arrangement fits."
} else {
  foreach problem $problems {
    puts $report "Does not fit: $problem"
  }
}
close $report

# Fences for global placement: each region's rectangle in die coordinates
# and the region of every cell. Cells planned by their unit alone, not by
# a rule, are marked free and are never fenced.
set fences [open $build_dir/floorplan_fences.txt w]
dict for {region rect} $plan_regions {
  lassign $rect x0 y0 x1 y1
  puts $fences [list region $region [expr {$x0 + $core_margin}] [expr {$y0 + $core_margin}] \
    [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]]
}
dict for {name region} $cell_region {
  if {[dict exists $cell_by_rule $name]} {
    puts $fences [list cell $region $name]
  } else {
    puts $fences [list cell $region $name free]
  }
}
close $fences

set floorplan [dict create \
  die  [list 0 0 $die_width $die_height] \
  core [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]] \
  sites $plan_sites \
  regions $plan_regions \
  pins [dict get $arrangements $arrangement pins] \
  problems $problems]
