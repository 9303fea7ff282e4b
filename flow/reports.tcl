# ============================================================================
# reports.tcl  Timing and legality reports shared by the stages
# ============================================================================

# Slack, worst paths and design size of a stage, plus one summary line in
# metrics.txt for the run table
proc report_stage_timing {name} {
  global report_dir
  set file $report_dir/${name}_timing.txt
  set setup_wns [sta::worst_slack -max]
  set hold_wns  [sta::worst_slack -min]
  set setup_tns [sta::total_negative_slack -max]
  sta::redirect_file_begin $file
  report_design_area
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set summary [open $report_dir/${name}_summary.txt w]
  puts $summary [format "Setup WNS (ps)      %10.1f" $setup_wns]
  puts $summary [format "Setup TNS (ps)      %10.1f" $setup_tns]
  puts $summary [format "Hold WNS (ps)       %10.1f" $hold_wns]
  puts $summary [format "Cells               %10d" $cells]
  puts $summary [format "Cell area (um2)     %10.1f" $area]
  puts $summary [format "SLVT share (%%)      %10.2f" [expr {100.0 * $slvt / max($cells, 1)}]]
  close $summary

  set metrics [open $report_dir/metrics.txt a]
  puts $metrics [format "%-20s setup_wns_ps %8.1f setup_tns_ps %12.1f hold_wns_ps %8.1f cells %7d cell_area_um2 %9.1f slvt_pct %5.2f" \
    $name $setup_wns $setup_tns $hold_wns $cells $area [expr {100.0 * $slvt / max($cells, 1)}]]
  close $metrics
}

# Unconstrained endpoints, macro legality, placement legality and supply
# connections, each in a report that the flow's check reads
proc report_placed_checks {name} {
  global report_dir
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $report_dir/${name}_check_setup.txt

  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set report [open $report_dir/${name}_macros.txt w]
  set problems 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name_of [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
      puts $report "ILLEGAL orientation [$inst getOrient]: $name_of"
      incr problems
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts $report "ILLEGAL placement status [$inst getPlacementStatus]: $name_of"
      incr problems
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$edge % $grid != 0} {
        puts $report "ILLEGAL off the manufacturing grid: $name_of"
        incr problems
        break
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts $report "ILLEGAL outside the core: $name_of"
      incr problems
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst &&
          [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts $report "ILLEGAL overlap: $name_of [$other getName]"
        incr problems
      }
    }
  }
  puts $report "Macros: [llength $macros]"
  puts $report "Macro problems: $problems"
  close $report

  set report [open $report_dir/${name}_supplies.txt w]
  set unconnected 0
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts $report "Unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  puts $report "Unplaced instances: $unplaced"
  puts $report "Unconnected supply pins: $unconnected"
  close $report
}

# Worst path of each family of violating endpoints. A family is a start and
# end register named alike once bus and array indices are taken off, so that
# one line stands for a whole datapath.
proc report_path_families {name {count 5000}} {
  global report_dir
  set families [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                  -slack_max 0 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set key [list [regsub -all {\[\d+\]} [regsub {/[A-Z]+$} $start ""] {[*]}] \
                  [regsub -all {\[\d+\]} [regsub {/[A-Z]+$} $end ""] {[*]}]]
    if {[dict exists $families $key]} {
      dict with families $key {
        incr endpoints
      }
      continue
    }
    set levels 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        incr levels
      }
    }
    dict set families $key [dict create slack [get_property $path slack] levels $levels endpoints 1 \
      start $start end $end]
  }
  set report [open $report_dir/${name}_families.txt w]
  puts $report [format "%9s %6s %9s  %s" "Slack ps" Levels Endpoints "Start -> end (worst path)"]
  dict for {key family} $families {
    dict with family {
      puts $report [format "%9.1f %6d %9d  %s -> %s" $slack $levels $endpoints $start $end]
    }
  }
  close $report
}

# Database of a routing stage, kept under the stage's name only when the
# router left no violation. Otherwise it stays under a working name for
# inspection and the stage fails.
# Route gate of the Makefile (ROUTE_GATE)
proc route_gate_off {} {
  return [expr {[info exists ::env(CTB_ROUTE_GATE)] && $::env(CTB_ROUTE_GATE) eq "0"}]
}

proc save_clean_route {name violations} {
  global build_dir
  write_db $build_dir/${name}_routed.odb
  if {$violations > 0} {
    if {![route_gate_off]} {
      error "$name: detailed route ended with $violations violations"
    }
    puts "$name: detailed route ended with $violations violations, kept with the route gate off"
  }
  file rename -force $build_dir/${name}_routed.odb $build_dir/$name.odb
}
