# Clock tree, port budgets on the built tree, setup and hold repair at both corners

set ::clock_tree_built 0
source $::env(PROJECT_DIR)/flow/common/corners.tcl
set_routing_layers -signal Metal2-$cts(top_layer) -clock Metal2-$cts(top_layer)
set_dont_use $cts(dont_use)

# constant and test nets
# Synthesis leaves one tie cell for all unused flop resets, and scan_en and test_mode reach
# thousands of pins unbuffered, because repair skips nets that case analysis holds constant.
# Nearby tied pins share a tie, up to a load below the Liberty fanout limit so that an ECO can
# still add one, and the test inputs are buffered with their case analysis lifted for that repair.
source $::env(PROJECT_DIR)/flow/common/ties.tcl
share_ties $cts(tie_high) tie_high $cts(tie_loads) $cts(tie_span)
share_ties $cts(tie_low) tie_low $cts(tie_loads) $cts(tie_span)
foreach port $cts(test_ports) {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design -max_utilization $cts(max_utilization)
read_sdc $design(sdc)

# root clock gate beside the clock pin
# It is placed in the core next to the pin, and legalization then makes room for it.
set clock_port [get_full_name [lindex [get_property [get_clocks $cts(clock)] sources] 0]]
set pin_box [[$block findBTerm $clock_port] getBBox]
set core [$block getCoreArea]
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $cts(root_gate)]
if {[llength $gates] != 1} {
  error "cts: $cts(root_gate) matches [llength $gates] instances"
}
set root_gate [$block findInst [lindex $gates 0]]
set gate_width [[$root_gate getMaster] getWidth]
set gate_height [[$root_gate getMaster] getHeight]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax] - $gate_width) / 2, [$core xMin]), [$core xMax] - $gate_width)}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax] - $gate_height) / 2, [$core yMin]), [$core yMax] - $gate_height)}]
puts [format "cts: %s from (%.2f, %.2f) to (%.2f, %.2f), beside %s" [$root_gate getName] \
  {*}[lmap value [$root_gate getLocation] {microns $value}] [microns $x] [microns $y] $clock_port]
$root_gate setLocation $x $y
$root_gate setPlacementStatus PLACED
detailed_placement -max_displacement $cts(max_displacement)

# ungated sinks behind one buffer
# The tree builder pads every branch ahead of the root gate to the gated registers' insertion
# delay. With the clock gates and free-running registers of the ungated side behind one buffer,
# they share that delay.
set port_net [[$block findBTerm $clock_port] getNet]
set master [[ord::get_db] findMaster $cts(ungated_buffer)]
set ungated_buffer [odb::dbInst_create $block $master clk_ungated_buffer]
$ungated_buffer setLocation [expr {$x + 4 * [$master getWidth]}] $y
$ungated_buffer setPlacementStatus PLACED
set ungated_net [odb::dbNet_create $block clk_ungated]
$ungated_net setSigType CLOCK
set moved 0
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $root_gate || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
  $iterm disconnect
  $iterm connect $ungated_net
  incr moved
}
[$ungated_buffer findITerm A] connect $port_net
[$ungated_buffer findITerm X] connect $ungated_net
puts "cts: $moved ungated sinks behind [$ungated_buffer getName]"
detailed_placement -max_displacement $cts(max_displacement)

# spare flops on the gated tree while it is built
source $::env(PROJECT_DIR)/flow/common/clock_slots.tcl
set slots [reserve_clock_slots [[$root_gate findITerm GCLK] getNet]]

# tree
# The Liberty fanout limit of 8 binds clock nets too, so leaves are clustered by 8 at most. The
# builder puts no buffer on short H-tree branches, and one buffer then drove 16 leaf buffers;
# a buffer at every branch point of 20 um or more keeps each within 8.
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
detailed_placement -max_displacement $cts(max_displacement)

# port budgets on the tree
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
slack_line "cts: after the tree"

# setup, then hold
repair_design -max_utilization $cts(max_utilization)
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100 -max_utilization $cts(max_utilization)
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $cts(max_utilization) \
  -max_buffer_percent $cts(max_hold_buffer_percent)
detailed_placement -max_displacement $cts(max_displacement)
estimate_parasitics -placement
slack_line "cts: func repaired"

# shift hold
# Sign-off times the shift mode too, so hold is checked and repaired under its SDC as well.
read_sdc $design(sdc_shift)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
slack_line "cts: shift before repair"
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $cts(max_utilization) \
  -max_buffer_percent $cts(max_hold_buffer_percent)
detailed_placement -max_displacement $cts(max_displacement)
estimate_parasitics -placement
slack_line "cts: shift repaired"

read_sdc $design(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
slack_line "cts: func after shift repair"
check_placement -verbose

# tree figures
clock_figures $reports/cts_clock.txt
report_clock_skew -setup -digits 3 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/cts_skew.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

# supplies of the cells that this stage added
global_connect

write_db $::env(OUTPUT)
