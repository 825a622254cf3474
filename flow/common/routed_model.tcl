# Timing model of the routed partition at one corner, on its extracted parasitics

source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
foreach lib $design($::env(CORNER)_libs) {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name $design(top)_$::env(CORNER) -cell_name $design(top) \
  $::env(VIEWS)/$design(top)_$::env(CORNER).lib
