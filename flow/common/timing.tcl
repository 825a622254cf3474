# Placed timing at the slow corner, ideal clocks, and the level's figures

source $::env(PROJECT_DIR)/flow/common/open.tcl
source $platform/setRC.tcl
set_routing_layers -signal Metal2-$timing(top_layer) -clock Metal2-$timing(top_layer)
estimate_parasitics -placement

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set summary [open $reports/placed_summary.txt w]

# cells, flops and area
# Cells count under the kept module that holds them, or under the top. Flops keep their RTL path
# even in a flat netlist, so they are also counted by the first two levels of instance names.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cells 0
set flops 0
set gates 0
set cell_area 0.0
set macro_area 0.0
set unit_cells [dict create]
set unit_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_s?df} $name]} {
    incr flops
    set unit top
    regexp {^(u_\w+(?:[./]u_\w+)?)} [$inst getName] -> unit
    dict incr unit_flops $unit
  }
  if {[regexp {^sg13g2_s?lgcp} $name]} { incr gates }
  set unit top
  if {[regexp {^([^/]+)/} [$inst getName] -> path]} {
    set unit $path
  }
  dict incr unit_cells $unit
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set density [expr {$cell_area / ($core_area - $macro_area)}]

puts $summary "level          $design(top)"
puts $summary [format "core           %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
puts $summary "cells          $cells"
puts $summary "flops          $flops"
puts $summary "clock gates    $gates"
puts $summary [format "cell area      %.0f um2" $cell_area]
puts $summary [format "macro area     %.0f um2" $macro_area]
puts $summary [format "utilization    %.1f %% (cells and macros over the core)" [expr {100 * $utilization}]]
puts $summary [format "cell density   %.1f %% (cells over the core outside macros)" [expr {100 * $density}]]
puts $summary ""
puts $summary "cells by unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $unit_cells] {
  puts $summary [format "  %-60s %6d" $unit $count]
}
puts $summary ""
puts $summary "flops by unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $unit_flops] {
  puts $summary [format "  %-60s %6d" $unit $count]
}

# setup at the slow corner
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $summary ""
puts $summary [format "setup WNS      %.3f ns" $wns]
puts $summary [format "setup TNS      %.3f ns" $tns]
puts $summary [format "failing ends   %d" [sta::endpoint_violation_count max]]
foreach {label option ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
  set path [lindex [find_timing_paths -path_delay max $option $ports -group_path_count 1] 0]
  if {$path ne ""} {
    puts $summary [format "worst %-8s %.3f ns, %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $summary ""
puts $summary "worst setup paths: slack, logic levels, start, end"
foreach path [find_timing_paths -path_delay max -group_path_count $timing(paths) -endpoint_path_count 1 -sort_by_slack] {
  set levels 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} { incr levels }
  }
  puts $summary [format "  %7.3f %3d  %s -> %s" [get_property $path slack] [expr {$levels - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_units

# picture
save_image -width 900 $reports/placed_$design(top).png
