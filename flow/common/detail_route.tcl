# Detailed routing, then antenna repair and rerouting until the antenna check is clean

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/corners.tcl
set_routing_layers -signal Metal2-$detail_route(top_layer) -clock Metal2-$detail_route(top_layer)
set_thread_count $::env(NUM_CORES)

set markers [route_clean detail_route $detail_route(end_iteration) $detail_route(diode) \
  $detail_route(antenna_rounds) $detail_route(antenna_margin)]

# supplies of the cells that this stage added
global_connect

# The database is written either way, to look at the markers.
write_db $::env(OUTPUT)
puts "detail_route: $markers router markers"
if {$markers > 0} {
  error "detail_route: $markers markers left, see $reports/detail_route_drc.rpt"
}
