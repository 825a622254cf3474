# Timing model of the placed partition at one corner

source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lib $design($::env(CORNER)_libs) {
  read_liberty $lib
}
read_db $::env(INPUT)
read_sdc $design(sdc)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

write_timing_model -library_name $design(top)_$::env(CORNER) -cell_name $design(top) $::env(VIEWS)/$design(top)_$::env(CORNER).lib
