# ============================================================================
# scan_enable_tree.tcl  Buffer tree of the scan enable, built by location
# ============================================================================

# repair_design spends hours on a net of 19,000 pins, because it rebuilds
# the net's Steiner tree after every buffer. The scan enable is therefore
# split here by location into groups of at most scan_enable_fanout loads,
# each behind a buffer at its centre, level by level up to the port.

proc scan_enable_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [scan_enable_groups [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set enable_net [[[$block findBTerm scan_en] getNet] getName]
set level 0
while {1} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $enable_net]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                             [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[llength $loads] <= $scan_enable_fanout} {
    break
  }
  incr level
  set index 0
  foreach group [scan_enable_groups $loads $scan_enable_fanout] {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load pin x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell $scan_enable_buffer -net [get_nets $enable_net] -load_pins $pins \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      -buffer_name scan_enable_buffer_l${level}_$index -net_name scan_enable_l${level}_$index
    incr index
  }
  puts "scan_enable_tree: level $level, $index buffers"
}
