# ============================================================================
# cell_growth.tcl  Cells added and resized between two databases
# ============================================================================

# Run as "openroad -exit scripts/cell_growth.tcl" with GROWTH_BEFORE and
# GROWTH_AFTER naming two databases of one run. GROWTH_REGIONS may name the
# floorplan's fence file, whose region rectangles then bin the added cells.
# The tables go to GROWTH_REPORT, else to the log.

foreach variable {GROWTH_BEFORE GROWTH_AFTER} {
  if {![info exists ::env($variable)]} {
    error "cell growth: $variable is not set"
  }
  if {![file readable $::env($variable)]} {
    error "cell growth: database $::env($variable) cannot be read"
  }
}

# Taps, end caps, fillers and decaps are not logic, and macros do not grow.
set excluded_masters {^TAPCELL ^FILLER ^DECAP}

# Kind of an added cell: the name pattern that the tool or the flow gives
# it, or its master where the name is that of the load (tie cells). The
# first row that matches decides. An added cell that no row matches stops
# the script, so that a new kind of cell is named here before it is counted.
set kinds {
  tie            {}                              {^TIE(HI|LO)x}
  input_port     {^input[0-9]+$}                 {}
  output_port    {^output[0-9]+$}                {}
  scan_enable    {^scan_enable_buffer_l[0-9]+_}  {}
  gain           {^gain[0-9]+$}                  {}
  wire           {^wire[0-9]+$}                  {}
  load_slew      {^load_slew[0-9]+$}             {}
  max_length     {^max_length[0-9]+$}            {}
  rebuffer       {^rebuffer[0-9]+$}              {}
  split          {^split[0-9]+$}                 {}
  clone          {^clone[0-9]+$}                 {}
  clock_buffer   {^clkbuf_}                      {}
  clock_load     {^clkload[0-9]+$}               {}
  clock_delay    {^delaybuf_[0-9]+_}              {}
  macro_branch   {^macro_clock_}                 {}
  gate_clone     {_clone_[0-9]+$}                {^ICG}
  gate_leaf      {^gate_leaf_[0-9]+$}            {}
  ring_head      {^ring_clock_head$}             {}
  leaf_balance   {^leaf_balance_delay_[0-9]+$}   {}
  hold           {^hold[0-9]+$}                  {}
}

proc kind_of {name master} {
  foreach {kind name_pattern master_pattern} $::kinds {
    if {$name_pattern ne "" && ![regexp $name_pattern $name]} {
      continue
    }
    if {$master_pattern ne "" && ![regexp $master_pattern $master]} {
      continue
    }
    return $kind
  }
  return ""
}

proc excluded {master} {
  if {[$master isBlock]} {
    return 1
  }
  foreach pattern $::excluded_masters {
    if {[regexp $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Cells of the first database
# ----------------------------------------------------------------------------

set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(GROWTH_BEFORE)
set before_block [[$before_db getChip] getBlock]
set dbu [$before_block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$before_block getInsts] {
  set master [$inst getMaster]
  if {![excluded $master]} {
    dict set before [$inst getName] [list [$master getName] [master_area $master $dbu]]
  }
}
odb::dbDatabase_destroy $before_db

# ----------------------------------------------------------------------------
# Added, removed and resized cells of the second
# ----------------------------------------------------------------------------

set after_db [odb::dbDatabase_create]
odb::read_db $after_db $::env(GROWTH_AFTER)
set block [[$after_db getChip] getBlock]
set die [$block getDieArea]

set added [dict create]
set added_kind [dict create]
set resized {}
set unknown {}
set seen [dict create]
set after_area 0.0
set after_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[excluded $master]} {
    continue
  }
  set name [$inst getName]
  set area [master_area $master $dbu]
  set after_area [expr {$after_area + $area}]
  incr after_cells
  dict set seen $name 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_area
    if {$old_master ne [$master getName]} {
      lappend resized [list $name $old_master [$master getName] [expr {$area - $old_area}]]
    }
    continue
  }
  set kind [kind_of $name [$master getName]]
  if {$kind eq ""} {
    lappend unknown "$name ([$master getName])"
    continue
  }
  dict set added $name $inst
  dict set added_kind $name $kind
}
if {[llength $unknown] > 0} {
  error "cell growth: [llength $unknown] added cells of no known kind, such as [lrange $unknown 0 4]"
}

set before_area 0.0
set removed {}
dict for {name entry} $before {
  set before_area [expr {$before_area + [lindex $entry 1]}]
  if {![dict exists $seen $name]} {
    lappend removed $name
  }
}

# ----------------------------------------------------------------------------
# Regions of the floorplan
# ----------------------------------------------------------------------------

set regions {}
if {[info exists ::env(GROWTH_REGIONS)]} {
  set region_file [open $::env(GROWTH_REGIONS)]
  while {[gets $region_file line] >= 0} {
    if {[lindex $line 0] ne "region"} {
      continue
    }
    if {[llength $line] != 6 || [lsearch -not [lmap value [lrange $line 2 5] {string is double -strict $value}] 1] >= 0} {
      error "cell growth: region line not read: $line"
    }
    lappend regions [lrange $line 1 5]
  }
  close $region_file
  if {[llength $regions] == 0} {
    error "cell growth: no region in $::env(GROWTH_REGIONS)"
  }
}

proc region_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  foreach region $::regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return outside
}

# ----------------------------------------------------------------------------
# Buffer trees of the added cells by the net they serve
# ----------------------------------------------------------------------------

# Every added cell but a tie lies on a tree of added cells between one old
# driver (a cell of the first database or an input port) and old loads.
# The root decides the class of the tree: a port and its edge, the clock,
# the scan enable or logic. Logic trees are binned by their loads and by
# the half perimeter of the box around the root and its loads.

proc edge_of {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gaps [list west [expr {$x - [$::die xMin]}] east [expr {[$::die xMax] - $x}] \
                 south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Port edge behind an old port buffer, or ""
proc port_buffer_edge {inst kind direction} {
  if {$kind ne "${direction}_port"} {
    return ""
  }
  set net [expr {$direction eq "input" ? [input_net $inst] : [output_net $inst]}]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [edge_of $bterm]
  }
  return ""
}

proc point_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# Root of each added cell, and the trees by root
set root_of [dict create]
set trees [dict create]
dict for {name inst} $added {
  if {[dict get $added_kind $name] eq "tie"} {
    continue
  }
  set path {}
  set current $inst
  set root ""
  while {1} {
    set current_name [$current getName]
    if {[dict exists $root_of $current_name]} {
      set root [dict get $root_of $current_name]
      break
    }
    lappend path $current_name
    set net [input_net $current]
    set driver [expr {$net eq "NULL" ? {} : [driver_of $net]}]
    if {$driver eq {}} {
      set root "undriven"
      break
    }
    lassign $driver type object
    if {$type eq "port"} {
      set root [list port [$object getName]]
      break
    }
    set driver_inst [$object getInst]
    if {![dict exists $added [$driver_inst getName]] \
        || [dict get $added_kind [$driver_inst getName]] eq "tie"} {
      set root [list cell [$driver_inst getName] [[$object getMTerm] getName]]
      break
    }
    set current $driver_inst
  }
  foreach member $path {
    dict set root_of $member $root
    dict lappend trees $root $member
  }
}

set load_bins   {1 4 16 64 256 1e9}
set length_bins {25 50 100 200 1e9}
proc bin_of {value bins} {
  set low 0
  foreach bound $bins {
    if {$value <= $bound} {
      return [expr {$bound == 1e9 ? "over $low" : ($low + 1 >= $bound ? "$bound" : "[expr {$low + 1}] to $bound")}]
    }
    set low [expr {int($bound)}]
  }
}

set class_cells  [dict create]
set class_roots  [dict create]
set class_area   [dict create]
set class_scan   [dict create]
set logic_bins   [dict create]
dict for {root members} $trees {
  # Loads reached through the tree
  set loads 0
  set scan_loads 0
  set points {}
  set sink_edge ""
  foreach member $members {
    set net [output_net [dict get $added $member]]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set sink_edge [edge_of $bterm]
      incr loads
      lappend points [point_of $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $added [[$iterm getInst] getName]]} {
        continue
      }
      set load_inst [$iterm getInst]
      set edge [port_buffer_edge $load_inst [kind_of [$load_inst getName] [[$load_inst getMaster] getName]] output]
      if {$edge ne ""} {
        set sink_edge $edge
      }
      incr loads
      if {[[$iterm getMTerm] getName] eq "SI"} {
        incr scan_loads
      }
      lappend points [point_of $load_inst]
    }
  }

  # Class by the root
  set member_kinds [lmap member $members {dict get $added_kind $member}]
  set clock_tree [expr {[lsearch -regexp $member_kinds {^(clock_|macro_branch|leaf_balance|gate_|ring_head)}] >= 0}]
  set class ""
  lassign $root type root_name pin
  if {$type eq "port"} {
    set bterm [$block findBTerm $root_name]
    if {$clock_tree} {
      set class "clock"
    } elseif {$root_name eq "scan_en"} {
      set class "scan enable"
    } else {
      set class "input port, [edge_of $bterm]"
    }
    lappend points [point_of $bterm]
  } elseif {$type eq "cell"} {
    set root_inst [$block findInst $root_name]
    set root_master [[$root_inst getMaster] getName]
    set edge [port_buffer_edge $root_inst [kind_of $root_name $root_master] input]
    if {$clock_tree || [regexp {^ICG} $root_master]} {
      set class "clock"
    } elseif {[regexp {^scan_enable_buffer} $root_name]} {
      set class "scan enable"
    } elseif {$edge ne ""} {
      set class "input port, $edge"
    }
    lappend points [point_of $root_inst]
  } else {
    set class "undriven"
  }
  if {$class eq "" && $sink_edge ne ""} {
    set class "output port, $sink_edge"
  }
  if {$class eq ""} {
    set class "logic"
  }

  # Tally by class and kind
  dict incr class_roots $class
  dict incr class_scan $class $scan_loads
  foreach member $members {
    dict incr class_cells "$class|[dict get $added_kind $member]"
    dict set class_area $class [expr {([dict exists $class_area $class] ? [dict get $class_area $class] : 0.0) \
      + [master_area [[dict get $added $member] getMaster] $dbu]}]
  }
  if {$class eq "logic"} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set key "[bin_of $loads $load_bins]|[bin_of $extent $length_bins]"
    set tree_kinds [dict create]
    foreach member $members {
      dict incr tree_kinds [dict get $added_kind $member]
    }
    dict for {kind count} $tree_kinds {
      dict incr logic_bins "$kind|$key|roots"
      dict incr logic_bins "$kind|$key|cells" $count
    }
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set report stdout
if {[info exists ::env(GROWTH_REPORT)]} {
  set report [open $::env(GROWTH_REPORT) w]
}
set kind_list {}
foreach {kind a b} $kinds {
  lappend kind_list $kind
}

puts $report "Cell growth from [file tail $::env(GROWTH_BEFORE)] to [file tail $::env(GROWTH_AFTER)]"
puts $report ""
puts $report "Taps, end caps, fillers, decaps and macros are left out."
puts $report ""

# Totals
set added_area 0.0
dict for {name inst} $added {
  set added_area [expr {$added_area + [master_area [$inst getMaster] $dbu]}]
}
set removed_area 0.0
foreach name $removed {
  set removed_area [expr {$removed_area + [lindex [dict get $before $name] 1]}]
}
set resize_area 0.0
foreach entry $resized {
  set resize_area [expr {$resize_area + [lindex $entry 3]}]
}
set balance [expr {$before_area + $added_area - $removed_area + $resize_area - $after_area}]
if {abs($balance) > 0.01} {
  error "cell growth: areas do not add up ($balance um2 left over)"
}
set before_cells [dict size $before]
puts $report [format "%-28s %9s %12s" Figure Cells "Area (um2)"]
puts $report [format "%-28s %9d %12.1f" "First database" $before_cells $before_area]
puts $report [format "%-28s %9d %12.1f" "Added" [dict size $added] $added_area]
puts $report [format "%-28s %9d %12.1f" "Removed" [llength $removed] [expr {-$removed_area}]]
puts $report [format "%-28s %9d %12.1f" "Resized (master changed)" [llength $resized] $resize_area]
puts $report [format "%-28s %9d %12.1f" "Second database" $after_cells $after_area]
puts $report [format "%-28s %8.1f%% %11.1f%%" "Growth" \
  [expr {100.0 * ($after_cells - $before_cells) / $before_cells}] \
  [expr {100.0 * ($after_area - $before_area) / $before_area}]]
puts $report ""

# Added cells by kind, and by master within each kind
puts $report "Added cells by kind"
puts $report [format "%-16s %8s %10s  %s" Kind Cells "Area um2" "Masters (cells)"]
set added_total 0
foreach kind $kind_list {
  set count 0
  set area 0.0
  set masters [dict create]
  dict for {name inst} $added {
    if {[dict get $added_kind $name] ne $kind} {
      continue
    }
    incr count
    set area [expr {$area + [master_area [$inst getMaster] $dbu]}]
    dict incr masters [regsub {_ASAP7_75t_} [[$inst getMaster] getName] {_}]
  }
  if {$count == 0} {
    continue
  }
  set list [lmap {master cells} [lsort -stride 2 -index 1 -integer -decreasing $masters] {format "%s %d" $master $cells}]
  puts $report [format "%-16s %8d %10.1f  %s" $kind $count $area [join [lrange $list 0 5] ", "]]
}
puts $report ""

# Removed cells by kind
set removed_kinds [dict create]
foreach name $removed {
  set kind [kind_of $name [lindex [dict get $before $name] 0]]
  if {$kind eq ""} {
    set kind netlist
  }
  dict incr removed_kinds $kind
}
puts $report "Removed cells by kind (netlist: a cell of the synthesized netlist)"
dict for {kind count} $removed_kinds {
  puts $report [format "%-16s %8d" $kind $count]
}
puts $report ""

# Resized cells by change and by the kind of cell
proc family {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  regsub {(x[0-9p]+f?|xp[0-9]+)$} $base {} function
  return [list $base $function]
}
set changes [dict create]
set pairs [dict create]
set resized_kinds [dict create]
foreach entry $resized {
  lassign $entry name old new delta
  lassign [family $old] old_base old_function
  lassign [family $new] new_base new_function
  if {$old_base eq $new_base} {
    set change "threshold voltage"
  } elseif {$old_function ne $new_function} {
    set change "other function"
  } elseif {$delta > 1e-6} {
    set change "drive, larger"
  } elseif {$delta < -1e-6} {
    set change "drive, smaller"
  } else {
    set change "drive, same area"
  }
  dict incr changes "$change|count"
  dict set changes "$change|area" [expr {[expr {[dict exists $changes "$change|area"] ? [dict get $changes "$change|area"] : 0.0}] + $delta}]
  set pair "[regsub {_ASAP7_75t_} $old {_}] > [regsub {_ASAP7_75t_} $new {_}]"
  dict incr pairs "$pair|count"
  dict set pairs "$pair|area" [expr {[expr {[dict exists $pairs "$pair|area"] ? [dict get $pairs "$pair|area"] : 0.0}] + $delta}]
  set kind [kind_of $name $old]
  if {$kind eq ""} {
    set kind netlist
  }
  dict incr resized_kinds $kind
}
puts $report "Resized cells by change"
puts $report [format "%-20s %8s %10s" Change Cells "Area um2"]
foreach change {"threshold voltage" "drive, larger" "drive, same area" "drive, smaller" "other function"} {
  if {[dict exists $changes "$change|count"]} {
    puts $report [format "%-20s %8d %+10.1f" $change [dict get $changes "$change|count"] [dict get $changes "$change|area"]]
  }
}
puts $report ""
puts $report "Resized cells by kind (netlist: a cell of the synthesized netlist)"
dict for {kind count} $resized_kinds {
  puts $report [format "%-16s %8d" $kind $count]
}
puts $report ""
set pair_rows {}
dict for {key value} $pairs {
  if {[string match *|area $key]} {
    set pair [string range $key 0 end-5]
    lappend pair_rows [list $pair [dict get $pairs "$pair|count"] $value]
  }
}
foreach {title order} {"largest area change" 2 "most cells" 1} {
  puts $report "Master changes with the $title"
  foreach row [lrange [lsort -real -decreasing -index $order [lmap row $pair_rows {list {*}[lrange $row 0 1] [expr {abs([lindex $row 2])}] [lindex $row 2]}]] 0 9] {
    puts $report [format "%-44s %7d %+9.1f" [lindex $row 0] [lindex $row 1] [lindex $row 3]]
  }
  puts $report ""
}

# Growth by unit. Each cell counts in the unit of its owner, the register
# or macro that it feeds (the floorplan's rule), and a removed cell in the
# unit of its own name.
source [file dirname [info script]]/cell_owner.tcl
set owners [cell_owners $block]
proc unit_of_cell {name} {
  if {[dict exists $::owners $name]} {
    return [unit_of [dict get $::owners $name]]
  }
  return "no owner"
}
set units [dict create]
proc unit_add {unit field value} {
  set key "$unit|$field"
  dict set ::units $key [expr {([dict exists $::units $key] ? [dict get $::units $key] : 0) + $value}]
}
dict for {name entry} $before {
  set unit [expr {[dict exists $seen $name] ? [unit_of_cell $name] : [unit_of $name]}]
  unit_add $unit cells 1
  unit_add $unit area [lindex $entry 1]
}
dict for {name inst} $added {
  set unit [unit_of_cell $name]
  unit_add $unit added 1
  unit_add $unit added_area [master_area [$inst getMaster] $dbu]
  unit_add $unit "kind [dict get $added_kind $name]" [master_area [$inst getMaster] $dbu]
}
foreach name $removed {
  unit_add [unit_of $name] added_area [expr {-[lindex [dict get $before $name] 1]}]
}
foreach entry $resized {
  unit_add [unit_of_cell [lindex $entry 0]] resize_area [lindex $entry 3]
}
puts $report "Growth by unit (area in um2; added area net of removed cells)"
puts $report [format "%-18s %8s %9s %8s %9s %9s %9s %7s" Unit Cells Area Added "Added um2" Resized After Growth]
set unit_names [lsort -unique [lmap key [dict keys $units] {lindex [split $key |] 0}]]
set totals {0 0.0 0 0.0 0.0}
foreach unit [concat $unit_names total] {
  if {$unit eq "total"} {
    set values $totals
  } else {
    set values {}
    foreach field {cells area added added_area resize_area} total $totals {
      set value [expr {[dict exists $units "$unit|$field"] ? [dict get $units "$unit|$field"] : 0}]
      lappend values $value
      lappend next_totals [expr {$total + $value}]
    }
    set totals $next_totals
    set next_totals {}
  }
  lassign $values cells area count added_area resize_area
  set after [expr {$area + $added_area + $resize_area}]
  set growth n/a
  if {$unit ne "no owner" && $area > 0} {
    set growth [format "%6.1f%%" [expr {100.0 * ($after - $area) / $area}]]
  }
  puts $report [format "%-18s %8d %9.1f %8d %9.1f %+9.1f %9.1f %7s" $unit $cells $area $count $added_area $resize_area $after $growth]
}
puts $report ""

set used_kinds [lsearch -all -inline -exact -not [lmap kind $kind_list {
  expr {[llength [dict filter $units key "*|kind $kind"]] > 0 ? $kind : ""}
}] ""]
puts $report "Added area by unit and kind (um2)"
set line [format "%-18s" Unit]
foreach kind $used_kinds {
  append line [format " %12s" $kind]
}
puts $report $line
foreach unit $unit_names {
  set line [format "%-18s" $unit]
  foreach kind $used_kinds {
    set key "$unit|kind $kind"
    append line [format " %12.1f" [expr {[dict exists $units $key] ? [dict get $units $key] : 0.0}]]
  }
  puts $report $line
}
puts $report ""

# Added cells by region
if {[llength $regions] > 0} {
  set region_names [concat [lmap region $regions {lindex $region 0}] outside]
  set region_counts [dict create]
  dict for {name inst} $added {
    set region [region_of $inst]
    dict incr region_counts "[dict get $added_kind $name]|$region"
    dict incr region_counts "all|$region"
    dict set region_counts "area|$region" [expr {([dict exists $region_counts "area|$region"] ? [dict get $region_counts "area|$region"] : 0.0) + [master_area [$inst getMaster] $dbu]}]
  }
  puts $report "Cells by region of the floorplan (added cells by kind, then areas: added, resized, first database's cells kept, second database)"
  set line [format "%-16s" Kind]
  foreach region $region_names {
    append line [format " %9s" $region]
  }
  puts $report $line
  foreach kind [concat $kind_list all] {
    if {![dict exists $region_counts "$kind|[lindex $region_names 0]"] && [llength [dict filter $region_counts key "$kind|*"]] == 0} {
      continue
    }
    set line [format "%-16s" $kind]
    foreach region $region_names {
      set count [expr {[dict exists $region_counts "$kind|$region"] ? [dict get $region_counts "$kind|$region"] : 0}]
      append line [format " %9d" $count]
    }
    puts $report $line
  }

  # Areas where the cells sit in the second database
  set region_areas [dict create]
  proc region_sum {key value} {
    dict set ::region_areas $key [expr {([dict exists $::region_areas $key] ? [dict get $::region_areas $key] : 0.0) + $value}]
  }
  dict for {name entry} $before {
    if {[dict exists $seen $name]} {
      region_sum "first|[region_of [$block findInst $name]]" [lindex $entry 1]
    }
  }
  foreach entry $resized {
    region_sum "resized|[region_of [$block findInst [lindex $entry 0]]]" [lindex $entry 3]
  }
  foreach inst [$block getInsts] {
    if {![excluded [$inst getMaster]]} {
      region_sum "second|[region_of $inst]" [master_area [$inst getMaster] $dbu]
    }
  }
  foreach {row title} {area "added um2" resized "resized um2" first "kept um2" second "second um2"} {
    set line [format "%-16s" $title]
    foreach region $region_names {
      set table [expr {$row eq "area" ? $region_counts : $region_areas}]
      append line [format " %9.1f" [expr {[dict exists $table "$row|$region"] ? [dict get $table "$row|$region"] : 0.0}]]
    }
    puts $report $line
  }
  puts $report ""
}

# Trees by class of the net they serve
puts $report "Added cells by the net they serve (ties aside)"
set classes [lsort -unique [lmap key [dict keys $class_cells] {lindex [split $key |] 0}]]
set line [format "%-20s %7s %9s %9s" Class Roots "SI loads" "Area um2"]
set used_kinds {}
foreach kind $kind_list {
  if {[llength [dict filter $class_cells key "*|$kind"]] > 0} {
    lappend used_kinds $kind
    append line [format " %12s" $kind]
  }
}
puts $report $line
foreach class $classes {
  set line [format "%-20s %7d %9d %9.1f" $class [dict get $class_roots $class] [dict get $class_scan $class] [dict get $class_area $class]]
  foreach kind $used_kinds {
    set count [expr {[dict exists $class_cells "$class|$kind"] ? [dict get $class_cells "$class|$kind"] : 0}]
    append line [format " %12d" $count]
  }
  puts $report $line
}
puts $report ""

set length_names [lmap bound $length_bins {bin_of [expr {min($bound, 1e8)}] $length_bins}]
set load_names [lmap bound $load_bins {bin_of [expr {min($bound, 1e8)}] $load_bins}]
foreach kind $kind_list {
  if {[llength [dict filter $logic_bins key "$kind|*"]] == 0} {
    continue
  }
  puts $report "Logic nets with $kind cells, by loads and by the half perimeter of root and loads (nets / $kind cells)"
  set line [format "%-12s" Loads]
  foreach name $length_names {
    append line [format " %14s" "$name um"]
  }
  puts $report $line
  foreach loads $load_names {
    set line [format "%-12s" $loads]
    foreach length $length_names {
      set key "$kind|$loads|$length"
      set roots [expr {[dict exists $logic_bins "$key|roots"] ? [dict get $logic_bins "$key|roots"] : 0}]
      set cells [expr {[dict exists $logic_bins "$key|cells"] ? [dict get $logic_bins "$key|cells"] : 0}]
      append line [format " %14s" "$roots / $cells"]
    }
    puts $report $line
  }
  puts $report ""
}

if {$report ne "stdout"} {
  close $report
}
