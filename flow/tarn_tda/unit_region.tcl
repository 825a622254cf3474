# A unit held to a region of the spine during global placement
#
# The synthesized netlist is flat, so only a unit's registers keep its name. The unit's cells are
# its registers and the gates whose every load is one of them or another such gate: the fan-in
# cones that nothing else reads. The region is exclusive while the placer runs and is removed
# after it, so that repair and legalization later treat the unit's cells like any other.

# Registers and clock gates
proc is_sequential {master} {
  return [regexp {^sg13g2_(s?dfr|s?dll|dlh|dfe|sdf|lgcp|slgcp)} [$master getName]]
}

# The unit's registers and the gates that only they read
proc unit_cells {block pattern} {
  set registers {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[is_sequential $master]} {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        set inside([$inst getId]) 1
      }
      continue
    }
    # loads of the gate's outputs; a gate that drives a port or nothing is not the unit's
    set loads {}
    set own 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getBTerms]]} { set own 0 }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads [[$load getInst] getId] }
      }
    }
    if {$own && [llength $loads]} {
      set candidate([$inst getId]) $inst
      set gate_loads([$inst getId]) $loads
    }
  }
  # Drop every candidate with a load outside the unit until none is left.
  set changed 1
  while {$changed} {
    set changed 0
    foreach id [array names candidate] {
      foreach load $gate_loads($id) {
        if {![info exists candidate($load)] && ![info exists inside($load)]} {
          unset candidate($id)
          set changed 1
          break
        }
      }
    }
  }
  foreach id [array names candidate] {
    lappend gates $candidate($id)
  }
  return [concat $registers $gates]
}

# Holds the cells in an exclusive region of the given box, in microns; returns the region.
proc hold_unit {block name cells box} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block ${name}_region]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region ${name}_group]
  foreach inst $cells {
    $group addInst $inst
  }
  return $region
}

# Removes a region and its group after placement.
proc release_unit {region} {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
