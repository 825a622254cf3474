# Global placement, timing driven, with ideal clocks

source $::env(PROJECT_DIR)/flow/common/open.tcl
source $platform/setRC.tcl

# routing estimate
# Metal2 and Metal3 are derated most, since the cells' pins crowd them.
set_routing_layers -signal Metal2-$global_place(top_layer) -clock Metal2-$global_place(top_layer)
foreach {layer adjustment} $global_place(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -density $global_place(density) \
  -pad_left $global_place(padding) -pad_right $global_place(padding)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# supplies of the cells that this stage added
global_connect

write_db $::env(OUTPUT)
