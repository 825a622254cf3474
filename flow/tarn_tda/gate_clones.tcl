# Clock gates split where their registers lie in groups far apart along the spine
#
# The placer puts a gated register next to its data, which for a few enables is at both ends of
# the spine. One gate then clocks registers up to 1.3 mm apart, and the tree builder's leaf that
# reaches the far ones is late by a nanosecond or more. Each group of registers more than
# $gap um from the next one along the die gets a copy of the gate with the same clock, enable and
# test inputs, placed at the group's centre; the tree stage legalizes it.

proc split_clock_gates {block pattern gap} {
  set copies 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match $pattern [$master getName]]} continue
    set output ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq ""} continue
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend sinks [list $x $y $iterm]
    }
    set sinks [lsort -integer -index 0 $sinks]
    # groups along x, cut at every gap wider than the limit
    set groups {}
    set group [list [lindex $sinks 0]]
    foreach sink [lrange $sinks 1 end] {
      if {[lindex $sink 0] - [lindex $group end 0] > [dbu $gap]} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
    }
    lappend groups $group
    if {[llength $groups] < 2} continue
    # The gate keeps the group nearest to it.
    lassign [$gate getLocation] gate_x gate_y
    set keep 0
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set distance [expr {min(abs($gate_x - [lindex $groups $i 0 0]), abs($gate_x - [lindex $groups $i end 0]))}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set keep $i
      }
    }
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i == $keep} continue
      set group [lindex $groups $i]
      set name "[$gate getName]_split$i"
      set copy [odb::dbInst_create $block $master $name]
      foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_split$i"]
      $copy_net setSigType [$net getSigType]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      puts [format "gate_clones: %s copied as %s for %d registers at x %.0f to %.0f um" [$gate getName] $name \
        [llength $group] [microns [lindex $group 0 0]] [microns [lindex $group end 0]]]
      incr copies
    }
  }
  return $copies
}
