# tarn_tda global placement: timing driven, with ideal clocks, the residue unit held in the
# spine's full height west of the west event table, and clock gates split where their registers
# lie far apart

source $::env(PROJECT_DIR)/flow/common/open.tcl
source $::env(PROJECT_DIR)/flow/tarn_tda/unit_region.tcl
source $::env(PROJECT_DIR)/flow/tarn_tda/gate_clones.tcl
source $platform/setRC.tcl

# routing estimate
set_routing_layers -signal Metal2-$global_place(top_layer) -clock Metal2-$global_place(top_layer)
foreach {layer adjustment} $global_place(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# spine and event tables
set middle [expr {[microns [[$block getDieArea] yMax]] / 2}]
set spine_bottom 0
set spine_top [expr {2 * $middle}]
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq $global_place(partition)} {
    if {[microns [$box yMax]] < $middle} {
      set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
    } else {
      set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
    }
  } else {
    lappend tables [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set tables [lsort -real -index 0 $tables]
set spine_bottom [expr {$spine_bottom + $global_place(unit_gap)}]
set spine_top [expr {$spine_top - $global_place(unit_gap)}]

# residue unit
# Beside the tables the spine keeps only 146 um of rows, and the sequencer's buses to both tables
# run through them. Placed there (C13), the residue unit's subtractors filled that stretch, and
# detailed routing could not converge.
set cells [unit_cells $block $global_place(unit)]
set area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set width [expr {ceil($area / $global_place(unit_density) / ($spine_top - $spine_bottom) / 0.48) * 0.48}]
set east [expr {floor(([lindex $tables 0 0] - $global_place(unit_gap)) / 0.48) * 0.48}]
set box [list [expr {$east - $width}] $spine_bottom $east $spine_top]
puts [format "global_place: %d cells of %s, %.0f um2, held to (%.2f %.2f) (%.2f %.2f)" \
  [llength $cells] $global_place(unit) $area {*}$box]
set region [hold_unit $block unit $cells $box]

# With the region, the placer diverged at its default step limit (GPL-0307) once its timing-driven
# pass had added its buffers, so the step is held lower.
global_placement -timing_driven -density $global_place(density) \
  -pad_left $global_place(padding) -pad_right $global_place(padding) \
  -max_phi_coef $global_place(max_phi_coef)
release_unit $region

# clock gates
puts "global_place: [split_clock_gates $block $global_place(gate_pattern) $global_place(gate_gap)] clock gates copied"

estimate_parasitics -placement
report_worst_slack -max
report_tns

# supplies of the cells that this stage added
global_connect

write_db $::env(OUTPUT)
