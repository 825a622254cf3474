# Diodes beside macro pins, for the level scripts that the global-route stage sources after hold
# repair (flow/<level>/macro_diodes.tcl)
#   place_diode PREFIX X Y NET     a diode at (X, Y) in the core, on NET
#   edge_diode PREFIX ITERM BOX    a diode outside the edge of BOX that ITERM lies on
# Detailed placement afterwards legalizes them.

set ::diode_master [[ord::get_db] findMaster $global_route(diode)]
if {$::diode_master eq "NULL"} {
  error "diodes: no master $global_route(diode)"
}
set ::diode_pin $global_route(diode_pin)
set ::diode_gap [expr {round($global_route(diode_gap) * $dbu)}]
set ::diode_core [$block getCoreArea]
set ::diodes 0

proc place_diode {prefix x y net} {
  set block [ord::get_db_block]
  set x [expr {min(max($x, [$::diode_core xMin]), [$::diode_core xMax] - [$::diode_master getWidth])}]
  set y [expr {min(max($y, [$::diode_core yMin]), [$::diode_core yMax] - [$::diode_master getHeight])}]
  set inst [odb::dbInst_create $block $::diode_master "${prefix}_diode_$::diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $::diode_pin] connect $net
  incr ::diodes
}

# Beside the pin's edge of its macro, above a pin on the upper half and below one on the lower half
proc edge_diode {prefix iterm box} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "diodes: no position for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {$y > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {$y + $::diode_gap}]
  } else {
    set y [expr {$y - $::diode_gap - [$::diode_master getHeight]}]
  }
  place_diode $prefix $x $y [$iterm getNet]
}

# Whether a net is driven by a tie cell (its diffusion then sits on the net at Metal1)
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      return 1
    }
  }
  return 0
}
