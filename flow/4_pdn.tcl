# ============================================================================
# 4_pdn.tcl  Power grid from M1 rails to the M8 and M9 mesh
# ============================================================================

source [file dirname [info script]]/config.tcl

read_db $build_dir/3_scan_swap.odb

# Supply connections of every cell, tap and macro
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
foreach {layer width spacing pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -extend_to_core_ring
}

# M6 pair along the north core edge. The regular pairs count from the south
# edge, so the rows under the north edge may lie most of a pitch above the
# last pair, and the pass-through input buffers there set the worst drop.
set core_height [expr {[[[ord::get_db_block] getCoreArea] dy] / 1000.0}]
foreach {layer width spacing pitch offset} $pdn_straps {
  if {$layer ne "M6"} {
    continue
  }
  set last [expr {$offset + $pitch * floor(($core_height - $offset - 2 * $width - $spacing) / $pitch)}]
  set edge [expr {$core_height - $row_height - $spacing - 1.5 * $width}]
  if {$edge - $last > $pitch / 4} {
    add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch \
      -offset $edge -number_of_straps 1 -extend_to_core_ring
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
foreach {lower upper pitch} $pdn_cut_pitch {
  add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $pitch
}

# Macro grids: M5 straps across the macros' M4 supply pins. Over the replay
# and frame buffer macros M6 is the only horizontal signal layer, so their
# grid draws its own narrow M6 pairs, which replace the core pairs there.
# The trackers keep the core pairs, since their drop is the block's worst.
lassign $pdn_macro_strap layer width spacing pitch offset
foreach {grid masters} [list open_macros $pdn_open_macros trackers $pdn_tracker_macros] {
  define_pdn_grid -name $grid -macro -cells $masters -voltage_domains CORE \
    -halo [lrepeat 4 $pdn_macro_halo]
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
lassign $pdn_open_macro_m6 width spacing pitch offset
add_pdn_stripe -grid open_macros -layer M6 -width $width -spacing $spacing \
  -pitch $pitch -offset $offset
foreach {lower upper pitch} $pdn_cut_pitch {
  if {$lower eq "M6"} {
    add_pdn_connect -grid open_macros -layers [list $lower $upper] -cut_pitch $pitch
  }
}

pdngen

# Checks
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set report [open $report_dir/4_power_grid.txt w]
set problems 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/4_power_grid_$net.rpt} message]} {
    puts $report "$net: FAILED $message"
    incr problems
  } else {
    puts $report "$net: connected"
  }
}

# Supply pins left off a supply net
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts $report "Unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
puts $report "Unconnected supply pins: $unconnected"

# Supply pin shapes that chip integration connects
foreach net {VDD VSS} {
  set shapes 0
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      incr shapes [llength [$pin getBoxes]]
    }
  }
  puts $report "$net pin shapes on $pdn_pin_layers: $shapes"
}
close $report
if {$problems > 0 || $unconnected > 0} {
  error "power grid: $problems nets failed the grid check, $unconnected supply pins unconnected, see $report_dir/4_power_grid.txt"
}

write_db $build_dir/4_pdn.odb
