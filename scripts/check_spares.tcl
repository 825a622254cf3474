# Spare set of one level against the design plan's figures
# Run by check_spares.sh LEVEL DATABASE LIST [USED]. Every failed item is printed, and the exit code is 1.

set level $::env(LEVEL)
read_db $::env(DATABASE)
set block [ord::get_db_block]
# A derivative level (tda_chain_1k) keeps the plan of the module that it builds.
set module [$block getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc item {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# targets
# One cluster's cells, the number of clusters, the largest distance from a row to a cluster's
# centre, and the share of the level's own cell area, from the design plan (Spare cells).
set plan(tda_chain,cells) {
  sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1 sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_buf_1 1 sg13g2_buf_4 1
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_xnor2_1 1 sg13g2_tielo 5 sg13g2_tiehi 1
}
set plan(tda_chain,clusters) 24
set plan(tda_chain,distance) 150.0
set plan(tarn_tda,cells) {
  sg13g2_sdfrbpq_1 1 sg13g2_inv_1 1 sg13g2_inv_4 1 sg13g2_buf_1 1 sg13g2_buf_4 1
  sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_xnor2_1 1 sg13g2_tielo 4 sg13g2_tiehi 1
}
set plan(tarn_tda,clusters) 28
set plan(tarn_tda,distance) 120.0
set share_low 0.015
set share_high 0.025
set tie_fanout 8
set clock_reach 60.0
set leaf_sinks 7
# keep-outs: the SRAM halo and the band of the input diodes at the partition's north edge; at the
# top the tables' halo, the channels beside the partitions and the bands at their pins
set halo(tda_chain) 12.0
set halo(tarn_tda) 12.0
set north_band(tda_chain) 20.0
set north_band(tarn_tda) 0.0
set partition_band 15.0
set partition_master tda_chain

# spares spent by a metal-only ECO: still in place, but connected
# USED is the stage's used-spare list (a .csv file) or the names themselves.
set used {}
if {[info exists ::env(USED)] && [string match *.csv $::env(USED)]} {
  if {![file exists $::env(USED)]} {
    puts "FAIL  no used-spare list $::env(USED)"
    exit 1
  }
  set handle [open $::env(USED)]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "instance,*" $line] || $line eq ""} continue
    if {![regexp {^(spare_\d+_\w+),} $line -> name]} {
      puts "FAIL  used-spare list line '$line'"
      exit 1
    }
    lappend used $name
  }
  close $handle
  if {![llength $used]} {
    puts "FAIL  used-spare list $::env(USED) names no spare"
    exit 1
  }
} elseif {[info exists ::env(USED)] && $::env(USED) ne ""} {
  set used [lsearch -all -inline -not -exact [split $::env(USED) ", "] ""]
}

# the list written when the spares were created
if {![file exists $::env(LIST)]} {
  puts "FAIL  no spare list $::env(LIST)"
  exit 1
}
set handle [open $::env(LIST)]
set header "#"
while {[string match "#*" $header] && [gets $handle header] >= 0} {}
if {$header ne "instance,cell,x,y,orient,cluster"} {
  puts "FAIL  spare list header '$header'"
  exit 1
}
set listed [dict create]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    puts "FAIL  spare list line '$line'"
    exit 1
  }
  dict set listed [lindex $fields 0] [lrange $fields 1 end]
}
close $handle

# spares in the database
set spares {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# count and area by kind
set kinds [dict create]
set spare_area 0.0
set clusters [dict create]
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict update kinds [$master getName] entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
    set entry [list [incr count] [expr {$sum + $area}]]
  }
  set spare_area [expr {$spare_area + $area}]
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    item 0 "spare [$inst getName] has no cluster number"
    continue
  }
  dict lappend clusters $cluster $inst
}
puts [format "%-20s %6s %10s" kind count "area um2"]
foreach kind [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $kind] count sum
  puts [format "%-20s %6d %10.1f" $kind $count $sum]
}
puts [format "%-20s %6d %10.1f" total [llength $spares] $spare_area]

# clusters against the plan
set plan_cells [dict create {*}$plan($module,cells)]
set short {}
dict for {cluster insts} $clusters {
  set found [dict create]
  foreach inst $insts {
    dict incr found [[$inst getMaster] getName]
  }
  dict for {cell count} $plan_cells {
    set have [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}]
    if {$have != $count} {
      lappend short "cluster $cluster $cell $have of $count"
    }
  }
}
item [expr {[dict size $clusters] == $plan($module,clusters)}] \
  "[dict size $clusters] clusters (plan $plan($module,clusters))"
item [expr {![llength $short]}] "every cluster holds the plan's cells[expr {[llength $short] ? ": [lrange $short 0 4]" : ""}]"
set share [expr {$spare_area / $cell_area}]
item [expr {$share >= $share_low && $share <= $share_high}] [format "spare area %.0f um2, %.2f%% of the %.0f um2 of other cells (plan %.1f%% to %.1f%%)" \
  $spare_area [expr {100 * $share}] $cell_area [expr {100 * $share_low}] [expr {100 * $share_high}]]

# keep-out zones
set core [$block getCoreArea]
set zones {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq $partition_master} {
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set grow [expr {round($partition_band * $dbu)}]
  } else {
    set grow [expr {round($halo($module) * $dbu)}]
  }
  lappend zones [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
set band_y [expr {[$core yMax] - round($north_band($module) * $dbu)}]

# A channel is any place beside a partition, at the height of one.
proc in_channel {y} {
  foreach box $::partitions {
    if {$y >= [lindex $box 1] && $y <= [lindex $box 3]} {
      return 1
    }
  }
  return 0
}
set misplaced {}
foreach inst $spares {
  set box [$inst getBBox]
  set inside 0
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set inside 1
    }
  }
  if {$inside || [$box yMax] > $band_y || [in_channel [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    lappend misplaced [$inst getName]
  }
}
item [expr {![llength $misplaced]}] "no spare in a halo, a channel or a pin band ([llength $misplaced] are[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"

# distance from the rows to the nearest cluster
# Every row is sampled at its centre line every 4.8 um, outside the channels. The distance is the
# straight line to a cluster's centre, the mean of its cells' centres.
set centres {}
dict for {cluster insts} $clusters {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
set step [expr {round(4.8 * $dbu)}]
set worst 0.0
set worst_point {}
set samples 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[in_channel $y]} continue
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set nearest inf
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    incr samples
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}
item [expr {$samples > 0 && [llength $centres] > 0 && [microns $worst] <= $plan($module,distance)}] \
  [format "worst distance from a row to a cluster %.1f um at (%.1f, %.1f), %d points (plan %.0f um)" \
  [microns $worst] [microns [lindex $worst_point 0]] [microns [lindex $worst_point 1]] $samples $plan($module,distance)]

# after an ECO, the distance to a cluster that still has a free flop, and to one with free gates
if {[llength $used]} {
  foreach kind {flop gates} {
    set free_centres {}
    set index 0
    dict for {cluster insts} $clusters {
      set free 0
      foreach inst $insts {
        set flop [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
        set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
        if {[$inst getName] ni $used && !$tie && ($kind eq "flop" ? $flop : !$flop)} {
          set free 1
        }
      }
      if {$free} {
        lappend free_centres [lindex $centres $index]
      }
      incr index
    }
    set worst_free 0.0
    set worst_free_point {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[in_channel $y]} continue
      for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        set nearest inf
        foreach centre $free_centres {
          set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
          if {$distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $worst_free} {
          set worst_free $nearest
          set worst_free_point [list $x $y]
        }
      }
    }
    if {![llength $free_centres]} {
      item 0 "no cluster has a free [expr {$kind eq "flop" ? "flop" : "gate"}] left"
      continue
    }
    puts [format "note  worst distance from a row to a cluster with a free %s %.1f um at (%.1f, %.1f), %d of %d clusters" \
      [expr {$kind eq "flop" ? "flop" : "gate"}] [microns $worst_free] [microns [lindex $worst_free_point 0]] \
      [microns [lindex $worst_free_point 1]] [llength $free_centres] [dict size $clusters]]
  }
}

# connections
# Each input of an unused spare is on a net that only a spare tie drives, and each output is open.
set open_inputs {}
set untied {}
set driven_outputs {}
set fanout_over {}
set touchable {}
foreach inst $spares {
  set name [$inst getName]
  set master [$inst getMaster]
  set tie [string match sg13g2_tie* [$master getName]]
  set flop [regexp {^sg13g2_s?df} [$master getName]]
  if {!$flop && ![$inst isDoNotTouch] && $name ni $used} {
    lappend touchable $name
  }
  if {$name in $used} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin "$name/[$mterm getName]"
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend open_inputs $pin
        continue
      }
      set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
      if {[llength $drivers] != 1 || ![string match spare_* [[lindex $drivers 0] getName]] ||
          ![string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]] || [llength [$net getBTerms]]} {
        lappend untied $pin
      }
    } elseif {$tie} {
      if {$net eq "NULL"} continue
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads > $tie_fanout} {
        lappend fanout_over "$pin $loads"
      }
      foreach term [$net getITerms] {
        if {![string match spare_* [[$term getInst] getName]]} {
          lappend untied "$pin drives [[$term getInst] getName]"
        }
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      lappend driven_outputs $pin
    }
  }
}
item [expr {![llength $open_inputs]}] "every spare input connected ([llength $open_inputs] open[expr {[llength $open_inputs] ? ": [lrange $open_inputs 0 4]" : ""}])"
item [expr {![llength $untied]}] "every spare input on a spare tie, no tie used outside the set ([llength $untied] not[expr {[llength $untied] ? ": [lrange $untied 0 4]" : ""}])"
item [expr {![llength $driven_outputs]}] "every spare output open ([llength $driven_outputs] connected[expr {[llength $driven_outputs] ? ": [lrange $driven_outputs 0 4]" : ""}])"
item [expr {![llength $fanout_over]}] "no tie drives more than $tie_fanout pins[expr {[llength $fanout_over] ? ": [lrange $fanout_over 0 4]" : ""}]"
item [expr {![llength $touchable]}] "every spare gate and tie dont_touch ([llength $touchable] not)"

# clock reach
# A spare flop's clock pin is tied, so an ECO joins it by metal to a leaf net of the tree. The
# distance is from its clock pin to the nearest register clock pin on a clock net.
set leaf_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaf_pins [list $x $y]
    }
  }
}
set reach 0.0
set reach_flop ""
foreach inst $spares {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [$inst getName] in $used} continue
  lassign [[$inst findITerm CLK] getAvgXY] found fx fy
  set nearest inf
  foreach pin $leaf_pins {
    set distance [expr {hypot($fx - [lindex $pin 0], $fy - [lindex $pin 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $reach} {
    set reach $nearest
    set reach_flop [$inst getName]
  }
}
item [expr {[llength $leaf_pins] > 0 && [microns $reach] <= $clock_reach}] \
  [format "every spare flop within %.0f um of a register clock pin on a clock net (worst %.1f um, %s)" $clock_reach [microns $reach] $reach_flop]

# tie-high of each cluster
set tie_highs [dict create]
set lacking {}
dict for {cluster insts} $clusters {
  set found [lmap inst $insts {expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    lappend lacking "cluster $cluster has [llength $found]"
    continue
  }
  dict set tie_highs $cluster [lindex $found 0]
}
item [expr {[dict size $clusters] > 0 && ![llength $lacking]}] \
  "every cluster has one tie-high of its own ([llength $lacking] not[expr {[llength $lacking] ? ": [lrange $lacking 0 4]" : ""}])"

# leaves with a free slot
# A leaf is a clock net driven by a buffer whose loads are all register clock pins, input diodes
# or the tree builder's dummy loads (clkload*). The tree stage leaves such a leaf beside each spare
# flop, at times with only a dummy load. One with at most 7 loads takes an ECO register without passing the Liberty fanout limit
# of 8. The distance is from the spare's clock pin to the nearest pin on the leaf.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver 0
  set registers 0
  set sinks 0
  set other 0
  set points {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [$master getName]]} {
      incr driver
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} [$master getName]]} {
      incr registers
      incr sinks
    } elseif {[$iterm isInputSignal] && [string match sg13g2_antenna* [$master getName]]} {
      incr sinks
    } elseif {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
      incr registers
      incr sinks
    } else {
      incr other
    }
    lassign [$iterm getAvgXY] found x y
    lappend points $x $y
  }
  if {$driver == 1 && !$other && $registers > 0 && $sinks <= $leaf_sinks} {
    lappend leaves [list [$net getName] $sinks $points]
  }
}
set leaf_worst 0.0
set leaf_worst_flop ""
set far_flops {}
set flops 0
foreach inst $spares {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [$inst getName] in $used} continue
  incr flops
  lassign [[$inst findITerm CLK] getAvgXY] found fx fy
  set nearest inf
  set nearest_leaf ""
  foreach leaf $leaves {
    lassign $leaf name sinks points
    foreach {x y} $points {
      set distance [expr {hypot($fx - $x, $fy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_leaf "$name ($sinks sinks)"
      }
    }
  }
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  set tie_text "no tie-high in cluster $cluster"
  if {[dict exists $tie_highs $cluster]} {
    set tie_high [dict get $tie_highs $cluster]
    lassign [[$inst findITerm RESET_B] getAvgXY] found rx ry
    lassign [[$tie_high findITerm L_HI] getAvgXY] found tx ty
    set tie_text [format "tie-high %s %.1f um" [$tie_high getName] [microns [expr {hypot($rx - $tx, $ry - $ty)}]]]
  }
  if {$nearest_leaf eq ""} {
    puts "      [$inst getName]: no leaf with at most $leaf_sinks sinks, $tie_text"
    lappend far_flops [$inst getName]
    continue
  }
  puts [format "      %s: leaf %s %.1f um, %s" [$inst getName] $nearest_leaf [microns $nearest] $tie_text]
  if {[microns $nearest] > $plan($module,distance)} {
    lappend far_flops [$inst getName]
  }
  if {$nearest > $leaf_worst} {
    set leaf_worst $nearest
    set leaf_worst_flop [$inst getName]
  }
}
item [expr {$flops > 0 && [llength $leaves] > 0 && ![llength $far_flops]}] \
  [format "every spare flop within %.0f um of a leaf with at most %d sinks (%d such leaves, worst %.1f um, %s; %d not%s)" \
  $plan($module,distance) $leaf_sinks [llength $leaves] [microns $leaf_worst] $leaf_worst_flop [llength $far_flops] \
  [expr {[llength $far_flops] ? ": [lrange $far_flops 0 4]" : ""}]]

# against the list: nothing moved, resized, flipped, removed or added
set changed {}
set seen [dict create]
foreach inst $spares {
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $listed $name]} {
    lappend changed "$name not in the list"
    continue
  }
  lassign [dict get $listed $name] cell x y orient
  lassign [$inst getLocation] ix iy
  if {[[$inst getMaster] getName] ne $cell} {
    lappend changed "$name is [[$inst getMaster] getName], listed $cell"
  }
  if {abs([microns $ix] - $x) > 0.005 || abs([microns $iy] - $y) > 0.005 || [$inst getOrient] ne $orient} {
    lappend changed [format "%s at (%.2f, %.2f) %s, listed (%.2f, %.2f) %s" $name [microns $ix] [microns $iy] [$inst getOrient] $x $y $orient]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend changed "$name is [$inst getPlacementStatus]"
  }
}
foreach name [dict keys $listed] {
  if {![dict exists $seen $name]} {
    lappend changed "$name removed"
  }
}
item [expr {[dict size $listed] > 0 && ![llength $changed]}] \
  "[dict size $listed] listed spares all in place, with their cells ([llength $changed] changed[expr {[llength $changed] ? ": [lrange $changed 0 4]" : ""}])"

# used spares: each one is a spare and connected, and every other spare is in the free set above
if {[llength $used]} {
  set unknown [lmap name $used {expr {[dict exists $seen $name] ? [continue] : $name}}]
  set unconnected {}
  foreach inst $spares {
    if {[$inst getName] ni $used} continue
    set tied 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        set tied 0
      }
    }
    if {$tied} {
      lappend unconnected [$inst getName]
    }
  }
  item [expr {![llength $unknown] && ![llength $unconnected]}] \
    "[llength $used] used spares, each a listed spare that drives a load ([llength $unknown] unknown, [llength $unconnected] driving nothing[expr {[llength $unknown] + [llength $unconnected] ? ": [lrange [concat $unknown $unconnected] 0 4]" : ""}])"
  set free_kinds [dict create]
  foreach inst $spares {
    if {[$inst getName] in $used} continue
    dict incr free_kinds [[$inst getMaster] getName]
  }
  puts "note  free spares after the ECO: [join [lmap kind [lsort [dict keys $free_kinds]] {format "%s %d" $kind [dict get $free_kinds $kind]}] {, }]"
  puts "note  [llength $used] spares used by an ECO, judged for place only: [join $used { }]"
}
if {$failures} {
  puts "check_spares: FAIL $level, $failures items"
  exit 1
}
puts "check_spares: PASS $level, [llength $spares] spares in [dict size $clusters] clusters"
