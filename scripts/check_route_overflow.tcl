# ============================================================================
# check_route_overflow.tcl  Global route must end without overflow
# ============================================================================

# Reads the last final congestion table of a global route log. An overflow
# above zero or the router's own congestion message fails the item overflow.
# A missing log or table or an unparsed total line is an error, which no
# open item covers.

set log [lindex $argv 0]
if {$log eq "" || ![file exists $log]} {
  puts "check_route_overflow: ERROR: no log '$log'"
  exit 1
}
set channel [open $log]
set lines [split [read $channel] \n]
close $channel

set table_start -1
for {set i 0} {$i < [llength $lines]} {incr i} {
  if {[string match {*GRT-0096*Final congestion report*} [lindex $lines $i]]} {
    set table_start $i
  }
}
set failures {}
set errors {}
if {$table_start < 0} {
  lappend errors "no final congestion report in $log"
} else {
  set total ""
  foreach line [lrange $lines $table_start end] {
    if {[string match Total* $line]} {
      set total $line
      break
    }
  }
  if {![regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $total -> overflow]} {
    lappend errors "unparsed total line '$total'"
  } elseif {$overflow > 0} {
    lappend failures "$overflow tracks over capacity: $total"
  }
}
foreach line $lines {
  if {[regexp {GRT-011[56]} $line]} {
    lappend failures $line
  }
}

foreach failure [concat $errors $failures] {
  puts "FAIL $failure"
}
if {$errors ne {}} {
  puts "check_route_overflow: ERROR: [join $errors {; }]"
  exit 1
}
if {$failures ne {}} {
  puts "check_route_overflow: FAIL: overflow"
  exit 1
}
puts "check_route_overflow: PASS, total overflow 0 in $log"
