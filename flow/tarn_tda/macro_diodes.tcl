# Diodes at the partitions' pins and at the event tables' inputs, sourced by the global-route stage

set diode_master [[ord::get_db] findMaster $global_route(diode)]
set diode_gap [expr {round($global_route(diode_gap) * $dbu)}]
set core [$block getCoreArea]
set diodes 0
proc place_diode {prefix x y net} {
  global block core diode_master diodes global_route
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set inst [odb::dbInst_create $block $diode_master "${prefix}_diode_$diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $global_route(diode_pin)] connect $net
  incr diodes
}

# Beside the pin's edge of its macro, above a pin on the upper half and below one on the lower half
proc edge_diode {prefix iterm box} {
  global diode_gap diode_master
  lassign [$iterm getAvgXY] found x y
  if {$y > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {$y + $diode_gap}]
  } else {
    set y [expr {$y - $diode_gap - [$diode_master getHeight]}]
  }
  place_diode $prefix $x $y [$iterm getNet]
}

# partition diodes
# The partitions' abstract has no antenna values, so the router judges no wire into or out of
# them. A diode beside each partition pin covers the gates on both sides of the edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $global_route(partition)} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    edge_diode partition $iterm [$inst getBBox]
  }
}
set partition_diodes $diodes
puts "global_route: $partition_diodes partition diodes"

# event table diodes
# The table's LEF counts up to 14 um2 of its own Metal2 behind an input (69 times the gate area
# on an address pin), which the router's antenna check leaves out. A route that reaches its
# driver only over TopMetal1, across the table's Metal5 straps, then leaves the gate without
# protection below TopMetal1, so every table input gets a diode outside its pin edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $global_route(table)} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    edge_diode table $iterm [$inst getBBox]
  }
}
puts "global_route: [expr {$diodes - $partition_diodes}] event table diodes"
