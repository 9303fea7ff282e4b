# ============================================================================
# capture_placement.tcl  Unpacker registers held during global placement
# ============================================================================

# Sourced by 5_gpl.tcl. Each register of a listed group gets a start place
# and is FIRM while global placement runs, then PLACED again, so repair and
# legalization may still move it. Without this the capture stages went to
# the south-west corner and the frame buffer's read data crossed the die
# (runs/capture_placement.rst).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_pitch 0.27
set column_pitch 1.62

# Register of bit N of an unpacker group
proc capture_registers {block group} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_rx_unpacker\\.${group}\\\\\\\[(\\d+)\\\\\\\]_reg\$" [$inst getName] -> bit]} {
      lappend registers $bit $inst
    }
  }
  if {[llength $registers] == 0} {
    error "capture placement: no register of $group"
  }
  return $registers
}

# Columns beside the read pins of the even bank, bits 0 to 255 at its low
# macro and 256 to 511 at its high macro, four bits a row
set pin_start {}
foreach macro {u_rx_writer.u_bank_even.u_low u_rx_writer.u_bank_even.u_high} {
  set iterm [[$block findInst $macro] findITerm "rd_out\[0\]"]
  lappend pin_start [[$iterm getBBox] yMin]
}
set held_registers {}
foreach {group first_column} $capture_columns {
  foreach {bit inst} [capture_registers $block $group] {
    set x [expr {$capture_channel_x + ($first_column + $bit % 4) * $column_pitch}]
    set y [expr {[lindex $pin_start [expr {$bit / 256}]] + (($bit % 256) / 4) * round($row_pitch * $dbu)}]
    $inst setLocation [expr {round($x * $dbu)}] $y
    $inst setPlacementStatus FIRM
    lappend held_registers $inst
  }
}

# Boxes in die coordinates, bits in columns spread over the box
foreach {group box} $capture_boxes {
  lassign $box x0 y0 x1 y1
  set rows [expr {int(($y1 - $y0) / $row_pitch)}]
  set columns [expr {511 / $rows + 1}]
  set pitch [expr {max($column_pitch, ($x1 - $x0) / $columns)}]
  foreach {bit inst} [capture_registers $block $group] {
    set x [expr {$x0 + ($bit / $rows) * $pitch}]
    set y [expr {$y0 + ($bit % $rows) * $row_pitch}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend held_registers $inst
  }
}
puts "Capture placement: [llength $held_registers] registers held"
