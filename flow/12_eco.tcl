# ============================================================================
# 12_eco.tcl  Kit-update ECO: banned cells replaced, timing repaired
# ============================================================================

# Runs with CTB_BUILD set to the ECO's folder, CTB_FROZEN to the frozen
# build and CTB_KIT to the kit update's results.

source [file dirname [info script]]/config.tcl

set stage_input $::env(CTB_FROZEN)/final.odb
set clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/reports.tcl

proc step {text} {
  puts "ECO [clock format [clock seconds] -format %H:%M:%S -gmt 1]: $text"
}

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------

set kit_dir $::env(CTB_KIT)
source $kit_dir/dont_use.tcl
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $kit_dont_use

set block [ord::get_db_block]

# Filler cells would leave no room for the larger replacements. Stage 14
# places them again.
remove_fillers

# ----------------------------------------------------------------------------
# Frozen timing under the updated rules
# ----------------------------------------------------------------------------

step "extraction of the frozen wiring with the updated rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/12_eco_start.spef
read_routed_parasitics $build_dir/12_eco_start.spef
report_stage_timing 12_eco_start
report_path_families 12_eco_start

# Footprint of every instance before the ECO, for locking and for the
# nets whose wires must go
set footprint [dict create]
foreach inst [$block getInsts] {
  dict set footprint [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  dict set net_pins [$net getName] [llength [$net getITerms]]
}

# From here on the global router records every cell and net that changes,
# and the incremental route at the end routes only those nets again. With
# the route gate off the frozen wiring is open, and stage 13_eco_route
# routes every net again instead.
if {![route_gate_off]} {
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Banned instances
# ----------------------------------------------------------------------------

set banned [dict create]
foreach cell $kit_banned_cells {
  dict set banned $cell 1
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "ECO: master $name is not loaded"
  }
  return $master
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [[$inst getMaster] getName] has no pin $pin"
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

# A banned instance with no allowed drive of its function becomes the cell
# of the complementary function under its own name, and an inverter named
# after it drives the old output net.
proc complement_instance {inst rule suffix} {
  global block eco_inverter
  lassign $rule cell pins
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  odb::dbInst_destroy $inst

  set gate     [odb::dbInst_create $block [find_master $cell$suffix] $name]
  set inverter [odb::dbInst_create $block [find_master $eco_inverter$suffix] ${name}_eco_inverter]
  set link     [odb::dbNet_create $block ${name}_eco_complement]
  foreach {pin source} $pins {
    connect_pin $gate $pin [dict get $nets $source]
  }
  connect_pin $gate Y $link
  connect_pin $inverter A $link
  connect_pin $inverter Y [dict get $nets Y]
  foreach cell [list $gate $inverter] {
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
}

step "replacing banned instances"
set resized      [dict create]
set complemented [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $banned $master_name]} {
    continue
  }
  regexp {^(.*)(_ASAP7_75t_\w+)$} $master_name -> base suffix
  if {[dict exists $eco_resize $base]} {
    if {![$inst swapMaster [find_master [dict get $eco_resize $base]$suffix]]} {
      error "ECO: $master_name could not be swapped at [$inst getName]"
    }
    dict incr resized $base
  } elseif {[dict exists $eco_complement $base]} {
    complement_instance $inst [dict get $eco_complement $base] $suffix
    dict incr complemented $base
  } else {
    error "ECO: no replacement for $master_name at [$inst getName]"
  }
}
global_connect
dict for {cell count} $resized {
  puts [format "ECO resized      %-12s %6d" $cell $count]
}
dict for {cell count} $complemented {
  puts [format "ECO complemented %-12s %6d" $cell $count]
}

# ----------------------------------------------------------------------------
# Repair under the updated kit
# ----------------------------------------------------------------------------

# The flow's constraints leave the scan enable free, so one session times
# the functional and the shift paths, the latter at the core clock's period.
# Nets that the swaps changed have no parasitics until they are routed, and
# the repair estimates them from wire load.

step "repair of slew and capacitance"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

step "setup repair"
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
  -max_passes $repair_max_passes -max_iterations $repair_max_iterations \
  {*}$repair_setup_options

step "hold repair"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# Cells that the repair added take the ECO's prefix, which tells them from
# the frozen design's own repair cells of the same kinds.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $footprint $name] && ![string match *_eco_inverter $name]} {
    $inst rename eco_$name
  }
}
report_stage_timing 12_eco_repaired
write_db $build_dir/12_eco_repaired.odb

# ----------------------------------------------------------------------------
# Legalization of new and changed cells
# ----------------------------------------------------------------------------

# Every cell that kept its place is locked while the legalizer runs, so
# only new cells and cells that grew move. A cell whose new master is no
# wider than the old one stays on its old sites, which were legal.
step "legalization"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $footprint $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $footprint $name] x y orient master
  if {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]
      && [[$inst getMaster] getWidth] <= [[find_master $master] getWidth]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] cells locked"
detailed_placement -max_displacement $eco_legalize_displacement
set moved 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
  if {[lrange [dict get $footprint [$inst getName]] 0 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: legalization moved $moved locked cells"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# A pin keeps its wires only where the new master's pin covers every shape
# of the old one and the cell did not move.
proc pin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc pin_covered {old_master new_master pin} {
  global pin_cover
  set key "$old_master $new_master $pin"
  if {![info exists pin_cover($key)]} {
    set old_term [[find_master $old_master] findMTerm $pin]
    set new_term [[find_master $new_master] findMTerm $pin]
    set covered [expr {$old_term ne "NULL" && $new_term ne "NULL"}]
    if {$covered} {
      set new_boxes [pin_boxes $new_term]
      foreach old [pin_boxes $old_term] {
        lassign $old layer x0 y0 x1 y1
        set inside 0
        foreach new $new_boxes {
          lassign $new new_layer u0 v0 u1 v1
          if {$new_layer eq $layer && $u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          set covered 0
          break
        }
      }
    }
    set pin_cover($key) $covered
  }
  return $pin_cover($key)
}

step "removing the wires of changed nets"
set changed [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set now    [list {*}[$inst getLocation] [$inst getOrient] $master]
  if {[dict exists $footprint $name] && [dict get $footprint $name] eq $now} {
    continue
  }
  set in_place [expr {[dict exists $footprint $name]
                      && [lrange [dict get $footprint $name] 0 2] eq [lrange $now 0 2]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$in_place && [pin_covered [lindex [dict get $footprint $name] 3] $master $pin]} {
      continue
    }
    dict set changed [$net getName] $net
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
    dict set changed $name $net
  }
}
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $changed] nets changed, $destroyed routed wires removed"

set changed_file [open $build_dir/12_eco_changed_nets.txt w]
puts $changed_file [join [lsort [dict keys $changed]] \n]
close $changed_file

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

# Every call of global_route sets the overflow iterations again (50 by
# default), so this one gets the global route stage's count and fails on
# any overflow left.
if {![route_gate_off]} {
  step "incremental global route"
  global_route -end_incremental -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/12_eco_congestion.rpt
}

write_db $build_dir/12_eco.odb
step "done"
