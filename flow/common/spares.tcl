# Spare cells for metal-only ECOs, placed in clusters on a grid after global placement
# Every spare is named spare_*, its inputs tied low and its output left open. Each cluster also
# holds a tie-high with its output open, for the reset of an ECO register. The cells are FIRM,
# so that no later legalization moves them, and gates and ties are dont_touch, so that no repair
# resizes or removes them. Flops stay free for the tree builder. Their clock pins are tied as well,
# so they draw no clock power and are on no scan chain.

source $::env(PROJECT_DIR)/flow/common/open.tcl

set db [ord::get_db]
set core [$block getCoreArea]

# cluster area
# Clusters sit on an even grid over the core, or over the spine at the top, column by column. The partition keeps clear of the input pin band on its north edge, where the input diodes sit.
# The top keeps to the spine between the partitions, clear of the bands at their pins, so that no
# spare lands in a channel.
set area_x0 [$core xMin]
set area_x1 [$core xMax]
set area_y0 [$core yMin]
set area_y1 [expr {[$core yMax] - [dbu $spares(north_band)]}]
set grid_y0 [$core yMin]
set grid_y1 [$core yMax]
set keep_outs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq $spares(partition)} {
    set pin_band [dbu $spares(partition_band)]
    if {[$box yMax] <= ([$core yMin] + [$core yMax]) / 2} {
      set grid_y0 [expr {max($grid_y0, [$box yMax])}]
      set area_y0 [expr {max($area_y0, [$box yMax] + $pin_band)}]
    } else {
      set grid_y1 [expr {min($grid_y1, [$box yMin])}]
      set area_y1 [expr {min($area_y1, [$box yMin] - $pin_band)}]
    }
    continue
  }
  set grow [dbu $spares(macro_clearance)]
  lappend keep_outs [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# cells of one cluster, in rows of about equal width
set kinds {}
set inputs 0
set cluster_width 0
foreach {name count} $spares(cells) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend kinds $master
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr inputs $count
    }
  }
}
lassign [split $spares(tie) /] tie_name tie_pin
set tie_master [$db findMaster $tie_name]
set ties [expr {($inputs + $spares(tie_fanout) - 1) / $spares(tie_fanout)}]
for {set i 0} {$i < $ties} {incr i} {
  lappend kinds $tie_master
}
lassign [split $spares(tie_high) /] tie_high_name tie_high_pin
set tie_high_master [$db findMaster $tie_high_name]
if {$tie_high_master eq "NULL" || [$tie_high_master findMTerm $tie_high_pin] eq "NULL"} {
  error "spares: no cell $spares(tie_high)"
}
lappend kinds $tie_high_master
foreach master $kinds {
  incr cluster_width [$master getWidth]
}
set row_height [[lindex $kinds 0] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set box_height [expr {$spares(cluster_rows) * $row_height}]

# The narrowest box in which the cells, packed in order, fill no more than the cluster's rows
proc packed_rows {width} {
  set rows 1
  set used 0
  foreach master $::kinds {
    if {$used + [$master getWidth] > $width} {
      incr rows
      set used 0
    }
    incr used [$master getWidth]
  }
  return $rows
}
set row_width [expr {(($cluster_width / $spares(cluster_rows) + $site_width - 1) / $site_width) * $site_width}]
while {[packed_rows $row_width] > $spares(cluster_rows)} {
  incr row_width $site_width
}

proc overlaps_keep_out {x0 y0 x1 y1} {
  foreach box $::keep_outs {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# The row that starts at this height and spans the cluster, or NULL
proc row_at {x0 x1 y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return NULL
}

# The cluster's lower-left corner on the row grid nearest to a point, clear of every keep-out
# A point inside a keep-out moves to the nearest free place, searched in steps of one row.
proc cluster_corner {x y} {
  global area_x0 area_x1 area_y0 area_y1 row_width box_height row_height site_width
  set origin [[$::block getCoreArea] yMin]
  set best {}
  for {set step 0} {$step < 200 && ![llength $best]} {incr step} {
    set reach [expr {$step * $row_height}]
    foreach dx [list 0 -$reach $reach] {
      foreach dy [list 0 -$reach $reach] {
        if {max(abs($dx), abs($dy)) != $reach} continue
        set x0 [expr {$x + $dx - $row_width / 2}]
        set y0 [expr {$y + $dy - $box_height / 2}]
        set x0 [expr {$area_x0 + (($x0 - $area_x0) / $site_width) * $site_width}]
        set y0 [expr {$origin + (($y0 - $origin) / $row_height) * $row_height}]
        set x1 [expr {$x0 + $row_width}]
        set y1 [expr {$y0 + $box_height}]
        if {$x0 < $area_x0 || $x1 > $area_x1 || $y0 < $area_y0 || $y1 > $area_y1} continue
        if {[overlaps_keep_out $x0 $y0 $x1 $y1]} continue
        set fits 1
        for {set row 0} {$row < $::spares(cluster_rows)} {incr row} {
          if {[row_at $x0 $x1 [expr {$y0 + $row * $row_height}]] eq "NULL"} {
            set fits 0
          }
        }
        if {$fits} {
          set best [list $x0 $y0]
          break
        }
      }
      if {[llength $best]} break
    }
  }
  if {![llength $best]} {
    error [format "spares: no free place near (%.1f, %.1f)" [microns $x] [microns $y]]
  }
  return $best
}

# clusters
set list_file [open $::env(BUILD_DIR)/spares.csv w]
puts $list_file "instance,cell,x,y,orient,cluster"
set columns $spares(columns)
set rows $spares(rows)
set cluster 0
set held {}
set held_nets {}
set macro_keep_outs $keep_outs
for {set column 0} {$column < $columns} {incr column} {
  set centre_x [expr {round($area_x0 + ($column + 0.5) * ($area_x1 - $area_x0) / $columns)}]

  # A macro at the foot or the head of the column shortens it, and its rows spread over the rest.
  set column_y0 $grid_y0
  set column_y1 $grid_y1
  foreach box $macro_keep_outs {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $centre_x + $row_width / 2 || $bx1 <= $centre_x - $row_width / 2} continue
    if {$by0 <= $grid_y0 + [dbu $spares(macro_clearance)]} {
      set column_y0 [expr {max($column_y0, $by1)}]
    }
    if {$by1 >= $grid_y1 - [dbu $spares(macro_clearance)]} {
      set column_y1 [expr {min($column_y1, $by0)}]
    }
  }
  for {set row 0} {$row < $rows} {incr row} {
    set centre_y [expr {round($column_y0 + ($row + 0.5) * ($column_y1 - $column_y0) / $rows)}]
    lassign [cluster_corner $centre_x $centre_y] x0 y0
    lappend keep_outs [list $x0 $y0 [expr {$x0 + $row_width}] [expr {$y0 + $box_height}]]

    # cells row by row, ties last
    set tie_nets {}
    for {set i 0} {$i < $ties} {incr i} {
      lappend tie_nets [odb::dbNet_create $block "spare_${cluster}_tie_net_$i"]
    }
    set x $x0
    set y $y0
    set used [dict create]
    set pin 0
    set index 0
    foreach master $kinds {
      if {$x + [$master getWidth] > $x0 + $row_width} {
        set x $x0
        incr y $row_height
      }
      set kind [string map {sg13g2_ ""} [$master getName]]
      dict incr used $kind
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_[dict get $used $kind]"]
      $inst setOrient [[row_at $x [expr {$x + [$master getWidth]}] $y] getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {$master eq $tie_master} {
        [$inst findITerm $tie_pin] connect [lindex $tie_nets $index]
        incr index
        lappend held $inst
      } elseif {$master eq $tie_high_master} {
        lappend held $inst
      } else {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
          $iterm connect [lindex $tie_nets [expr {$pin / $spares(tie_fanout)}]]
          incr pin
        }
        if {![regexp {^sg13g2_s?df} [$master getName]]} {
          lappend held $inst
        }
      }
      puts $list_file [format "%s,%s,%.2f,%.2f,%s,%d" [$inst getName] [$master getName] \
        [microns $x] [microns $y] [$inst getOrient] $cluster]
      incr x [$master getWidth]
    }
    lappend held_nets {*}$tie_nets
    puts [format "spares: cluster %d at (%.1f, %.1f), %d cells" $cluster [microns $x0] [microns $y0] [llength $kinds]]
    incr cluster
  }
}
close $list_file
puts "spares: $cluster clusters of [llength $kinds] cells, $ties tie-lows and a tie-high each, [format %.1f [expr {[microns $row_width] * [microns $box_height]}]] um2 boxes"

# Supplies are connected first, since global_connect skips dont_touch cells.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

write_db $::env(OUTPUT)
