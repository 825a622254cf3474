# Input diodes, global routing, repair on its parasitics, antenna repair

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/corners.tcl
set_dont_use $global_route(dont_use)

# routing layers
# Metal2 and Metal3 are derated most, since the cells' pins crowd them.
set_routing_layers -signal Metal2-$global_route(top_layer) -clock Metal2-$global_route(top_layer)
foreach {layer adjustment} $global_route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# input diodes
# The top's abstract of this level has no antenna values, so its wires into our inputs are judged
# without our gates. A diode beside each input pin covers them.
set diode [[ord::get_db] findMaster $global_route(diode)]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax] - [$diode getWidth]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax] - [$diode getHeight]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode "input_diode_$diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $global_route(diode_pin)] connect $net
  incr diodes
}
puts "global_route: $diodes input diodes"
detailed_placement -max_displacement $global_route(max_displacement)
global_connect

# global routing
# Without -allow_congestion the router stops on overflow, and so does the stage.
pin_access
global_route -congestion_iterations $global_route(congestion_iterations) \
  -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
slack_line "global_route: routed"

# repair on global routing parasitics
global_route -start_incremental
repair_design -max_utilization $global_route(max_utilization)
repair_timing -setup -setup_margin $global_route(setup_margin) -repair_tns 100 -max_utilization $global_route(max_utilization)
repair_timing -hold -hold_margin $global_route(hold_margin) -max_utilization $global_route(max_utilization)

# shift hold, where the tree stage leaves it to this one
if {[info exists global_route(shift_hold_margin)]} {
  read_sdc $design(sdc_shift)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  slack_line "global_route: shift before repair"
  repair_timing -hold -hold_margin $global_route(shift_hold_margin) -max_utilization $global_route(max_utilization)
  read_sdc $design(sdc)
  set_propagated_clock [all_clocks]
}

# macro input diodes
# They follow hold repair, so that each diode sits on the net that reaches its pin.
if {[info exists global_route(macro_diodes)]} {
  source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/$global_route(macro_diodes)
}
detailed_placement -max_displacement $global_route(max_displacement)
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair.rpt
estimate_parasitics -global_routing
slack_line "global_route: repaired"

# antennas
repair_antennas $global_route(diode) -iterations $global_route(antenna_iterations) -ratio_margin $global_route(antenna_margin)
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt

# supplies of the cells that this stage added
global_connect

write_db $::env(OUTPUT)
