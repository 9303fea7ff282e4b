# ============================================================================
# views_layout.tcl  Netlists, abstract LEF and parasitics of a routed block
# ============================================================================

source [file dirname [info script]]/config.tcl

set view_dir $::env(VIEW_DIR)
read_db $::env(VIEW_DB)/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no signal pins, so only the netlist with
# supply pins, which LVS reads, keeps them.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $view_dir/ctb.v
write_verilog -include_pwr_gnd $view_dir/ctb_power.v

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc lef_rect {box} {
  return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

set die [$block getDieArea]
set lef [open $view_dir/ctb.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO ctb"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN ctb 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

# Signal pins from the block terminals
set supply_nets {}
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$term getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
    continue
  }
  puts $lef "  PIN [$term getName]"
  puts $lef "    DIRECTION [$term getIoType] ;"
  puts $lef "    USE [expr {[$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}] ;"
  foreach pin [$term getBPins] {
    puts $lef "    PORT"
    foreach box [$pin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [lef_rect $box]"
    }
    puts $lef "    END"
  }
  puts $lef "  END [$term getName]"
}

# Supply pins: every strap of the net on M8 and M9, where the chip's grid
# lands, whether or not the database made it a terminal shape
foreach name [lsort -unique [lmap net $supply_nets {$net getName}]] {
  set net [$block findNet $name]
  puts $lef "  PIN [$net getName]"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [$net getSigType] ;"
  puts $lef "    PORT"
  foreach layer {M8 M9} {
    puts $lef "      LAYER $layer ;"
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          puts $lef "        [lef_rect $box]"
        }
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END [$net getName]"
}

# Signals route on M1 to M7 over the whole outline, so those layers and
# the vias between them are obstructed there. M8 and M9 carry only the
# supply pins.
puts $lef "  OBS"
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      [lef_rect $die]"
}
puts $lef "  END"
puts $lef "END ctb\n\nEND LIBRARY"
close $lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one extraction serves every
# corner. The layer RC script sets the via resistances that it reads, in
# the units of the kit's Liberty.
foreach lib [dict get $corner_libs SS] {
  read_liberty $lib
}
source $::env(VIEW_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $view_dir/ctb_SS.spef
file copy -force $view_dir/ctb_SS.spef $view_dir/ctb_TT.spef
file copy -force $view_dir/ctb_SS.spef $view_dir/ctb_FF.spef
