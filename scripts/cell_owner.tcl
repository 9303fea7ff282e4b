# ============================================================================
# cell_owner.tcl  Register or macro that each logic cell feeds
# ============================================================================

# Registers, clock gates and macros own themselves. Each logic cell takes
# the owner of the first register or macro found behind it in its fanout,
# by a backward walk from every register and macro input. Cells that reach
# no register (such as output inverters) take the owner of their driver.
# Returns a dict of instance name to owner name.
proc cell_owners {block} {
  set owner [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      dict set owner [$inst getName] [$inst getName]
      lappend queue $inst
    }
  }
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      set name [dict get $owner [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $owner [$source getName]]} {
          continue
        }
        dict set owner [$source getName] $name
        lappend next $source
      }
    }
    set queue $next
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[dict exists $owner [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [dict exists $owner [[$driver getInst] getName]]} {
          dict set owner [$inst getName] [dict get $owner [[$driver getInst] getName]]
          set changed 1
          break
        }
      }
    }
  }
  return $owner
}

# Region of an owner: the first rule whose expression matches its name,
# else the region of its unit, else the default region
proc owner_region {owner_name} {
  global region_rules region_units region_default
  set region [owner_rule_region $owner_name]
  if {$region ne ""} {
    return $region
  }
  set unit $::design_name
  regexp {^([^./]+)[./]} $owner_name -> unit
  foreach {region units} $region_units {
    if {[lsearch -exact $units $unit] >= 0} {
      return $region
    }
  }
  return $region_default
}

# Region of the first rule that matches an owner, or "" where none does
proc owner_rule_region {owner_name} {
  foreach {region expressions} $::region_rules {
    foreach expression $expressions {
      if {[regexp -- $expression $owner_name]} {
        return $region
      }
    }
  }
  return ""
}
