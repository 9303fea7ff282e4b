# ============================================================================
# scan_swap.tcl  Swap DFFHQN flops for their SDFH scan twins
# ============================================================================

# The kit's scan_replace fails on ASAP7, so each flop is rebuilt by hand.
# SDFHx1 to x3 have the drive and the single QN output of DFFHQNx1 to x3,
# so only SE and SI are new.

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_swap: the design has no connected scan_en port"
}
set scan_enable [$enable_port getNet]

# Flops to swap
set flops {}
set refused {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $cell -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$twin eq "NULL"} {
      lappend refused "[$inst getName] ($cell: SDFHx${drive}_ASAP7_75t_${flavor} is not loaded)"
    } else {
      lappend flops [list $inst $twin]
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    lappend refused "[$inst getName] ($cell has no scan twin)"
  }
}

if {[llength $refused]} {
  puts stderr "scan_swap: [llength $refused] registers cannot be swapped:"
  foreach line [lrange $refused 0 49] { puts stderr "  $line" }
  error "scan_swap: [llength $refused] registers cannot be swapped"
}
if {![llength $flops]} {
  error "scan_swap: the design has no DFFHQN flop to swap"
}

# Rebuild each flop under its own name. SI follows D until the chains are
# stitched after global placement. That keeps the function independent of
# scan_en and adds no die-wide tie net for the placer to pull on.
foreach pair $flops {
  lassign $pair inst twin
  set name     [$inst getName]
  set module   [$inst getModule]
  set status   [$inst getPlacementStatus]
  set orient   [$inst getOrient]
  set location [$inst getLocation]
  set keep     [$inst isDoNotTouch]
  set nets {}
  foreach pin {CLK D QN} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "scan_swap: $name has no net on $pin"
    }
    dict set nets $pin [$term getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  if {$scan eq "NULL"} {
    error "scan_swap: $name could not be created as [$twin getName]"
  }
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan
  }
  $scan setOrient $orient
  $scan setLocation {*}$location
  if {$status ne "NONE"} {
    $scan setPlacementStatus $status
  }
  $scan setDoNotTouch $keep

  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SI] connect [dict get $nets D]
  [$scan findITerm SE] connect $scan_enable
}

puts "scan_swap: [llength $flops] flops swapped to SDFH"
