# tarn_tda macro placement: the four partitions around the spine, the event tables either side of its centre

source $::env(PROJECT_DIR)/flow/common/open.tcl

proc find_instances {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return $found
}

# partitions
# Input pins face the spine, downlink chains at the fronthaul (west) end, uplink at the antenna end.
set die [$block getDieArea]
set partition [[lindex [find_instances $macros(partition)] 0] getMaster]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set margin_x [microns [[$block getCoreArea] xMin]]
set margin_y [microns [[$block getCoreArea] yMin]]
set channel [expr {[microns [$die dx]] - 2 * $partition_width - 2 * $margin_x}]
set spine_bottom [expr {$margin_y + $partition_height}]
set spine_top [expr {[microns [$die dy]] - $margin_y - $partition_height}]
set east_x [expr {$margin_x + $partition_width + $channel}]

set places [list \
  u_chain_dl0 $margin_x $spine_top MX \
  u_chain_dl1 $margin_x $margin_y R0 \
  u_chain_ul0 $east_x $spine_top R180 \
  u_chain_ul1 $east_x $margin_y MY]
foreach {name x y orient} $places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  if {abs([microns [$box xMin]] - $x) > 0.001 || abs([microns [$box yMin]] - $y) > 0.001} {
    error "macros: $name landed at ([microns [$box xMin]], [microns [$box yMin]]), not ($x, $y)"
  }
  puts [format "macros: %s at (%.2f, %.2f) %s" $name $x $y $orient]
}

# pin-free stretch of a partition edge, between its control and output pins, in die coordinates
proc free_stretch {name} {
  set inst [$::block findInst $name]
  set control {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [string match in_* $pin]} continue
    set x [microns [lindex [$iterm getAvgXY] 1]]
    if {[string match out_* $pin]} { lappend outputs $x } else { lappend control $x }
  }
  set control [lsort -real $control]
  set outputs [lsort -real $outputs]
  if {[lindex $outputs 0] > [lindex $control end]} {
    return [list [lindex $control end] [lindex $outputs 0]]
  }
  return [list [lindex $outputs end] [lindex $control 0]]
}

# event tables
# In R0 the table's pins are on its bottom edge. The west table sits on the spine's south edge
# turned MX, the east one on the north edge in R0, so both face the middle of the spine.
set tables [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_instances $macros(table)]]
if {[llength $tables] != 2} {
  error "macros: expected 2 instances of $macros(table), found [llength $tables]"
}
set table_width [microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [microns [[[lindex $tables 0] getMaster] getHeight]]
set centre [expr {[microns [$die dx]] / 2}]
set table_places [list \
  [lindex $tables 0] west $spine_bottom MX u_chain_dl1 \
  [lindex $tables 1] east [expr {$spine_top - $table_height}] R0 u_chain_ul0]

# Each table's inner edge is half the spine centre from the die's centre line, moved outwards
# only as far as the halo to the partition's control pins needs.
foreach {inst side y orient neighbour} $table_places {
  lassign [free_stretch $neighbour] free_west free_east
  if {$side eq "west"} {
    set x [expr {$centre - $macros(spine_centre) / 2 - $table_width}]
    set x [expr {ceil(max($x, $free_west + $macros(halo)) / 0.48) * 0.48}]
  } else {
    set x [expr {$centre + $macros(spine_centre) / 2}]
    set x [expr {floor(min($x, $free_east - $macros(halo) - $table_width) / 0.48) * 0.48}]
  }
  if {$x < $free_west + $macros(halo) || $x + $table_width > $free_east - $macros(halo)} {
    error [format "macros: %s at x %.2f to %.2f leaves the pin-free stretch of %s (%.2f to %.2f)" \
      [$inst getName] $x [expr {$x + $table_width}] $neighbour $free_west $free_east]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "macros: %s at (%.2f, %.2f) %s, beside %s (free %.2f to %.2f)" [$inst getName] $x $y $orient $neighbour $free_west $free_east]
  set inner($side) [expr {$side eq "west" ? $x + $table_width : $x}]
}
puts [format "macros: macro-free spine centre %.2f um" [expr {$inner(east) - $inner(west)}]]

# keep-outs
# The partitions keep only a narrow one, so that the top's registers can sit at their pins.
source $::env(PROJECT_DIR)/flow/common/rows.tcl
set keep_outs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $macros(partition)} { lappend keep_outs $inst $macros(partition_halo) }
  if {$master eq $macros(table)} { lappend keep_outs $inst $macros(halo) }
}
cut_rows_around $keep_outs

# pin bands
# Each table's pin edge takes about a hundred nets from the sequencer, with a diode beside each
# input. Cells placed in the rows along it (run V11) had their nets taken 7 to 13 times their length
# round the full routing cells there, so a soft blockage keeps the placer's cells a band's depth
# beyond the halo. Being soft, it lets the diodes and repair buffers that later stages add sit at
# the pins. The west table's pins face north (MX), the east one's south (R0).
set halo [dbu $macros(halo)]
set band [dbu [expr {$macros(halo) + $macros(pin_band)}]]
foreach inst $tables {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + $band}]
  } else {
    set y0 [expr {[$box yMin] - $band}]
    set y1 [$box yMin]
  }
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] $y0 [expr {[$box xMax] + $halo}] $y1]
  $blockage setSoft
  puts [format "macros: no cell within %.1f um of the pin edge of %s" [microns [expr {$y1 - $y0}]] [$inst getName]]
}

write_db $::env(OUTPUT)
