# ============================================================================
# 8_cts.tcl  Clock trees, macro branch and post-tree repair
# ============================================================================

source [file dirname [info script]]/config.tcl

set stage_input $build_dir/7_place.odb
set clock_tree_built 0
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/reports.tcl

set_dont_use $place_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins leave the clock net before the tree is built, so that
# the tree builder balances only registers and clock gates. They join a
# branch of their own afterwards.
set core_clock_net [$block findNet clk]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $core_clock_net} {
      $iterm disconnect
      lappend macro_clock_pins $iterm
      incr found
    }
  }
  if {$found == 0} {
    error "macro [$inst getName] is not clocked by clk"
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# Registers stay where placement put them until the tree is built.
# Legalizing the tree buffers and repair buffers in the full north-east
# corner otherwise pushed framer output registers from their
# pins at y 204 to y 112, 92 um from the other registers of their leaf.
set locked_registers {}
foreach inst [$block getInsts] {
  if {[regexp $register_master_pattern [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_registers $inst
  }
}
puts "registers locked until the tree is built: [llength $locked_registers]"

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

source [file dirname [info script]]/clock_gate_clones.tcl

# Buffers and gates below a clock net, and the register clock pins that
# they reach
proc tree_below {net} {
  set cells {}
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
          lappend cells $inst
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} [$master getName]]} {
          lappend cells $inst
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {![$master isBlock]} {
          lappend pins $iterm
        }
      }
    }
    set nets $next
  }
  return [list $cells $pins]
}

# The repair stage cloned the gates before the first legalization. Groups
# that legalization spread a little beyond the diameter keep their gate,
# since a clone made here lands among legalized registers again.

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Trees of clk and ring_clk
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter $cts_obstruction_option \
  -macro_clustering_size $cts_gate_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -apply_ndr $cts_ndr -repair_clock_nets -dont_use_dummy_load

# Gates that the tree builder left unclocked
# In trial AF1 the builder left the clock pin of one gate clone on no net
# (u_replay.g_issue[1].u_issue_low_gate.u_gate_clone_17, at the place of
# another clone of its gate), and the scan stitch failed on it. Such a
# gate joins the tree net of the nearest clocked gate.
set clocked_gates {}
set unclocked_gates {}
foreach gate [clock_gates] {
  if {[[$gate findITerm CLK] getNet] eq "NULL"} {
    lappend unclocked_gates $gate
  } else {
    lappend clocked_gates $gate
  }
}
foreach gate $unclocked_gates {
  lassign [$gate getLocation] x y
  set nearest ""
  set nearest_distance 1e30
  foreach other $clocked_gates {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  [$gate findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  puts [format "clock gate %s joined the tree net of %s, %.1f um away" \
    [$gate getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
puts "clock gates left unclocked by the tree builder: [llength $unclocked_gates]"

# The builder gives every gate a tree of two or three BUFx16f, which took
# 1,152 cells and 370 um2 under the 384 page table and descriptor gates
# alone. One leaf buffer at the centre of the gate's registers replaces it.
# The ICGx1 cannot drive the registers itself within the slew limit.
set flattened 0
set removed 0
foreach gate [clock_gates] {
  set gated_net [[$gate findITerm GCLK] getNet]
  lassign [tree_below $gated_net] buffers sinks
  if {[llength $sinks] > $gate_group_size} {
    error "clock gate [$gate getName] drives [llength $sinks] registers after cloning"
  }
  incr flattened
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $gate_leaf_buffer] gate_leaf_$flattened]
  $leaf setLocation {*}[group_centre $sinks]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block gate_leaf_net_$flattened]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $gated_net
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "clock gates: $removed tree buffers replaced by one leaf buffer under each of $flattened gates"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

proc new_buffer {name master x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# A buffer taken out of the tree, its loads joined to its input net
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# The tree builder put the root of ring_clk in a replay channel about 90 um
# from its pin, and the pin's own driver left 162 ps of slew there. A head
# buffer beside the pin drives that wire instead.
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_head [new_buffer ring_clock_head $ring_clock_head_buffer \
  [expr {([$ring_box xMin] + [$ring_box xMax]) / 2.0 / $dbu}] [expr {[$ring_box yMax] / double($dbu) + 2.0}]]
set ring_net [$block findNet ring_clk]
set ring_head_net [new_net ring_clock_head_net]
foreach iterm [$ring_net getITerms] {
  $iterm disconnect
  $iterm connect $ring_head_net
}
connect_pin $ring_head A $ring_net
connect_pin $ring_head Y $ring_head_net

# The branch starts at a head buffer beside the clock port. Each group of
# macros that share a channel gets a repeater chain from the head, a group
# buffer at the group's centre and one leaf buffer at each macro clock pin.
# Every chain has the same number of repeaters, so that cells rather than
# wires set the branch's delay and it follows the registers across corners.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu + 2.0}]
set chain_head [new_buffer macro_clock_delay_0 $macro_clock_buffer $port_x $port_y]
connect_pin $chain_head A $core_clock_net
set root_net [new_net macro_clock_root_net]
connect_pin $chain_head Y $root_net

set groups {}
set longest 0.0
foreach {group patterns} $macro_clock_groups {
  set pins {}
  foreach iterm $macro_clock_pins {
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        lappend pins $iterm
        break
      }
    }
  }
  if {[llength $pins] == 0} {
    error "macro clock group $group matches no macro"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set longest [expr {max($longest, abs($x - $port_x) + abs($y - $port_y))}]
  lappend groups [list $group $pins $x $y]
}
set repeaters [expr {int(ceil($longest / $macro_clock_repeater_spacing))}]

foreach entry $groups {
  lassign $entry group pins x y

  # Repeater chain from the head
  set net $root_net
  for {set k 1} {$k <= $repeaters} {incr k} {
    set fraction [expr {double($k) / ($repeaters + 1)}]
    set repeater [new_buffer macro_clock_repeater_${group}_$k $macro_clock_repeater \
      [expr {$port_x + ($x - $port_x) * $fraction}] [expr {$port_y + ($y - $port_y) * $fraction}]]
    connect_pin $repeater A $net
    set net [new_net macro_clock_repeater_net_${group}_$k]
    connect_pin $repeater Y $net
  }
  set buffer [new_buffer macro_clock_buffer_$group $macro_clock_buffer $x $y]
  connect_pin $buffer A $net
  set group_net [new_net macro_clock_net_$group]
  connect_pin $buffer Y $group_net

  # Leaf buffer just outside the macro edge that holds the pin
  set leaf 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set macro_box [[$iterm getInst] getBBox]
    set macro_x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu}]
    set side [expr {$pin_x < $macro_x ? -1.0 : 1.0}]
    incr leaf
    set leaf_buffer [new_buffer macro_clock_leaf_${group}_$leaf $macro_clock_leaf_buffer \
      [expr {$pin_x + $side * ($macro_halo + 1.0)}] $pin_y]
    connect_pin $leaf_buffer A $group_net
    set leaf_net [new_net macro_clock_leaf_net_${group}_$leaf]
    connect_pin $leaf_buffer Y $leaf_net
    $iterm connect $leaf_net
  }
  puts [format "macro clock group %-8s %2d pins, %d repeaters, buffer at %.1f %.1f" \
    $group [llength $pins] $repeaters $x $y]
}

# The macros' hold time is covered by the branch's lead over the register
# mean, and the lead is smallest at FF, where the registers' own delay
# shrinks most. Delay buffers go in ahead of the head until one more would
# take the lead at some corner below the target.
proc macro_arrival {corner} {
  global macro_clock_pins
  # Arrivals are searched only on demand
  sta::worst_slack_cmd max
  set total 0.0
  foreach iterm $macro_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get $arrival clk $corner]}]
  }
  return [sta::time_sta_ui [expr {$total / [llength $macro_clock_pins]}]]
}

proc macro_leads {} {
  global repair_corners
  set leads {}
  foreach corner $repair_corners {
    dict set leads $corner [expr {[mean_clock_arrival clk $corner] - [macro_arrival $corner]}]
  }
  return $leads
}

detailed_placement -max_displacement $legalize_displacement

# A gate and its leaf buffer in a full channel were legalized up to 64 um
# apart, and the ICGx1 then drove that wire at up to 190 ps of slew. Such a
# gate takes a stronger cell of the same function.
proc size_far_gates {} {
  global block dbu gate_leaf_reach gate_far_master
  set sized 0
  foreach gate [clock_gates] {
    lassign [$gate getLocation] gate_x gate_y
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_leaf_reach * $dbu
          && [[$gate getMaster] getName] ne $gate_far_master} {
        $gate swapMaster [[ord::get_db] findMaster $gate_far_master]
        incr sized
      }
    }
  }
  puts "clock gates: $sized gates farther than $gate_leaf_reach um from their leaf buffer sized to $gate_far_master"
}
size_far_gates
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers balanced to the mean
# ----------------------------------------------------------------------------

# Arrival of the rising clock at a pin (ps), midway between early and late
proc clock_arrival_at {pin corner} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival clk $corner]]
}

# Registers that a port reaches or that reach a port, by the leaf net that
# clocks them
proc port_register_leaves {} {
  set inputs [get_ports -quiet {cxl_* mac_* pt_*} -filter "direction == input"]
  set outputs [get_ports -quiet {cxl_* mac_* pt_*} -filter "direction == output"]
  set instances {}
  foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                   [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || ![regexp {^(SDF|DFF)} [$cell name]]} continue
    dict set instances [get_full_name $inst] [$inst find_pin CLK]
  }
  set leaves {}
  dict for {name pin} $instances {
    set net [$pin net]
    if {$net eq "NULL"} continue
    dict lappend leaves [get_full_name $net] $pin
  }
  return $leaves
}

# Offset of each leaf's port registers from the mean, by corner and worst
proc leaf_offsets {leaves means} {
  global repair_corners
  set offsets {}
  dict for {leaf pins} $leaves {
    set worst 0.0
    foreach corner $repair_corners {
      set total 0.0
      foreach pin $pins {
        set total [expr {$total + [clock_arrival_at $pin $corner]}]
      }
      set offset [expr {$total / [llength $pins] - [dict get $means $corner]}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      dict set offsets $leaf $corner $offset
    }
    dict set offsets $leaf worst $worst
  }
  return $offsets
}

# Mean register arrival at each repair corner
proc register_means {} {
  global repair_corners
  set means {}
  foreach corner $repair_corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  return $means
}

# Spread of the port registers around the mean
proc port_spread {leaves means} {
  global repair_corners
  set text ""
  foreach corner $repair_corners {
    set low 1e9
    set high -1e9
    set over 0
    set count 0
    dict for {leaf pins} $leaves {
      foreach pin $pins {
        set offset [expr {[clock_arrival_at $pin $corner] - [dict get $means $corner]}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        incr count
        if {abs($offset) > 30} { incr over }
      }
    }
    append text [format "%s %.1f to %+.1f ps (%d of %d beyond 30 ps) " $corner $low $high $over $count]
  }
  return $text
}

# Driver instance of an odb net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set leaves [port_register_leaves]
set means [register_means]
puts "port registers: [port_spread $leaves $means]"

# Register clock pins below a tree cell
proc registers_below {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [lindex [tree_below [[$inst findITerm $output] getNet]] 1]
}

# Offset of every register from the mean at each repair corner (ps), by
# its clock pin
proc register_offsets {} {
  global repair_corners
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    foreach corner $repair_corners {
      dict set offsets $iterm $corner \
        [sta::time_sta_ui [expr {[dict get $corners $corner] - [dict get $means $corner]}]]
    }
  }
  return $offsets
}

# The tree builder matched the register tree and the gates' trees with
# chains of delay buffers before the gates' trees were replaced by leaf
# buffers, so some chains now hold their registers late. In each round,
# every chain whose registers are later than the mean by more than the band
# at both repair corners loses one buffer, latest first, unless a later
# chain of the round already covers some of its registers.
set trimmed 0
for {set round 0} {$round < $trunk_trim_rounds} {incr round} {
  set offsets [register_offsets]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match $trunk_delay_pattern [$inst getName]]} {
      continue
    }
    if {[llength [[[$inst findITerm Y] getNet] getITerms]] != 2} {
      continue
    }
    set below [registers_below $inst]
    set late 1e9
    foreach corner $repair_corners {
      set total 0.0
      set count 0
      foreach iterm $below {
        if {[dict exists $offsets $iterm]} {
          set total [expr {$total + [dict get $offsets $iterm $corner]}]
          incr count
        }
      }
      set late [expr {$count ? min($late, $total / $count) : -1e9}]
    }
    if {$late > $trunk_trim_band} {
      lappend candidates [list $late $inst $below]
    }
  }
  set covered {}
  set taken 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate late chain_buffer below
    set overlap 0
    foreach iterm $below {
      if {[dict exists $covered $iterm]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      continue
    }
    foreach iterm $below {
      dict set covered $iterm 1
    }
    remove_buffer $chain_buffer
    incr taken
  }
  if {$taken == 0} {
    break
  }
  incr trimmed $taken
  puts [format "tree balance: round %d took out %d delay buffers, latest chain %+.1f ps from the mean" \
    [expr {$round + 1}] $taken [lindex [lsort -real -decreasing -index 0 $candidates] 0 0]]
  estimate_parasitics -placement
}
set means [register_means]
set offsets [leaf_offsets $leaves $means]
puts "port registers after $trimmed delay buffers taken out: [port_spread $leaves $means]"

# A leaf whose registers are early by more than the band at both repair
# corners gets a delay buffer ahead of its leaf buffer, in rounds. Gated
# registers sit one gate and one leaf buffer below the builder's sinks, and
# on run F2 they spread from 39 ps early to 63 ps late at SS, which left
# 3,897 hold misses and 4,824 hold buffers. Late leaves are not moved up:
# moving their leaf buffers, or their parents, up one level loaded the
# upper nets so much that they arrived later still (clock tree run record,
# section 12). Only a buffer whose net clocks registers alone is delayed,
# since a delay above a branch point also moves registers that were not
# early.
proc register_leaves {} {
  lassign [::clock_arrival::measure clk] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [$iterm getNet] $iterm
  }
  set sole {}
  dict for {net iterms} $leaves {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == [llength $iterms]} {
      dict set sole $net $iterms
    }
  }
  return $sole
}

set delayed 0
for {set round 0} {$round < $leaf_delay_rounds} {incr round} {
  set offsets [register_offsets]
  set added 0
  dict for {net iterms} [register_leaves] {
    set latest -1e9
    foreach corner $repair_corners {
      set total 0.0
      foreach iterm $iterms {
        set total [expr {$total + [dict get $offsets $iterm $corner]}]
      }
      set latest [expr {max($latest, $total / [llength $iterms])}]
    }
    if {$latest >= -$leaf_balance_band} {
      continue
    }
    set leaf_buffer [net_driver $net]
    if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      continue
    }
    set input [$leaf_buffer findITerm A]
    lassign [$leaf_buffer getLocation] x y
    set delay [new_buffer leaf_balance_delay_$delayed $leaf_delay_buffer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set delay_net [new_net leaf_balance_delay_net_$delayed]
    connect_pin $delay A [$input getNet]
    connect_pin $delay Y $delay_net
    $input disconnect
    $input connect $delay_net
    incr delayed
    incr added
  }
  puts "leaf balance: round [expr {$round + 1}] delayed $added leaves"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
set means [register_means]
set offsets [leaf_offsets $leaves $means]
puts "port registers after $delayed leaf delay buffers: [port_spread $leaves $means]"

# ----------------------------------------------------------------------------
# Macro branch lead
# ----------------------------------------------------------------------------

# The lead is set once the port balance has moved the register mean.
set leads [macro_leads]
puts "macro branch: leads $leads ps"
set steps [dict create]
foreach corner $repair_corners {
  dict set steps $corner 0.0
}
set delays 0
set first $chain_head
while {$delays < 30} {
  set room 1
  dict for {corner lead} $leads {
    if {$lead - [dict get $steps $corner] < $macro_clock_lead} {
      set room 0
    }
  }
  if {!$room} {
    break
  }
  incr delays
  set mid_net [new_net macro_clock_delay_net_$delays]
  set delay [new_buffer macro_clock_delay_$delays $macro_delay_buffer $port_x [expr {$port_y + 0.27 * $delays}]]
  [$first findITerm A] disconnect
  connect_pin $first A $mid_net
  connect_pin $delay A $core_clock_net
  connect_pin $delay Y $mid_net
  set first $delay
  estimate_parasitics -placement
  set previous $leads
  set leads [macro_leads]
  dict for {corner lead} $leads {
    dict set steps $corner [expr {[dict get $previous $corner] - $lead}]
  }
  puts "macro branch: $delays delay buffers, leads $leads ps"

  # The first step is not known ahead, so a buffer that took the lead
  # below the target at some corner comes out again.
  set short 0
  dict for {corner lead} $leads {
    if {$lead < $macro_clock_lead} {
      set short 1
    }
  }
  if {$short} {
    remove_buffer $delay
    incr delays -1
    estimate_parasitics -placement
    set leads [macro_leads]
    puts "macro branch: back to $delays delay buffers, leads $leads ps"
    break
  }
}

# ----------------------------------------------------------------------------
# Scan chains by leaf cluster
# ----------------------------------------------------------------------------

# Chains stitched by location before the tree join registers of different
# leaf clusters, whose skew makes the shift paths miss hold. The chains are
# stitched again in leaf order, which keeps their number, lengths and ports.
set scan_order leaf
set scan_chain_file $build_dir/8_cts_scan_chains.txt
source $::env(CTB_SCAN_STITCH)

# Chain ends now reach their scan ports, and chains cross between bands,
# over wires that the placement's repair never saw
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

detailed_placement -max_displacement $legalize_displacement
size_far_gates
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked_registers {
  $inst setPlacementStatus PLACED
}
write_db $build_dir/8_cts_tree.odb
if {[info exists ::env(CTB_TREE_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# Repair with the tree in place
# ----------------------------------------------------------------------------

# The tree's cells stay where the tree stage left them through the repairs
# below. On trial H1 the legalization after hold repair moved clock gates
# and their leaf buffers apart, and a framer register that the repair had
# seen 22 ps late arrived 140 ps late at SS and missed hold by 35.1 ps.
set tree_cells [concat [lindex [tree_below $core_clock_net] 0] [lindex [tree_below $ring_head_net] 0]]
foreach inst $tree_cells {
  $inst setPlacementStatus LOCKED
}
puts "tree cells locked through the repairs: [llength $tree_cells]"

# Port budgets follow the tree: the constraints are read again with the
# tree built and its wires estimated, so that each budget counts from the
# mean register arrival.
set ::clock_tree_built 1
source_estimate_rc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
refer_ports_to_tree
report_stage_timing 8_cts_start
report_path_families 8_cts_start

repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
  -max_passes $repair_max_passes -max_iterations $repair_max_iterations \
  {*}$repair_setup_options
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

# Half perimeter (um) of a net's instance pins
proc net_reach {net} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

# Input port buffers become delay cells while the paths through them miss
# hold. An input register clocked after the mean needs that much more pin
# path at FF, and the swap gives it without a hold buffer beside the
# register in the full rows along the edges. A buffer is left alone where
# some path through it keeps less setup slack than the floor, or where its
# net is too long for a delay cell to drive.
proc input_port_buffers {} {
  global block input_hold_reach
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      set buffer [lindex $loads 0]
      if {[net_reach [[$buffer findITerm Y] getNet]] <= $input_hold_reach} {
        lappend buffers [list $buffer [get_pins [$buffer getName]/Y]]
      }
    }
  }
  return $buffers
}

set input_buffers [input_port_buffers]
set swapped {}
foreach cell $input_hold_cells {
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach entry $input_buffers {
    lassign $entry buffer pin
    if {[get_property $pin slack_min] < $hold_margin && [get_property $pin slack_max] > $input_hold_setup_floor} {
      $buffer swapMaster $master
      dict set swapped [$buffer getName] $cell
      incr count
    }
  }
  puts "input port buffers: $count of [llength $input_buffers] swapped to $cell"
}
puts "input port buffers: [dict size $swapped] swapped in all"
estimate_parasitics -placement

# Hold misses by endpoint kind, before repair
set scan_misses 0
set hold_paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
foreach path $hold_paths {
  if {[string match */SI [get_full_name [$path pin]]]} {
    incr scan_misses
  }
}
puts "hold misses before repair: [llength $hold_paths] endpoints, $scan_misses of them scan inputs"

# The repair's summary counts only its last pass, so every pass is logged.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use $hold_cells

# Hold buffers are legalized within the tightest bound that places every
# cell, so that they do not push setup-critical cells far. Where no bound
# serves, the stage legalizes without one and says so.
set legalized 0
foreach bound $hold_displacements {
  if {![catch {detailed_placement -max_displacement $bound} message]} {
    puts "hold legalization within $bound um"
    set legalized 1
    break
  }
  puts "hold legalization within $bound um failed ($message)"
}
if {!$legalized} {
  puts "hold legalization without a bound"
  detailed_placement -max_displacement $legalize_displacement
}
estimate_parasitics -placement
report_stage_timing 8_cts_hold

# Hold buffers land beside the pins they serve, and legalizing them moves
# their neighbours, so setup is repaired once more.
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
  -max_passes $repair_max_passes -max_iterations $repair_max_iterations \
  {*}$repair_setup_options
detailed_placement -max_displacement $legalize_displacement

# Wirelength recovery after the stage's legalizations, with the tree's cells
# still locked. It took back the 11% that the legalizations had added and
# cut the route after the tree from 52,756 to 15,441 tracks over.
improve_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach inst $tree_cells {
  $inst setPlacementStatus PLACED
}

write_db  $build_dir/8_cts.odb
write_verilog $build_dir/8_cts.v

estimate_parasitics -placement
report_stage_timing 8_cts
report_path_families 8_cts
report_clock_skew -setup > $report_dir/8_cts_skew.txt
report_clock_latency -include_internal_latency > $report_dir/8_cts_latency.txt
