# Writes the trial patch of the metal-only ECO: two spare inverters in series on one net, chosen by
# its place halfway between two neighbouring clusters near the middle of the level
# Run with LEVEL, INPUT (final database), SPARES (its spare list), PATCH (file to write),
# BUILD_DIR (for reports) and PROJECT_DIR; the top also needs PARTITION_VIEWS.

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/corners.tcl
set final_dir [file dirname $::env(INPUT)]
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$design(top)_$corner.spef
}

# cluster centres from the spare list
set handle [open $::env(SPARES)]
set sums [dict create]
set inverters [dict create]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "instance,*" $line]} continue
  lassign [split $line ,] name cell x y orient cluster
  dict update sums $cluster entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0}}] count sx sy
    set entry [list [incr count] [expr {$sx + $x}] [expr {$sy + $y}]]
  }
  if {[string match sg13g2_inv_* $cell]} {
    dict lappend inverters $cluster $name
  }
}
close $handle
set centres [dict create]
dict for {cluster entry} $sums {
  lassign $entry count sx sy
  dict set centres $cluster [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# the pair of east-west neighbours whose midpoint lies nearest the core's centre
set core [$block getCoreArea]
set middle_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set middle_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set best {}
dict for {west west_centre} $centres {
  lassign $west_centre wx wy
  set east {}
  set east_distance inf
  dict for {other other_centre} $centres {
    lassign $other_centre ox oy
    if {$ox <= $wx + 1.0 || abs($oy - $wy) > 40.0} continue
    if {$ox - $wx < $east_distance} {
      set east $other
      set east_distance [expr {$ox - $wx}]
    }
  }
  if {$east eq ""} continue
  lassign [dict get $centres $east] ex ey
  set mx [expr {($wx + $ex) / 2}]
  set my [expr {($wy + $ey) / 2}]
  set distance [expr {hypot($mx - $middle_x, $my - $middle_y)}]
  if {![llength $best] || $distance < [lindex $best 0]} {
    set best [list $distance $west $east $mx $my $east_distance]
  }
}
lassign $best -> west east mid_x mid_y spacing
puts [format "eco_trial_patch: clusters %s and %s, %.1f um apart, midpoint (%.1f, %.1f)" $west $east $spacing $mid_x $mid_y]

# candidate nets: one standard-cell driver, one to four standard-cell loads, all pins within
# 30 um of the midpoint, on no clock, port, macro, spare or tie
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set terms [$net getITerms]
  if {[llength $terms] < 2 || [llength $terms] > 5} continue
  set drivers 0
  set far 0
  set driver ""
  foreach iterm $terms {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match sg13g2_tie* [$master getName]] ||
        [string match sg13g2_antenna* [$master getName]]} {
      set far 1
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {hypot([microns $x] - $mid_x, [microns $y] - $mid_y) > 30.0} {
      set far 1
      break
    }
    if {[$iterm isOutputSignal]} {
      incr drivers
      set driver "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$far || $drivers != 1} continue
  lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] found x y
  lappend candidates [list [expr {hypot([microns $x] - $mid_x, [microns $y] - $mid_y)}] [$net getName] $driver]
}
puts "eco_trial_patch: [llength $candidates] candidate nets"

# The nearest with room for two inverters and about 200 um of new wire
set chosen {}
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance name driver
  set setup_slack [get_property [get_pins $driver] slack_max]
  set hold_slack [get_property [get_pins $driver] slack_min]
  if {![string is double -strict $setup_slack] || ![string is double -strict $hold_slack]} continue
  if {$setup_slack >= 2.0 && $hold_slack >= 0.05} {
    set chosen [list $name $driver $distance $setup_slack $hold_slack]
    break
  }
}
if {![llength $chosen]} {
  error "eco_trial_patch: no net near the midpoint has the slack"
}
lassign $chosen net driver distance setup_slack hold_slack
set pair [lrange [lsort [dict get $inverters $west]] 0 1]
if {[llength $pair] != 2} {
  error "eco_trial_patch: cluster $west has fewer than two inverters"
}
lassign $pair first second
puts [format "eco_trial_patch: net %s, driver %s %.1f um from the midpoint, setup %.3f ns, hold %.3f ns" \
  $net $driver $distance $setup_slack $hold_slack]

set handle [open $::env(PATCH) w]
puts $handle "# Trial of the metal-only ECO on $design(top): two spare inverters in series on net $net"
puts $handle "# Written by scripts/eco_trial_patch.tcl from [file tail $::env(INPUT)]. The net lies halfway between"
puts $handle [format "# spare clusters %s and %s (%.1f um apart), and the inverters are cluster %s's." $west $east $spacing $west]
puts $handle [format "# Before the patch: setup %.3f ns and hold %.3f ns through %s." $setup_slack $hold_slack $driver]
puts $handle ""
puts $handle "eco_net eco_trial_inverted"
puts $handle "eco_net eco_trial_restored"
puts $handle "eco_move_loads $net eco_trial_restored"
puts $handle "eco_connect $first A $net"
puts $handle "eco_connect $first Y eco_trial_inverted"
puts $handle "eco_connect $second A eco_trial_inverted"
puts $handle "eco_connect $second Y eco_trial_restored"
close $handle
puts "eco_trial_patch: wrote $::env(PATCH)"
