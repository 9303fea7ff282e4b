# ============================================================================
# 7_repair.tcl  Scan enable tree, port buffers and electrical repair
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/6_scan_stitch.odb
source [file dirname [info script]]/load_timing.tcl
source [file dirname [info script]]/reports.tcl

set_dont_use $place_dont_use

# Clock gate clones are made while every cell can still move. Made in the
# clock stage among legalized and locked registers, they found no window
# clear of the M3 straps, which no cell with M2 shapes may cover, and
# legalization took them up to 97 um from their registers
# (runs/gate_clones.rst). The scan enable tree is built after them, so that
# it reaches their test enable pins.
source [file dirname [info script]]/clock_gate_clones.tcl
clone_clock_gates

# The scan enable tree is built before any parasitics are estimated, since
# each buffer would otherwise estimate the whole net again.
source [file dirname [info script]]/scan_enable_tree.tcl
estimate_parasitics -placement

# Every switching port gets a buffer of its own
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Port buffers past the macros
# A port buffer stands at its pin. Where the pin is over a macro,
# legalization moved the buffer to the macro's side, and its net ran along
# the macro's edge on M6, the only horizontal layer there (the pt_in pins
# over replay bank 0's low half in run AC1). Such a buffer goes past the
# macro's inner edge in line with its pin instead, so that the net crosses
# the macro on M5 or M7 as the crossing plan has it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_reach [expr {round(5.0 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set buffers_moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  foreach box $macros {
    set across_x [expr {$x >= [$box xMin] && $x <= [$box xMax]}]
    set across_y [expr {$y >= [$box yMin] && $y <= [$box yMax]}]
    set place {}
    if {$across_x && [$die yMax] - $y < $edge_reach && [$die yMax] - [$box yMax] < $edge_reach} {
      set place [list [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}]]
    } elseif {$across_x && $y - [$die yMin] < $edge_reach && [$box yMin] - [$die yMin] < $edge_reach} {
      set place [list [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}]]
    } elseif {$across_y && $x - [$die xMin] < $edge_reach && [$box xMin] - [$die xMin] < $edge_reach} {
      set place [list [expr {[$box xMax] + $halo}] [expr {$y - $height / 2}]]
    } elseif {$across_y && [$die xMax] - $x < $edge_reach && [$die xMax] - [$box xMax] < $edge_reach} {
      set place [list [expr {[$box xMin] - $halo - $width}] [expr {$y - $height / 2}]]
    }
    if {$place ne {}} {
      $buffer setLocation {*}$place
      incr buffers_moved
      break
    }
  }
}
puts "port buffers past a macro: $buffers_moved"

# The scan enable tree is already sized for its leaves. Left to repair, it
# took a BUFx24 under every leaf (1,093 cells, 468 um2) at no gain in
# placed setup (runs/growth.rst).
set scan_enable_nets [get_nets -quiet {scan_en scan_enable_l*}]
set_dont_touch $scan_enable_nets

set_opt_config -set_early_sizing_cap_ratio $early_sizing_ratio

# Gain-based buffering builds a tree on each wide fanout. Without it the
# repair strung up to 40 BUFx2 in a row on the 512-bit selects and the
# table broadcasts, and took nine minutes instead of one and a half.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -buffer_gain $buffer_gain -verbose
unset_dont_touch $scan_enable_nets
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

detailed_placement -max_displacement $legalize_displacement
global_connect
write_db $build_dir/7_repair.odb

estimate_parasitics -placement
report_stage_timing 7_repair
report_path_families 7_repair
