# Global placement of the top, timing and routability driven, with ideal clocks
# The partitions fill the die but for the spine, whose centre carries the sums, the frame timer,
# the sequencer and the residue unit beside the two event tables. Placed for timing alone, that
# logic packed the centre to the target density and left the spine's ends nearly empty, and
# global routing then overflowed between the tables (runs C13, C17). The routability mode
# spreads cells out of the crowded routing cells.

source $::env(PROJECT_DIR)/flow/common/open.tcl
source $platform/setRC.tcl

# routing estimate
# Metal2 and Metal3 are derated most, since the cells' pins crowd them.
set_routing_layers -signal Metal2-$global_place(top_layer) -clock Metal2-$global_place(top_layer)
foreach {layer adjustment} $global_place(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $global_place(density) \
  -pad_left $global_place(padding) -pad_right $global_place(padding)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# supplies of the cells that this stage added
global_connect

write_db $::env(OUTPUT)
