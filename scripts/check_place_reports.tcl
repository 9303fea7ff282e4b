# ============================================================================
# check_place_reports.tcl  Placement stage reports against the CI rules
# ============================================================================

# Fails on an unconstrained endpoint, a constraint name that matches nothing,
# an illegal macro or an unconnected supply. A report that is missing or
# holds no verdict line fails too.

set build_dir [lindex $argv 0]
if {$build_dir eq ""} {
  set build_dir build/ctb
}
set report_dir $build_dir/reports
set log_dir    $build_dir/logs
set failures   {}

proc read_file {path} {
  global failures
  if {![file exists $path]} {
    lappend failures "missing $path"
    return ""
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Unconstrained endpoints and other timing set-up faults
set text [read_file $report_dir/7_place_check_setup.txt]
foreach line [split $text \n] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# Constraint names that match nothing, in every stage that read the SDC
foreach stage {5_gpl 7_place} {
  set text [read_file $log_dir/$stage.log]
  if {$text ne "" && ![regexp {ORD-0030} $text]} {
    lappend failures "$stage.log holds no OpenROAD session"
  }
  foreach line [split $text \n] {
    if {[regexp {^\[WARNING STA-\d+\].*(not found|no valid objects)} $line] || [regexp {^\[ERROR STA-\d+\]} $line]} {
      lappend failures "$stage: $line"
    }
  }
}

# Macros
set text [read_file $report_dir/7_place_macros.txt]
if {![regexp {Macro problems: (\d+)} $text -> problems]} {
  lappend failures "7_place_macros.txt holds no verdict"
} elseif {$problems > 0} {
  foreach line [split $text \n] {
    if {[string match ILLEGAL* $line]} {
      lappend failures "macro: $line"
    }
  }
}
if {![regexp {Macros: 16\M} $text]} {
  lappend failures "7_place_macros.txt does not list the 16 macros"
}

# Supplies, from the grid stage and after placement
set text [read_file $report_dir/4_power_grid.txt]
foreach net {VDD VSS} {
  if {![regexp "$net: connected" $text]} {
    lappend failures "power grid: $net is not reported connected"
  }
}
set text [read_file $report_dir/7_place_supplies.txt]
if {![regexp {Unconnected supply pins: (\d+)} $text -> unconnected] ||
    ![regexp {Unplaced instances: (\d+)} $text -> unplaced]} {
  lappend failures "7_place_supplies.txt holds no verdict"
} else {
  if {$unconnected > 0} {
    lappend failures "$unconnected supply pins unconnected after placement"
  }
  if {$unplaced > 0} {
    lappend failures "$unplaced instances unplaced"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 50} {
  puts "FAIL and [expr {[llength $failures] - 50}] more"
}
if {[llength $failures] > 0} {
  puts "check_place_reports: FAIL ([llength $failures] findings)"
  exit 1
}
puts "check_place_reports: PASS"
