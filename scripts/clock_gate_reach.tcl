# ============================================================================
# clock_gate_reach.tcl  Clock gate distances and strap window use
# ============================================================================

# Usage: openroad -no_init -exit scripts/clock_gate_reach.tcl with DB set
# to a placed database in the environment.

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc has_m2 {master} {
  global m2_cache
  set name [$master getName]
  if {![info exists m2_cache($name)]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set m2_cache($name) 0
    foreach box $boxes {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
        set m2_cache($name) 1
        break
      }
    }
  }
  return $m2_cache($name)
}

# Gates against the centre of the registers that they clock, through the
# leaf buffer where there is one
set gates 0
set over_20 0
set over_40 0
set worst 0.0
set worst_gate none
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach leaf_iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$leaf_iterm isInputSignal]} {
          lappend registers [$leaf_iterm getInst]
        }
      }
    } else {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $registers]
  lassign [$gate getLocation] x y
  set distance [expr {(abs($x - $sum_x / $count) + abs($y - $sum_y / $count)) / $dbu}]
  incr gates
  if {$distance > 20} {
    incr over_20
  }
  if {$distance > 40} {
    incr over_40
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_gate [$gate getName]
  }
}
puts [format "gates %d, farther than 20 um from their registers %d, farther than 40 um %d, worst %.1f um (%s)" \
  $gates $over_20 $over_40 $worst $worst_gate]

# Clock nets with a sink farther than 40 um from the driver
set clock_nets 0
set far_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![llength $sinks]} {
    continue
  }
  incr clock_nets
  lassign [$driver getLocation] driver_x driver_y
  foreach inst $sinks {
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 40 * $dbu} {
      incr far_nets
      break
    }
  }
}
puts "clock nets $clock_nets, with a sink farther than 40 um from the driver $far_nets"

# Windows between the M3 straps of each row. A cell with M2 shapes may not
# cover a strap, so these windows are the only sites for scan flops and
# clock gates.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M3"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
array set cells_of_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  lappend cells_of_row([$box yMin]) [list [$box xMin] [$box xMax] [has_m2 [$inst getMaster]]]
}
set gate_width [[[ord::get_db] findMaster ICGx1_ASAP7_75t_L] getWidth]
set cells_m2 0
set cells_m2_over 0
set windows 0
set windows_m2 0
set windows_gate 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set edges {}
  foreach strap $straps {
    lassign $strap low high bottom top
    if {$bottom < $y + $row_height && $top > $y && $high > [$box xMin] && $low < [$box xMax]} {
      lappend edges [list $low $high]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  set lows [lmap edge $edges {lindex $edge 0}]
  set cells {}
  if {[info exists cells_of_row($y)]} {
    set cells [lsort -integer -index 0 $cells_of_row($y)]
  }
  foreach cell $cells {
    lassign $cell low high m2
    if {!$m2 || $low < [$box xMin] || $low >= [$box xMax]} {
      continue
    }
    incr cells_m2
    set k [lsearch -integer -sorted -bisect $lows [expr {$high - 1}]]
    if {$k >= 0 && [lindex $edges $k 1] > $low} {
      incr cells_m2_over
    }
  }
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left [lindex $edges $i 1]
    set right [lindex $edges [expr {$i + 1}] 0]
    if {$right - $left < $gate_width} {
      continue
    }
    incr windows
    set holds_m2 0
    set cursor $left
    set widest 0
    foreach cell $cells {
      lassign $cell low high m2
      if {$high <= $left || $low >= $right} {
        continue
      }
      set holds_m2 [expr {$holds_m2 || $m2}]
      set widest [expr {max($widest, $low - $cursor)}]
      set cursor [expr {max($cursor, $high)}]
    }
    set widest [expr {max($widest, $right - $cursor)}]
    incr windows_m2 $holds_m2
    if {$widest >= $gate_width} {
      incr windows_gate
    }
  }
}
puts "strap windows $windows, holding a cell with M2 shapes $windows_m2, with room for an ICGx1 $windows_gate"
puts "cells with M2 shapes $cells_m2, covering an M3 strap $cells_m2_over"
