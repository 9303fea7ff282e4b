# ============================================================================
# ir_estimate.tcl  Static drop of an unrouted database
# ============================================================================

source [file dirname [info script]]/../flow/config.tcl

set database    $::env(IR_DATABASE)
set power_table $::env(IR_POWER)
set work_dir    $::env(IR_WORK)
file mkdir $work_dir

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Sheet and cut resistances
dict for {layer ohms} $ir_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Macro powers of the specification, added to each macro's own
set limits [open signoff/ctb.limits.toml]
set macro_mw [dict create]
foreach line [split [read $limits] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_mw $master $milliwatts
  }
}
close $limits

# Instance power of the routed run, by instance name
set table [open $power_table]
gets $table
set watts [dict create]
set table_cell_watts 0.0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set watts $name $total
  if {![dict exists $macro_mw $cell]} {
    set table_cell_watts [expr {$table_cell_watts + $total}]
  }
}
close $table

# A cell that the routed run did not have gets the mean power density of
# those that it had, so that cells added since then still draw current.
set listed_watts 0.0
set listed_area  0.0
set unlisted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "CORE_*" [$master getType]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[dict exists $watts $name]} {
    set listed_watts [expr {$listed_watts + [dict get $watts $name]}]
    set listed_area  [expr {$listed_area + $area}]
  } else {
    lappend unlisted $inst $area
  }
}
set density [expr {$listed_watts / $listed_area}]
set unlisted_area 0.0
foreach {inst area} $unlisted {
  set unlisted_area [expr {$unlisted_area + $area}]
}

# Before the clock tree the database lacks the tree and the hold buffers.
# Their power is spread over the placed cells in proportion to each cell's
# own, so that the cells draw the routed run's total.
set placed_watts [expr {$listed_watts + $density * $unlisted_area}]
set scale [expr {max(1.0, $table_cell_watts / $placed_watts)}]

set macro_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master_name]} {
      set power [expr {$power + [dict get $macro_mw $master_name] / 1000.0}]
      set macro_watts [expr {$macro_watts + $power}]
    } else {
      set power [expr {$power * $scale}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
  }
}
foreach {inst area} $unlisted {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$density * $area * $scale}]
}
set cell_watts [expr {$placed_watts * $scale}]

# Drop of each net, fed at its block pins
set report [open $work_dir/ir_estimate.txt w]
puts $report "database     $database"
puts $report "power        $power_table"
puts $report [format "cells        %.1f mW (%d cells at the mean density of %.2f uW/um2, scaled by %.3f)" \
  [expr {$cell_watts * 1e3}] [expr {[llength $unlisted] / 2}] [expr {$density * 1e6}] $scale]
puts $report [format "macros       %.1f mW" [expr {$macro_watts * 1e3}]]
foreach net {VDD VSS} {
  set pins 0
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      incr pins [llength [$pin getBoxes]]
    }
  }
  analyze_power_grid -net $net -voltage_file $work_dir/$net.voltage.csv

  set voltages [open $work_dir/$net.voltage.csv]
  gets $voltages
  set worst -1.0
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $ir_supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place "$instance at ($x, $y)"
    }
  }
  close $voltages
  puts $report [format "%-4s %3d pin shapes, worst drop %.1f mV (%.2f%%) at %s" \
    $net $pins [expr {$worst * 1e3}] [expr {100.0 * $worst / $ir_supply}] $place]
}
close $report
puts [exec cat $work_dir/ir_estimate.txt]
