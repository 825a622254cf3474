# Shared tie cells, one for each group of nearby tied pins

# Collects every pin tied by TIE (cell/pin), removes the ties that drive them and gives each group
# of up to max_loads pins, within a bounding box of max_span um (half perimeter), a tie of its own
# at the group's centroid, named NAME_N on net NAME_net_N. A pin on a macro counts as macro_loads
# loads, for a stage that later adds a diode beside each macro input. Spare and dont_touch cells
# keep their ties, and a tie on a port, a second driver or a dont_touch net is left as it is.
proc share_ties {tie name max_loads max_span {macro_loads 1}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [split $tie /] master_name pin_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$master findMTerm $pin_name] eq "NULL"} {
    error "share_ties: no cell $tie"
  }
  if {$macro_loads > $max_loads} {
    error "share_ties: a macro pin counts $macro_loads loads, over the limit of $max_loads"
  }
  set span [expr {round($max_span * $dbu)}]

  # tied pins
  set ties_before 0
  set kept 0
  set old_ties {}
  set old_nets {}
  set pins {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master || [string match spare_* [$inst getName]]} continue
    incr ties_before
    set output [$inst findITerm $pin_name]
    set net [$output getNet]
    set loads {}
    set keep [$inst isDoNotTouch]
    set staying 0
    if {$net ne "NULL"} {
      if {[$net isDoNotTouch] || [llength [$net getBTerms]]} {
        set keep 1
      }
      foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        if {[$iterm isOutputSignal]} {
          set keep 1
        } elseif {[string match spare_* [[$iterm getInst] getName]] || [[$iterm getInst] isDoNotTouch]} {
          incr staying
        } else {
          lappend loads $iterm
        }
      }
    }
    if {$keep} {
      incr kept
      continue
    }
    if {$staying} {
      incr kept
    } else {
      lappend old_ties $inst
      if {$net ne "NULL"} {
        lappend old_nets $net
      }
    }
    foreach iterm $loads {
      set load [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$load getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set weight [expr {[[$load getMaster] isBlock] ? $macro_loads : 1}]
      lappend pins [list "[$load getName]/[[$iterm getMTerm] getName]" $x $y $weight $iterm]
    }
  }

  # old ties off
  foreach pin $pins {
    [lindex $pin 4] disconnect
  }
  foreach inst $old_ties {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }

  # Pins are taken west to east. Each free pin starts a group and adds its nearest free
  # neighbours while the box stays within the span. Any such neighbour lies in the seed's bin
  # or the eight around it.
  set pins [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 0 $pins]]]
  set count [llength $pins]
  array set bins {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pins $i] key x y
    lappend bins([expr {$x / $span}],[expr {$y / $span}]) $i
    set free($i) 1
  }
  set groups {}
  for {set seed 0} {$seed < $count} {incr seed} {
    if {!$free($seed)} continue
    lassign [lindex $pins $seed] key seed_x seed_y weight
    set free($seed) 0
    set group [list $seed]
    set x0 $seed_x
    set x1 $seed_x
    set y0 $seed_y
    set y1 $seed_y
    set bin_x [expr {$seed_x / $span}]
    set bin_y [expr {$seed_y / $span}]
    set candidates {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set bin [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
        if {![info exists bins($bin)]} continue
        foreach i $bins($bin) {
          if {!$free($i)} continue
          lassign [lindex $pins $i] key x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= $span} {
            lappend candidates [list $i $distance]
          }
        }
      }
    }
    foreach candidate [lsort -integer -index 1 [lsort -integer -index 0 $candidates]] {
      if {$weight >= $max_loads} break
      set i [lindex $candidate 0]
      lassign [lindex $pins $i] key x y pin_weight
      if {$weight + $pin_weight > $max_loads} continue
      set nx0 [expr {min($x0, $x)}]
      set nx1 [expr {max($x1, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 + $ny1 - $ny0 > $span} continue
      lassign [list $nx0 $nx1 $ny0 $ny1] x0 x1 y0 y1
      lappend group $i
      incr weight $pin_weight
      set free($i) 0
    }
    lappend groups [list $group $weight [expr {$x1 - $x0 + $y1 - $y0}]]
  }

  # one tie for each group, at its centroid
  # A centroid on a macro pin edge would lie inside the macro, so it moves out past the
  # nearest edge, and legalization later in the stage finds the tie a site.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set index 0
  set largest 0
  set longest 0
  set longest_net "no group"
  foreach entry $groups {
    lassign $entry group weight group_span
    set sum_x 0
    set sum_y 0
    foreach i $group {
      incr sum_x [lindex $pins $i 1]
      incr sum_y [lindex $pins $i 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    foreach box $macros {
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set moves [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $width}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $width}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $height}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $height}]]]
      set nearest [lindex [lsort -integer -stride 2 -index 0 $moves] 1]
      lassign $nearest x y
    }
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]

    if {[$block findInst ${name}_$index] ne "NULL" || [$block findNet ${name}_net_$index] ne "NULL"} {
      error "share_ties: ${name}_$index or ${name}_net_$index exists already"
    }
    set inst [odb::dbInst_create $block $master ${name}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net_$index]
    [$inst findITerm $pin_name] connect $net
    foreach i $group {
      [lindex $pins $i 4] connect $net
    }

    set largest [expr {max($largest, $weight)}]
    if {$group_span > $longest || $index == 0} {
      set longest $group_span
      set longest_net "${name}_net_$index, [llength $group] pins"
    }
    incr index
  }

  puts [format "share_ties: %s %d ties before, %d after (%d kept), %d pins, largest group %d loads, longest span %.1f um (%s)" \
    $tie $ties_before [expr {$index + $kept}] $kept $count $largest [expr {double($longest) / $dbu}] $longest_net]
}
