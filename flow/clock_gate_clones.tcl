# ============================================================================
# clock_gate_clones.tcl  Clock gate clones by register group
# ============================================================================

# A gate with many registers spreads them over a corner, and the tree below
# it made its clock pin lead the mean by 123 to 154 ps, which its enable
# path lost. Each gate is therefore cloned into one gate for each group of
# nearby registers, placed at the group's centre and fed from the register
# tree like a leaf buffer, with the same enable and test enable. A group
# also ends at a diameter, because the registers of one gate can stand on
# both sides of a macro row.
proc register_groups {iterms size diameter} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [expr {([llength $iterms] + $size - 1) / $size}]
  if {$count <= 1 && max($width, $height) <= $diameter} {
    return [list $iterms]
  }
  set count [expr {max($count, 2)}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered {}
  foreach iterm $iterms {
    lappend ordered [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]

  # Split where the first part holds half the groups, so that every group
  # comes out near the size
  set split [expr {[llength $ordered] * ($count / 2) / $count}]
  set low {}
  set high {}
  foreach entry [lrange $ordered 0 [expr {$split - 1}]] {
    lappend low [lindex $entry 1]
  }
  foreach entry [lrange $ordered $split end] {
    lappend high [lindex $entry 1]
  }
  return [concat [register_groups $low $size $diameter] [register_groups $high $size $diameter]]
}

proc group_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

proc clock_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Clones every gate whose registers form more than one group, each clone
# at its group's centre, and returns the number of clones made
proc clone_clock_gates {} {
  global gate_group_size gate_group_diameter
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cloned_gates 0
  set gate_clones 0
  foreach gate [clock_gates] {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set groups [register_groups $sinks $gate_group_size [expr {round($gate_group_diameter * $dbu)}]]
    if {[llength $groups] <= 1} {
      continue
    }
    $gate setLocation {*}[group_centre [lindex $groups 0]]
    set k 0
    foreach group [lrange $groups 1 end] {
      incr k
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$k]
      $clone setLocation {*}[group_centre $group]
      $clone setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block [$gated_net getName]_clone_$k]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr gate_clones
    }
    incr cloned_gates
  }
  puts "clock gates cloned: $cloned_gates gates into $gate_clones more"
  return $gate_clones
}
