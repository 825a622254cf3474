# tarn_tda clock tree: a built trunk to the partitions, a delayed tree for the top's own registers,
# setup and hold repair at both corners, and diodes at the partitions' edges

set ::clock_tree_built 0
source $::env(PROJECT_DIR)/flow/common/corners.tcl
source $::env(PROJECT_DIR)/flow/tarn_tda/rebuffer_chains.tcl
source /opt/signoff/sdc.tcl
set_routing_layers -signal Metal2-$cts(top_layer) -clock Metal2-$cts(top_layer)
set_dont_use $cts(dont_use)

# constant and test nets
# A diode goes beside every partition and event table input later on, so a tied macro pin
# counts as two loads of its tie.
source $::env(PROJECT_DIR)/flow/common/ties.tcl
share_ties $cts(tie_high) tie_high $cts(tie_loads) $cts(tie_span) $cts(tie_macro_loads)
share_ties $cts(tie_low) tie_low $cts(tie_loads) $cts(tie_span) $cts(tie_macro_loads)
foreach port $cts(test_ports) {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design -max_utilization $cts(max_utilization)
read_sdc $design(sdc)

# trunk cells
set trunk_cells {}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Places a cell centred on x, y (microns) and joins its input and output nets.
proc trunk_cell {name master x y input output} {
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { $iterm connect $input } elseif {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  lappend ::trunk_cells $inst
  return $inst
}

# partitions and the spine's centre
# The partitions' clock pins sit at the middle of their spine edges, so by the mirror symmetry of
# the floorplan all four lie the same distance from the die's centre.
set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set partition_pins {}
set pin_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $cts(partition)} continue
  set iterm [$inst findITerm $cts(partition_clock_pin)]
  lappend partition_pins $iterm
  lappend pin_ys [microns [lindex [$iterm getAvgXY] 2]]
}
set centre_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set pin_dx [expr {abs([microns [lindex [[lindex $partition_pins 0] getAvgXY] 1]] - $centre_x)}]
puts [format "cts: root at (%.2f, %.2f), partition clock pins %.2f um either side" $centre_x $centre_y $pin_dx]

# clock gates
source $::env(PROJECT_DIR)/flow/tarn_tda/gate_clones.tcl
puts "cts: [split_clock_gates $block $cts(clock_gate) $cts(gate_gap)] clock gates copied"
detailed_placement -max_displacement $cts(max_displacement)

# tree of the top's own registers
# It is built first, with the partitions' clock pins taken off the clock net, so that the builder
# balances the gated branches and the event tables against the registers. Its root then moves
# behind the trunk.
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $cts(clock)] sources] 0]]]
set port_net [$clock_port getNet]
foreach iterm $partition_pins {
  $iterm disconnect
}
source $::env(PROJECT_DIR)/flow/common/clock_slots.tcl
set slots [reserve_clock_slots $port_net]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) \
  -distance_between_buffers $cts(buffer_distance) \
  -branching_point_buffers_distance $cts(branch_buffer_distance) \
  -buf_list $cts(buffers) \
  -root_buf $cts(root_buffer) \
  -repair_clock_nets
release_clock_slots $slots
source $::env(PROJECT_DIR)/flow/common/delay_chains.tcl
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
rebuild_delay_chains $cts(delay_pattern)

source $::env(PROJECT_DIR)/flow/tarn_tda/gate_arrivals.tcl

# far sinks
# The builder left a few registers and gate copies far from the rest of their leaf: their clock
# pins saw over 200 ps of slew at the typical corner after extraction, and on global routing a
# 974 um leaf wire to a gate copy took 1.3 ns (run C24). A line of buffers to each such sink
# (run C25) made those sinks up to 1.9 ns late. So a far register moves to the nearest leaf net of
# the builder's within $cts(far_sink) um that has room under the fanout limit, which gives it a
# leaf arrival; a clock gate, whose own subtree follows it, would then be late by that subtree
# (run C27), and it and a register with no such leaf near get a buffer of their own beside them.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match $cts(leaf_nets) [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found leaf_x leaf_y
  lappend leaves [list $net $leaf_x $leaf_y]
}
set far 0
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match $cts(far_driver) [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match $cts(far_driver) [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < [dbu $cts(far_sink)]} continue
    set best ""
    set best_distance [dbu $cts(far_sink)]
    set leaf_candidates [expr {[string match $cts(clock_gate) [[[$iterm getInst] getMaster] getName]] ? {} : $leaves}]
    foreach leaf $leaf_candidates {
      lassign $leaf leaf_net leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance < $best_distance && $leaf_net ne $net && [sink_count $leaf_net] < $cts(gate_fanout)} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    $iterm disconnect
    if {$best ne ""} {
      $iterm connect $best
      incr moved
      continue
    }
    set master [[ord::get_db] findMaster $cts(far_buffer)]
    set inst [odb::dbInst_create $block $master clk_far_buffer_$far]
    $inst setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set output [clock_net clk_far_net_$far]
    $iterm connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    incr far
  }
}
puts "cts: far sinks: $moved moved to a nearer leaf, $far buffered"
detailed_placement -max_displacement $cts(max_displacement)

# gated branches evened out against the own registers' mean
set ::gate_delays 0
estimate_parasitics -placement
report_gate_arrivals $reports/cts_gates_built.txt "cts: as built"
balance_gates $cts(gate_tolerance) $cts(gate_rounds)
estimate_parasitics -placement
report_gate_arrivals $reports/cts_gates_balanced.txt "cts: balanced"

set own_sinks [$port_net getITerms]
foreach iterm $own_sinks {
  $iterm disconnect
}

# trunk from the south pin to the root
set port_box [$clock_port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set steps [expr {int(ceil($centre_y / $cts(trunk_distance)))}]
set net $port_net
for {set step 0} {$step < $steps} {incr step} {
  set next [clock_net clk_trunk_$step]
  set y [expr {$step == 0 ? [microns [[$block getCoreArea] yMin]] + 2.0 : $step * $centre_y / $steps}]
  trunk_cell clk_trunk_buffer_$step $cts(trunk_buffer) $port_x $y $net $next
  set net $next
}
set root_net [clock_net clk_root]
trunk_cell clk_root_buffer $cts(trunk_buffer) $centre_x $centre_y $net $root_net

# branches to the partitions, mirrored west and east
set steps [expr {int(ceil($pin_dx / $cts(trunk_distance)))}]
foreach side {west east} sign {-1 1} {
  set net $root_net
  for {set step 1} {$step <= $steps} {incr step} {
    if {$step == $steps} {
      set branch_end($side) $net
      set branch($side) [clock_net clk_${side}_padded]
      set net $branch($side)
    }
    set next [clock_net clk_${side}_$step]
    set x [expr {$centre_x + $sign * $step * $pin_dx / $steps}]
    trunk_cell clk_${side}_buffer_$step $cts(trunk_buffer) $x $centre_y $net $next
    set net $next
  }
  set branch_x($side) $x
  set pins_net($side) $net
}
foreach iterm $partition_pins {
  set side [expr {[microns [lindex [$iterm getAvgXY] 1]] < $centre_x ? "west" : "east"}]
  $iterm connect $pins_net($side)
}

# Pad lines: buffers ahead of each branch's last buffer, and between the root and the own tree.
# Whichever side arrives early is padded, and the counts are set once the own tree's arrivals
# are known.
set own_net [clock_net clk_own]
proc pad_line {prefix count from to x y direction} {
  foreach name [lsearch -all -inline -glob [lmap inst $::trunk_cells {$inst getName}] ${prefix}_pad_*] {
    set inst [$::block findInst $name]
    set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [string match ${prefix}_pad_net_* [$net getName]] && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  set loads {}
  foreach iterm [concat [$from getITerms] [$to getITerms]] {
    if {[$iterm isInputSignal] && ![string match ${prefix}_pad_* [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  # the loads that the line drives: those on its end net, or all but the line's own start
  set line_loads {}
  foreach iterm $loads {
    if {[$iterm getNet] eq $to} { lappend line_loads $iterm }
  }
  if {![llength $line_loads]} { set line_loads $::pad_loads($prefix) }
  set net $from
  for {set step 0} {$step < $count} {incr step} {
    set next [expr {$step == $count - 1 ? $to : [clock_net ${prefix}_pad_net_$step]}]
    trunk_cell ${prefix}_pad_$step $::cts(pad_cell) [expr {$x + $direction * 3.0 * ($step + 1)}] $y $net $next
    set net $next
  }
  # An empty line leaves its loads on the net before it.
  set end [expr {$count ? $to : $from}]
  foreach iterm $line_loads {
    $iterm disconnect
    $iterm connect $end
  }
  set ::pad_loads($prefix) $line_loads
}

proc pad_lines {own partition} {
  foreach side {west east} sign {-1 1} {
    pad_line clk_$side $partition $::branch_end($side) $::branch($side) $::branch_x($side) [expr {$::centre_y + 3.78}] [expr {-$sign}]
  }
  pad_line clk_own $own $::root_net $::own_net $::centre_x [expr {$::centre_y - 3.78}] 1
}

foreach side {west east} {
  set pad_loads(clk_$side) [lsearch -all -inline -glob [$branch($side) getITerms] *]
}
foreach iterm $own_sinks {
  $iterm connect $own_net
}
set pad_loads(clk_own) $own_sinks
pad_lines $cts(own_pad_cells) $cts(partition_pad_cells)
detailed_placement -max_displacement $cts(max_displacement)
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# balance against the partitions
# A partition's registers are clocked, on average, its measured mean register arrival after its
# clock pin, which its views stage writes for each corner. The top's registers should arrive with
# them on average. The middle of the view's min and max clock tree paths moves with the
# partition's earliest sinks, not with its registers.
proc partition_insertion {corner} {
  set path $::env(PARTITION_VIEWS)/$::cts(partition)_${corner}_arrival.txt
  set handle [open $path]
  set line [string trim [read $handle]]
  close $handle
  if {![regexp "^$::cts(clock) (\[0-9.\]+)\$" $line -> value]} {
    error "cts: no mean arrival of $::cts(clock) in $path"
  }
  return $value
}

proc pin_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times $::cts(clock) $corner]]
}

# The top's mean arrival minus the partitions' mean, each register counted, at each corner
proc balance {path} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $::cts(clock)] name pins means
  set handle [open $path w]
  set result {}
  foreach corner {slow fast} {
    set insertion [partition_insertion $corner]
    set arrivals {}
    foreach iterm $::partition_pins {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lappend arrivals [pin_arrival $pin $corner]
    }
    set partition_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $insertion}]
    set own_mean [sta::time_sta_ui [dict get $means $corner]]
    set line [format "%s %s: partition clock pins %s ns, spread %.3f ns; partition registers %.3f ns (insertion %.3f); own registers %.3f ns; own minus partition %+.3f ns" \
      $::cts(clock) $corner [join [lmap value $arrivals {format %.3f $value}] " "] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
      $partition_mean $insertion $own_mean [expr {$own_mean - $partition_mean}]]
    puts $handle $line
    puts "cts: $line"
    dict set result $corner [expr {$own_mean - $partition_mean}]
  }
  close $handle
  return $result
}

set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set offset [balance $reports/cts_balance_first.txt]

# A pad buffer moves one side by a different amount at each corner, so the counts are those that
# leave the smallest worst offset over both corners, from the measured delay of each line.
proc line_delay {prefix count before corner} {
  if {!$count} { return 0.0 }
  return [expr {([pin_arrival ${prefix}_pad_[expr {$count - 1}]/X $corner] - [pin_arrival $before $corner]) / $count}]
}
set own_count $cts(own_pad_cells)
set partition_count $cts(partition_pad_cells)
foreach corner {slow fast} {
  set own_step($corner) [line_delay clk_own $own_count clk_root_buffer/X $corner]
  set partition_step($corner) [line_delay clk_west $partition_count clk_west_buffer_[expr {$steps - 1}]/X $corner]
}

# The pad counts that leave the smallest worst offset, from the line delays measured above, and
# the lines rebuilt with them. Returns the counts.
proc choose_pads {offset own_count partition_count} {
  global own_step partition_step cts trunk_cells design
  set best [list $own_count $partition_count]
  set best_offset inf
  for {set own 0} {$own <= 3 * $cts(own_pad_cells) + 4} {incr own} {
    for {set partition 0} {$partition <= 3 * $cts(partition_pad_cells) + 4} {incr partition} {
      if {$own && $partition} continue
      set worst 0.0
      foreach corner {slow fast} {
        set moved [expr {[dict get $offset $corner] + ($own - $own_count) * $own_step($corner) - ($partition - $partition_count) * $partition_step($corner)}]
        set worst [expr {max($worst, abs($moved))}]
      }
      if {$worst < $best_offset} {
        set best [list $own $partition]
        set best_offset $worst
      }
    }
  }
  puts [format "cts: pad buffers %.3f/%.3f ns (own) and %.3f/%.3f ns (partitions) at slow/fast; own %d, partitions %d, worst offset %.3f ns" \
    $own_step(slow) $own_step(fast) $partition_step(slow) $partition_step(fast) {*}$best $best_offset]
  if {$best ne [list $own_count $partition_count]} {
    foreach inst $trunk_cells { $inst setPlacementStatus PLACED }
    pad_lines {*}$best
    detailed_placement -max_displacement $cts(max_displacement)
    foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
  }
  return $best
}
set pads [choose_pads $offset $own_count $partition_count]
if {$pads ne [list $own_count $partition_count]} {
  read_sdc $design(sdc)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
balance $reports/cts_balance.txt
slack_line "cts: after the tree"

# reset network
# Timing-driven placement strung the top's reset register to its loads as one chain of small
# buffers across the spine, which misses setup at the east end. The chain is removed here and
# the net buffered again.
set names {}
set queue {}
foreach driver $cts(rebuffer_from) {
  lappend queue [[$block findInst $driver] findITerm $cts(rebuffer_pin)]
}
while {[llength $queue]} {
  set queue [lassign $queue output]
  foreach iterm [[$output getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match $cts(rebuffer_cells) [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
      lappend queue [$inst findITerm X]
    }
  }
}
puts "cts: [llength $names] buffers removed behind $cts(rebuffer_from)"
if {[llength $names]} {
  remove_buffers {*}$names
}

# test nets again, since the tree cloned clock gates onto them
# Their long wires are buffered too, since repair after the tree skips nets under case analysis.
foreach port $cts(test_ports) {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design -max_utilization $cts(max_utilization) -max_wire_length $cts(max_wire_length)
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# event table outputs
# An SRAM output may load 64 fF, and extraction put up to 73 fF on the longer read data wires,
# so each output drives a buffer at the pin.
set outputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $cts(table)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    set master [[ord::get_db] findMaster $cts(table_buffer)]
    set buffer [odb::dbInst_create $block $master table_buffer_$outputs]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block table_data_$outputs]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    incr outputs
  }
}
puts "cts: $outputs event table outputs buffered"
detailed_placement -max_displacement $cts(max_displacement)
estimate_parasitics -placement

# setup
# Long nets are buffered, since extraction puts two to three times the platform's Metal5
# capacitance on the spine's long wires, which global routing takes for them. Hold is left to
# global routing in both modes. This stage's estimate gives every clock wire the platform's
# resistance, and in release 1.1 most of the 569 hold cells added here left more hold slack than
# their own delay on the final wiring.
repair_design -max_utilization $cts(max_utilization) -max_wire_length $cts(max_wire_length)
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100 -max_utilization $cts(max_utilization)
detailed_placement -max_displacement $cts(max_displacement)
estimate_parasitics -placement
slack_line "cts: func repaired"
check_placement -verbose

# gated branches again, on global-route parasitics
# The groups moved by -0.05 to +0.25 ns from the placement estimate to global routing (trial on
# commit e6a8575), so they are evened out once more on a global route of their own. The routes
# are dropped; the next stage routes every net anew. A route left with overflow gives clock nets
# detours that the next stage's route does not share, and it put groups up to 7 ns late (runs
# C23, C29), so the balance then stays as it was on placement.
set_routing_layers -signal Metal2-$cts(top_layer) -clock Metal2-$cts(top_layer)
foreach {layer adjustment} $cts(gate_route_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
if {[catch {global_route -congestion_iterations $cts(gate_route_iterations)} message]} {
  puts "cts: global route for the gate balance left overflow ($message); balance on placement kept"
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
  report_gate_arrivals $reports/cts_gates_routed_first.txt "cts: on global routing"
  global_route -start_incremental
  balance_gates $cts(gate_tolerance) $cts(gate_rounds) global_routing
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
  set pads [choose_pads [balance $reports/cts_balance_routed_first.txt] {*}$pads]
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  balance $reports/cts_balance_routed.txt
  report_gate_arrivals $reports/cts_gates_routed.txt "cts: on global routing, balanced"
}
slack_line "cts: on global routing"
check_placement -verbose

# tree figures
estimate_parasitics -placement
balance $reports/cts_balance.txt
clock_figures $reports/cts_clock.txt
report_gate_arrivals $reports/cts_gates.txt "cts: repaired"
report_clock_skew -setup -digits 3 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/cts_skew.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

# supplies of the cells that this stage added
global_connect

write_db $::env(OUTPUT)
