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
proc snap_up {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000.0) / 1000.0}]
}

proc snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-9) * $step * 1000.0) / 1000.0}]
}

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
# Cells planned in each region
# ----------------------------------------------------------------------------

set region_cells [dict create]
set region_members [dict create]
foreach region {west middle frame_channel channel_a channel_b north south east} {
  dict set region_cells $region 0.0
  dict set region_members $region {}
}
dict for {region units} $region_unit_area {
  if {![dict exists $region_cells $region]} {
    error "region $region of the region rules is not in the layout"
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
# Macro sizes
# ----------------------------------------------------------------------------

# Stacked macros keep the 2.16 um grid that rows and M4 tracks share, so
# that every macro pin lands on a track.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [master_size fakeram7_256x256]   replay_width  replay_height
lassign [master_size fakeram7_64x256]    frame_width   frame_height
lassign [master_size fakeregfile_128x64] tracker_width tracker_height
set replay_pitch  [snap_up $replay_height  $macro_pitch_y]
set frame_pitch   [snap_up $frame_height   $macro_pitch_y]
set tracker_pitch [snap_up $tracker_height $macro_pitch_y]

# ----------------------------------------------------------------------------
# Layout for one core height
# ----------------------------------------------------------------------------

# West to east: west logic, tracker column (pins west), frame column(s),
# middle logic, replay banks 0 to 3 (0 and 2 facing east, 1 and 3 west, so
# each pair faces a channel), east logic. The frame buffer is one column of
# four where the height allows, else two columns facing a frame channel.
proc layout_for {core_height} {
  global aspect_ratio core_margin site_width macro_pitch_x macro_pitch_y
  global channel_width tracker_gap macro_halo region_limit frame_channel_fallback
  global replay_width replay_height frame_width frame_height tracker_width tracker_height
  global replay_pitch frame_pitch tracker_pitch region_cells region_members macro_area
  global replay_split replay_split_north

  set core_width [snap_near [expr {$aspect_ratio * ($core_height + 2.0 * $core_margin) - 2.0 * $core_margin}] $site_width]
  set problems {}

  set cells $region_cells
  set members $region_members
  set frame_columns [expr {4 * $frame_pitch + 2.0 * $macro_halo <= $core_height + 1e-6 ? 1 : 2}]
  if {$frame_columns == 1} {
    dict set cells $frame_channel_fallback \
      [expr {[dict get $cells $frame_channel_fallback] + [dict get $cells frame_channel]}]
    foreach member [dict get $members frame_channel] {
      dict lappend members $frame_channel_fallback $member
    }
    dict unset cells frame_channel
    dict unset members frame_channel
  }

  # Channels hold their cells at the region limit, and are never narrower
  # than the set minimum.
  foreach {region height} [list channel_a [expr {2.0 * $replay_pitch}] \
                                channel_b [expr {2.0 * $replay_pitch}] \
                                frame_channel [expr {2.0 * $frame_pitch}]] {
    set width $channel_width
    if {[dict exists $cells $region]} {
      set needed [expr {[dict get $cells $region] / ($region_limit * $height) + 2.0 * $macro_halo}]
      set width [expr {max($width, [snap_up $needed $macro_pitch_x])}]
    }
    set channel($region) $width
  }

  # Free width to west, middle and east, so that the three reach one
  # utilization. Each region's spare is the area its macro columns leave
  # free (above and below them) less their keep-outs.
  set replay_keepout [expr {$macro_halo * (2.0 * $replay_pitch + 2.0 * $macro_halo)}]
  if {$frame_columns == 1} {
    set frame_block_width $frame_width
    set frame_keepout [expr {($frame_width + 2.0 * $macro_halo) * (4.0 * $frame_pitch + 2.0 * $macro_halo)}]
  } else {
    set frame_block_width [expr {2.0 * $frame_width + $channel(frame_channel)}]
    set frame_keepout [expr {2.0 * ($frame_width + 2.0 * $macro_halo) * (2.0 * $frame_pitch + 2.0 * $macro_halo)}]
  }
  set tracker_keepout [expr {($tracker_width + 2.0 * $macro_halo) * (4.0 * $tracker_pitch + 2.0 * $macro_halo)}]
  set spare(west)   [expr {$tracker_width * $core_height - $tracker_keepout}]
  set spare(middle) [expr {$frame_block_width * $core_height - $frame_keepout - $replay_keepout}]
  set spare(east)   [expr {-$replay_keepout}]
  set replay_block_width [expr {4.0 * $replay_width + $channel(channel_a) + $channel(channel_b)}]
  set fixed_width [expr {$tracker_width + $tracker_gap + $frame_block_width + $replay_block_width}]
  set free_width [expr {$core_width - $fixed_width}]
  if {$free_width <= 0} {
    lappend problems [format "macro columns need %.1f um of %.1f um core width" $fixed_width $core_width]
    set free_width 0.0
  }
  set flexible [expr {[dict get $cells west] + [dict get $cells middle] + [dict get $cells east]}]
  set flexible_free [expr {$free_width * $core_height + $spare(west) + $spare(middle) + $spare(east)}]
  foreach region {west middle} {
    set flexible_width($region) [snap_down [expr {max(0.0,
      ([dict get $cells $region] * $flexible_free / $flexible - $spare($region)) / $core_height)}] $macro_pitch_x]
  }
  set west_width   $flexible_width(west)
  set middle_width $flexible_width(middle)

  # Replay rows split the spare height between north and south. Of the two
  # grid steps around the split by cells, the one with the lower fuller
  # margin is taken. The routing channel through the inner columns takes
  # its height from both margins over those columns: the set share from the
  # north margin, or else the grid steps that leave the fuller margin
  # emptiest, where the replay rows may move too.
  set spare_height [expr {$core_height - 2.0 * $replay_pitch}]
  set north [dict get $cells north]
  set south [dict get $cells south]
  set split [expr {$spare_height * $south / ($north + $south)}]
  set block_width [expr {4.0 * $replay_width + $channel(channel_a) + $channel(channel_b)}]
  set inner_width [expr {2.0 * $replay_width + 2.0 * $macro_halo}]
  set replay_bottom {}
  set split_south 0.0
  set best_load 0.0
  foreach candidate [list [snap_down $split $macro_pitch_y] [snap_up $split $macro_pitch_y]] {
    set north_height [expr {$spare_height - $candidate - $macro_halo}]
    set south_height [expr {$candidate - $macro_halo}]
    set steps {}
    if {$replay_split_north ne ""} {
      set steps [list [expr {$replay_split - $replay_split_north}]]
    } else {
      for {set step 0.0} {$step <= $replay_split + 1e-6} {set step [expr {$step + $macro_pitch_y}]} {
        lappend steps $step
      }
    }
    foreach step $steps {
      set north_free [expr {$block_width * $north_height}]
      set south_free [expr {$block_width * $south_height}]
      if {$replay_split_north eq ""} {
        set north_free [expr {$north_free - $inner_width * ($replay_split - $step)}]
        set south_free [expr {$south_free - $inner_width * $step}]
      }
      if {$north_height - ($replay_split - $step) <= 0 || $south_height - $step <= 0} {
        continue
      }
      set load [expr {max($north / $north_free, $south / $south_free)}]
      if {$replay_bottom eq "" || $load < $best_load} {
        set replay_bottom $candidate
        set split_south $step
        set best_load $load
      }
    }
  }
  if {$replay_bottom eq ""} {
    if {$replay_split > 0} {
      lappend problems [format "no margin heights leave room for a %.2f um routing channel" $replay_split]
    }
    set replay_bottom [snap_near $split $macro_pitch_y]
  }
  set split_north [expr {$replay_split - $split_south}]
  set replay_top    [expr {$replay_bottom + 2.0 * $replay_pitch}]

  # Macro sites: key -> {x y orientation}, lower left in core coordinates
  set sites [dict create]
  set tracker_x $west_width
  set tracker_y [snap_near [expr {($core_height - 4.0 * $tracker_pitch) / 2.0}] $macro_pitch_y]
  for {set index 0} {$index < 4} {incr index} {
    dict set sites tracker$index [list $tracker_x [expr {$tracker_y + (3 - $index) * $tracker_pitch}] R0]
  }

  set frame_x [snap_up [expr {$tracker_x + $tracker_width + $tracker_gap}] $macro_pitch_x]
  if {$frame_columns == 1} {
    set frame_y [snap_near [expr {($core_height - 4.0 * $frame_pitch) / 2.0}] $macro_pitch_y]
    foreach key {even_low even_high odd_low odd_high} index {3 2 1 0} {
      dict set sites frame_$key [list $frame_x [expr {$frame_y + $index * $frame_pitch}] MY]
    }
    set frame_east [expr {$frame_x + $frame_width}]
  } else {
    set frame_y [snap_near [expr {($core_height - 2.0 * $frame_pitch) / 2.0}] $macro_pitch_y]
    set odd_x [snap_up [expr {$frame_x + $frame_width + $channel(frame_channel)}] $macro_pitch_x]
    dict set sites frame_even_low  [list $frame_x [expr {$frame_y + $frame_pitch}] MY]
    dict set sites frame_even_high [list $frame_x $frame_y MY]
    dict set sites frame_odd_low   [list $odd_x [expr {$frame_y + $frame_pitch}] R0]
    dict set sites frame_odd_high  [list $odd_x $frame_y R0]
    set frame_east [expr {$odd_x + $frame_width}]
  }

  set column_x [snap_up [expr {$frame_east + $middle_width}] $macro_pitch_x]
  lappend column_x [snap_up [expr {[lindex $column_x 0] + $replay_width + $channel(channel_a)}] $macro_pitch_x]
  lappend column_x [snap_up [expr {[lindex $column_x 1] + $replay_width}] $macro_pitch_x]
  lappend column_x [snap_up [expr {[lindex $column_x 2] + $replay_width + $channel(channel_b)}] $macro_pitch_x]
  foreach bank {0 1 2 3} orientation {MY R0 MY R0} inner {0 1 1 0} {
    set x [lindex $column_x $bank]
    set below [expr {$inner ? $split_south : 0.0}]
    set above [expr {$inner ? $split_north : 0.0}]
    dict set sites replay${bank}_low  [list $x [expr {$replay_bottom + $replay_pitch + $above}] $orientation]
    dict set sites replay${bank}_high [list $x [expr {$replay_bottom - $below}] $orientation]
  }
  set splits {}
  if {$replay_split > 0} {
    lappend splits [list [lindex $column_x 1] [expr {$replay_bottom - $split_south + $replay_height}] \
      [expr {[lindex $column_x 2] + $replay_width}] [expr {$replay_bottom + $replay_pitch + $split_north}]]
  }
  set replay_x    [lindex $column_x 0]
  set replay_east [expr {[lindex $column_x 3] + $replay_width}]
  if {$replay_east > $core_width + 1e-6} {
    lappend problems [format "replay columns end at %.1f um, beyond the core width" $replay_east]
  }

  # Keep-out of every macro, halo included
  set keepouts {}
  dict for {key site} $sites {
    lassign $site x y orientation
    switch -glob $key {
      tracker* { lassign [list $tracker_width $tracker_height] width height }
      frame*   { lassign [list $frame_width $frame_height] width height }
      replay*  { lassign [list $replay_width $replay_height] width height }
    }
    lappend keepouts [list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
      [expr {$x + $width + $macro_halo}] [expr {$y + $height + $macro_halo}]]
  }

  set rects [dict create \
    west      [list 0 0 $frame_x $core_height] \
    middle    [list $frame_x 0 $replay_x $core_height] \
    channel_a [list [expr {[lindex $column_x 0] + $replay_width}] $replay_bottom [lindex $column_x 1] $replay_top] \
    channel_b [list [expr {[lindex $column_x 2] + $replay_width}] $replay_bottom [lindex $column_x 3] $replay_top] \
    north     [list $replay_x $replay_top $replay_east $core_height] \
    south     [list $replay_x 0 $replay_east $replay_bottom] \
    east      [list $replay_east 0 [expr {max($core_width, $replay_east)}] $core_height]]
  if {$frame_columns == 2} {
    dict set rects frame_channel [list [expr {$frame_x + $frame_width}] $frame_y $odd_x \
      [expr {$frame_y + 2.0 * $frame_pitch}]]
  }

  # Table rows: region rectangle area free cells share units
  set rows {}
  set over {}
  dict for {region rect} $rects {
    lassign $rect x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set free $area
    foreach keepout $keepouts {
      set free [expr {$free - [overlap_area $rect $keepout]}]
    }
    set planned [expr {[dict exists $cells $region] ? [dict get $cells $region] : 0.0}]
    set units   [expr {[dict exists $members $region] ? [join [dict get $members $region] ", "] : ""}]
    set share   [expr {$free > 0 ? $planned / $free : 9.99}]
    if {$share > $region_limit} {
      lappend over $region
    }
    lappend rows [list $region $rect $area $free $planned $share $units]
  }
  if {[llength $over] > 0} {
    lappend problems "regions above [expr {round(100 * $region_limit)}]%: [join $over {, }]"
  }

  set core_area [expr {$core_width * $core_height}]
  return [dict create \
    core_width $core_width core_height $core_height frame_columns $frame_columns \
    sites $sites rects $rects rows $rows problems $problems \
    splits $splits split_north $split_north split_south $split_south \
    replay_span [list $replay_x $replay_east] middle_span [list $frame_east $replay_x] \
    utilization [expr {[tcl::mathop::+ {*}[dict values $region_cells]] / ($core_area - $macro_area)}]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Routing channel settings
foreach {name value} [list replay_split $replay_split replay_split_north $replay_split_north] {
  if {$value ne "" && abs($value - [snap_near $value $macro_pitch_y]) > 1e-6} {
    error "$name $value is not a multiple of the $macro_pitch_y um macro grid"
  }
}
# The north share applies only where there is a channel
if {$replay_split == 0} {
  set replay_split_north 0.0
}
if {$replay_split_north ne "" && ($replay_split_north < 0 || $replay_split_north > $replay_split + 1e-6)} {
  error "replay_split_north $replay_split_north is outside 0 to replay_split ($replay_split)"
}

# Core height at the target utilization for a die of the set aspect ratio
set core_target [expr {$macro_area + $cell_area / $target_utilization}]
set a $aspect_ratio
set b [expr {-2.0 * $core_margin * ($a + 1.0)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set target_height [snap_near [expr {$die_height - 2.0 * $core_margin}] $row_height]

set target_plan [layout_for $target_height]
set plan $target_plan
if {[llength $die_height_fixed] > 0} {
  set plan [layout_for [expr {$die_height_fixed - 2.0 * $core_margin}]]
} elseif {$outline_policy eq "grow"} {
  # Grow the outline a row at a time until the arrangement fits
  set steps 0
  while {[llength [dict get $plan problems]] > 0} {
    if {[incr steps] > 400} {
      error "no outline up to [dict get $plan core_height] um high fits: [dict get $plan problems]"
    }
    set plan [layout_for [snap_near [expr {$target_height + $steps * $row_height}] $row_height]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc write_plan {channel title layout} {
  global core_margin
  set die_width  [expr {[dict get $layout core_width] + 2.0 * $core_margin}]
  set die_height [expr {[dict get $layout core_height] + 2.0 * $core_margin}]
  puts $channel $title
  puts $channel ""
  puts $channel [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%, frame buffer in %d column(s)" \
    $die_width $die_height [dict get $layout core_width] [dict get $layout core_height] \
    [expr {100.0 * [dict get $layout utilization]}] [dict get $layout frame_columns]]
  puts $channel ""
  puts $channel [format "%-14s %-30s %9s %9s %9s %7s  %s" \
    Region "Rectangle (um, core)" "Area" "Free" "Cells" "Util" "Units"]
  foreach row [dict get $layout rows] {
    lassign $row region rect area free planned share units
    puts $channel [format "%-14s %-30s %9.1f %9.1f %9.1f %6.1f%%  %s" $region \
      [format "%.2f %.2f %.2f %.2f" {*}$rect] $area $free $planned [expr {100.0 * $share}] $units]
  }
  puts $channel ""
  foreach split [dict get $layout splits] {
    puts $channel [format "Routing channel %.2f %.2f %.2f %.2f (um, core), %s, %.2f um taken from the north margin and %.2f um from the south" \
      {*}$split [expr {$::replay_split_rows ? "rows kept" : "no rows"}] \
      [dict get $layout split_north] [dict get $layout split_south]]
    puts $channel ""
  }
  if {[llength [dict get $layout problems]] == 0} {
    puts $channel "The arrangement fits."
  } else {
    foreach problem [dict get $layout problems] {
      puts $channel "Does not fit: $problem"
    }
  }
  puts $channel ""
}

set report [open $build_dir/floorplan_regions.txt w]
puts $report "Floorplan regions of $design_name"
puts $report ""
puts $report [format "%-32s %12d" "Standard cells" $cell_count]
puts $report [format "%-32s %12d" "Flops swapped for scan" $flop_count]
puts $report [format "%-32s %12.1f" "Scan swap area (um2)" $swap_area]
puts $report [format "%-32s %12.1f" "Cell area after swap (um2)" $cell_area]
puts $report [format "%-32s %12.1f" "Macro area (um2)" $macro_area]
puts $report [format "%-32s %12.3f" "Target utilization" $target_utilization]
puts $report [format "%-32s %12.3f" "Die aspect ratio" $aspect_ratio]
puts $report [format "%-32s %12.3f" "Region limit" $region_limit]
puts $report [format "%-32s %12.2f" "Least channel width (um)" $channel_width]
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
write_plan $report "At the target utilization" $target_plan
if {$plan ne $target_plan} {
  write_plan $report "As built" $plan
}
close $report

# Fences for global placement: each region's rectangle in die coordinates
# and the region of every cell. Cells planned by their unit alone, not by
# a rule, are marked free and are never fenced.
set fences [open $build_dir/floorplan_fences.txt w]
dict for {region rect} [dict get $plan rects] {
  lassign $rect x0 y0 x1 y1
  puts $fences [list region $region [expr {$x0 + $core_margin}] [expr {$y0 + $core_margin}] \
    [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]]
}
if {[dict get $plan frame_columns] == 1} {
  set merged_regions [list frame_channel $frame_channel_fallback]
} else {
  set merged_regions {}
}
dict for {name region} $cell_region {
  if {[dict exists $merged_regions $region]} {
    set region [dict get $merged_regions $region]
  }
  if {[dict exists $cell_by_rule $name]} {
    puts $fences [list cell $region $name]
  } else {
    puts $fences [list cell $region $name free]
  }
}
close $fences

set floorplan [dict create \
  die  [list 0 0 [expr {[dict get $plan core_width] + 2.0 * $core_margin}] \
             [expr {[dict get $plan core_height] + 2.0 * $core_margin}]] \
  core [list $core_margin $core_margin [expr {[dict get $plan core_width] + $core_margin}] \
             [expr {[dict get $plan core_height] + $core_margin}]] \
  sites [dict get $plan sites] \
  regions [dict get $plan rects] \
  replay_span [dict get $plan replay_span] \
  splits [dict get $plan splits] \
  middle_span [dict get $plan middle_span] \
  problems [dict get $plan problems]]
