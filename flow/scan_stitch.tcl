# ============================================================================
# scan_stitch.tcl  Stitch the 16 scan chains by location or leaf
# ============================================================================

set block [ord::get_db_block]

set core_chains    15
set ring_chain     15
set ::scan_clock_ports {clk ring_clk}
set ::scan_reset_ports {rst_n ring_rst_n}
array unset ::scan_net_clock
array unset ::scan_register_clock
array unset ::scan_position
if {![info exists scan_chain_file]} {
  set scan_chain_file build/ctb/scan_chains.txt
}

# Chains are stitched by location after global placement, and taken apart
# and stitched again by leaf cluster once the clock tree is built
if {![info exists scan_order]} {
  set scan_order location
}

proc scan_stitch_error {message} {
  error "scan_stitch: $message"
}

if {$scan_order ni {location leaf}} {
  scan_stitch_error "scan_order is $scan_order, not location or leaf"
}

# Band height of the leaf order's serpentine, in database units
set scan_band_height [expr {20 * [$block getDbUnitsPerMicron]}]

# The output pin that drives a net, or a block port for an input port
proc scan_net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { return $port }
  }
  return NULL
}

# A bit of a scan bus, kept as a bus or split into escaped names
proc scan_port {block bus index} {
  foreach name [list "$bus\[$index\]" "$bus\\\[$index\\\]"] {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} { return $port }
  }
  scan_stitch_error "the design has no port $bus\[$index\]"
}

proc scan_is_port {object} {
  return [string match *dbBTerm* $object]
}

# Clock port that reaches a register's CLK pin, through buffers and clock gates
proc scan_clock_source {net} {
  set start $net
  set path {}
  while {1} {
    set key [$net getName]
    if {[info exists ::scan_net_clock($key)]} {
      set found $::scan_net_clock($key)
      break
    }
    lappend path $key
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      scan_stitch_error "clock net [$net getName] has no driver"
    }
    if {[scan_is_port $driver]} {
      set found [$driver getName]
      if {$found ni $::scan_clock_ports} {
        scan_stitch_error "clock net [$start getName] comes from port $found"
      }
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $cell]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^ICG} $cell]} {
      set input [$inst findITerm CLK]
    } else {
      scan_stitch_error "clock net [$start getName] passes [$inst getName] ($cell), which is neither a buffer nor a clock gate"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      scan_stitch_error "[$inst getName] has no clock input net"
    }
  }
  foreach key $path { set ::scan_net_clock($key) $found }
  return $found
}

proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a chain starts: its input pin, or its southernmost register while
# the pins are still unplaced
proc scan_chain_start {port names} {
  if {[$port getFirstPinPlacementStatus] ne "NONE"} {
    return [scan_centre $port]
  }
  set south [lindex [lsort -integer -index 1 [lmap name $names { set ::scan_position($name) }]] 0]
  return $south
}

# Nearest-neighbour order from the register closest to the chain's input pin
proc scan_tour {registers start} {
  set order {}
  lassign $start x y
  while {[llength $registers]} {
    set best -1
    set best_distance 0
    set index 0
    foreach register $registers {
      lassign $::scan_position($register) rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set next [lindex $registers $best]
    lappend order $next
    set registers [lreplace $registers $best $best]
    lassign $::scan_position($next) x y
  }
  return $order
}

# Whether the D input cone of a register reaches a raw reset or a register
# of the other clock, which makes it a synchronizer's first stage
proc scan_samples_foreign {register clock} {
  set pending [list [[$register findITerm D] getNet]]
  array set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} continue
    if {[scan_is_port $driver]} {
      if {[$driver getName] in $::scan_reset_ports} { return 1 }
      continue
    }
    set inst [$driver getInst]
    if {[info exists ::scan_register_clock([$inst getName])]} {
      if {$::scan_register_clock([$inst getName]) ne $clock} { return 1 }
      continue
    }
    if {[[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend pending [$term getNet]
      }
    }
  }
  return 0
}

# The pin that loads a net on its way from a tie cell to an output port
proc scan_tie_load {port} {
  set load $port
  set net [$port getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list NULL $load]
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || [scan_is_port $driver]} {
      scan_stitch_error "[$port getName] is driven by no cell"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^TIE(LO|HI)} $cell]} {
      return [list $inst $load]
    }
    if {![regexp {^(BUF|HB)} $cell]} {
      scan_stitch_error "[$port getName] is driven by [$inst getName] ($cell), not by a tie cell: stitched already?"
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

# The pin that leads from a chain's old tail register to its output port.
# Where repair buffered the tail's net for functional loads too, it is the
# pin on the last net that serves the port alone, so that moving it takes
# no functional load with it.
proc scan_tail_load {port} {
  set load $port
  set net [$port getNet]
  while {1} {
    if {$net eq "NULL"} {
      scan_stitch_error "[$port getName] is unconnected"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      return $load
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || [scan_is_port $driver]} {
      scan_stitch_error "[$port getName] is driven by no cell"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^SDFH} $cell]} {
      return $load
    }
    if {![regexp {^(BUF|HB)} $cell]} {
      scan_stitch_error "[$port getName] is driven by [$inst getName] ($cell), not by a chain's tail"
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

# Buffers left driving nothing once scan inputs are taken off their nets
proc scan_remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || [scan_is_port $driver]} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [llength [$input getBTerms]]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------

set registers(clk)      {}
set registers(ring_clk) {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $cell]} {
    scan_stitch_error "[$inst getName] ($cell) is not a scan flop: run scan_swap first"
  }
  if {![regexp {^SDFH} $cell]} continue
  if {![$inst isPlaced]} {
    scan_stitch_error "[$inst getName] is not placed"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    scan_stitch_error "[$inst getName] has no clock"
  }
  set clock [scan_clock_source $clock_net]
  set name [$inst getName]
  set ::scan_register_clock($name) $clock
  set instance($name) $inst
  set ::scan_position($name) [scan_centre $inst]
  set scan_leaf_net($name) [$clock_net getName]
  lappend registers($clock) $name
}

set core_count [llength $registers(clk)]
set ring_count [llength $registers(ring_clk)]
if {$core_count < $core_chains} {
  scan_stitch_error "only $core_count clk registers for $core_chains chains"
}
if {$ring_count == 0} {
  scan_stitch_error "no ring_clk register for chain $ring_chain"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Registers in one order for each clock. By location, the clk registers
# are cut into vertical strips of equal count, west to east, so that each
# chain stays local. By leaf, each clock's leaf clusters are visited in a
# serpentine over horizontal bands, a cluster's registers one after
# another, so that neighbours in a chain share a leaf buffer and their hold
# check sees no skew. A nearest-neighbour tour of the clusters ended in hops
# of up to 200 um, which missed setup while the flow times the shift paths
# at the functional clock.
proc scan_leaf_order {names start} {
  global scan_leaf_net scan_band_height
  array set cluster {}
  foreach name $names {
    lappend cluster($scan_leaf_net($name)) $name
  }
  set centres {}
  foreach key [lsort [array names cluster]] {
    set sum_x 0
    set sum_y 0
    foreach name $cluster($key) {
      lassign $::scan_position($name) x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $cluster($key)]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set band [expr {$y / $scan_band_height}]
    lappend centres [list $key $band [expr {$band % 2 ? -$x : $x}]]
  }
  set order {}
  foreach centre [lsort -integer -index 1 [lsort -integer -index 2 $centres]] {
    set order [concat $order [scan_tour $cluster([lindex $centre 0]) $start]]
    set start $::scan_position([lindex $order end])
  }
  return $order
}

if {$scan_order eq "location"} {
  set by_x {}
  foreach name $registers(clk) {
    lappend by_x [list $name {*}$::scan_position($name)]
  }
  set clk_order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $by_x]] { lindex $entry 0 }]
  set ring_order $registers(ring_clk)
} else {
  set clk_order [scan_leaf_order $registers(clk) [scan_centre [scan_port $block scan_in 0]]]
  set ring_order [scan_leaf_order $registers(ring_clk) [scan_centre [scan_port $block scan_in $ring_chain]]]
}

# Chain lengths differ by one at most
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set size [expr {$core_count / $core_chains + ($chain < $core_count % $core_chains)}]
  set members($chain) [lrange $clk_order $first [expr {$first + $size - 1}]]
  set chain_clock($chain) clk
  incr first $size
}
set members($ring_chain) $ring_order
set chain_clock($ring_chain) ring_clk

for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set input_port [scan_port $block scan_in $chain]
  if {$scan_order eq "location"} {
    set order [scan_tour $members($chain) [scan_chain_start $input_port $members($chain)]]
  } else {
    # Each chain starts at whichever end lies nearer its input pin
    set order $members($chain)
    lassign [scan_centre $input_port] port_x port_y
    lassign $::scan_position([lindex $order 0]) head_x head_y
    lassign $::scan_position([lindex $order end]) tail_x tail_y
    if {abs($tail_x - $port_x) + abs($tail_y - $port_y) < abs($head_x - $port_x) + abs($head_y - $port_y)} {
      set order [lreverse $order]
    }
  }

  # A synchronizer's first stage must feed only its second stage, so the
  # last register that samples nothing foreign moves to the tail.
  set tail [expr {[llength $order] - 1}]
  while {$tail >= 0 && [scan_samples_foreign $instance([lindex $order $tail]) $chain_clock($chain)]} {
    incr tail -1
  }
  if {$tail < 0} {
    scan_stitch_error "chain $chain holds only synchronizer first stages"
  }
  set last [lindex $order $tail]
  set order [concat [lreplace $order $tail $tail] [list $last]]
  set chain_order($chain) $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chains of the earlier stitch taken apart: every scan input leaves its
# net, and each scan output keeps the pin that leads to it from the old tail
if {$scan_order eq "leaf"} {
  for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set tail_load($chain) [scan_tail_load [scan_port $block scan_out $chain]]
  }
  foreach name [concat $registers(clk) $registers(ring_clk)] {
    set scan_input [$instance($name) findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    scan_remove_idle_buffers $old_net
  }
}

set ties {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set order $chain_order($chain)

  # Head from scan_in, through the port buffer where the flow has one
  set input_port [scan_port $block scan_in $chain]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input_port getName]]
    $input_port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  } elseif {[llength $loads]} {
    scan_stitch_error "scan_in\[$chain\] already drives [llength $loads] pins: stitched already?"
  }

  # Each register's SI from the previous register's QN
  foreach name $order {
    set scan_input [$instance($name) findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$instance($name) findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan"]
      [$instance($name) findITerm QN] connect $net
    }
  }

  # Tail to scan_out, in place of the tie that held it low or the old tail
  set output_port [scan_port $block scan_out $chain]
  if {$scan_order eq "location"} {
    lassign [scan_tie_load $output_port] tie load
  } else {
    set tie NULL
    set load $tail_load($chain)
  }
  set old_net [$load getNet]
  $load disconnect
  $load connect $net
  if {$old_net ne "NULL" && [$old_net getName] eq [$output_port getName]} {
    $old_net rename "[$output_port getName]_tie"
  }
  if {$tie ne "NULL"} {
    lappend ties $tie
  }
}

# Ties left with nothing to drive
foreach tie [lsort -unique $ties] {
  set net [[lindex [$tie getITerms] 0] getNet]
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} { set net [$term getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

file mkdir [file dirname $scan_chain_file]
set chain_list [open $scan_chain_file w]
puts $chain_list "# chain order instance clock"
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set index 0
  foreach name $chain_order($chain) {
    puts $chain_list "$chain $index $name $chain_clock($chain)"
    incr index
  }
}
close $chain_list

set lengths {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  lappend lengths [llength $chain_order($chain)]
}
puts "scan_stitch: $core_count clk and $ring_count ring_clk registers in 16 chains by $scan_order, lengths $lengths"
