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

# mean register arrival after the clock pin, which the top balances its own tree against
lassign [::clock_arrival::measure $cts(clock)] measured_clock registers means
if {![llength $registers]} {
  error "views: no register arrivals for $cts(clock)"
}
set handle [open $::env(VIEWS)/$design(top)_$::env(CORNER)_arrival.txt w]
puts $handle [format "%s %.4f" $measured_clock [sta::time_sta_ui [lindex [dict values $means] 0]]]
close $handle
