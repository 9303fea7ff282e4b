# ============================================================================
# guide_sources.tcl  M6 guide length in a window, by net source
# ============================================================================

# Run as openroad -no_init -exit scripts/guide_sources.tcl with GUIDE_DATABASE
# (a database with global-route guides), GUIDE_WINDOW (x0 y0 x1 y1 in die
# um) and GUIDE_OUT. Each signal net's east-west M6 guides are clipped to the
# window and summed under its source and first three sinks, each traced
# through buffers, inverters and delay cells, with bit indices removed.

read_db $::env(GUIDE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M6]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc group_name {name} {
  regsub {_[0-9]+_$} [regsub -all {\\?\[[0-9]+\\?\]} $name {}] {_N_}
}

proc source_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] == 0} {
        error "guide_sources: net [$net getName] has no driver"
      }
      return "port:[regsub {\[.*} [[lindex $ports 0] getName] {}]"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [group_name [$inst getName]]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      error "guide_sources: buffer [$inst getName] has no input net"
    }
    set net $input
  }
  error "guide_sources: no source within 40 buffers of [$net getName]"
}

proc sinks_of {net depth} {
  if {$depth > 40} {
    error "guide_sources: no sink within 40 buffers of [$net getName]"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_of [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend sinks [group_name [$inst getName]]
    }
  }
  foreach port [$net getBTerms] {
    lappend sinks "port:[regsub {\[.*} [$port getName] {}]"
  }
  return [lsort -unique $sinks]
}

# Window in database units
lassign $::env(GUIDE_WINDOW) x0 y0 x1 y1
foreach name {x0 y0 x1 y1} {
  set $name [expr {round([set $name] * $dbu)}]
}

# Clipped east-west guide length per net
set lengths [dict create]
set total 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set length 0
  foreach guide [$net getGuides] {
    incr guided
    if {[$guide getLayer] ne $layer} {
      continue
    }
    set box [$guide getBox]
    if {[$box xMax] - [$box xMin] <= [$box yMax] - [$box yMin]} {
      continue
    }
    set left   [expr {max([$box xMin], $x0)}]
    set right  [expr {min([$box xMax], $x1)}]
    set bottom [expr {max([$box yMin], $y0)}]
    set top    [expr {min([$box yMax], $y1)}]
    if {$right > $left && $top > $bottom} {
      incr length [expr {$right - $left}]
    }
  }
  if {$length == 0} {
    continue
  }
  set key "[source_of $net] -> [join [lrange [sinks_of $net 0] 0 2] ,]"
  dict incr lengths $key $length
  incr total $length
}
if {$guided == 0} {
  error "guide_sources: $::env(GUIDE_DATABASE) holds no global-route guides"
}

set report [open $::env(GUIDE_OUT) w]
puts $report [format "total M6 guide length %.2f um" [expr {$total / double($dbu)}]]
foreach {key length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
  puts $report [format "%8.1f %s" [expr {$length / double($dbu)}] $key]
}
close $report
