# Detailed routing, then antenna repair and rerouting until the antenna check is clean

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/corners.tcl
set_routing_layers -signal Metal2-$detail_route(top_layer) -clock Metal2-$detail_route(top_layer)
set_thread_count $::env(NUM_CORES)

set route_args [list \
  -droute_end_iter $detail_route(end_iteration) \
  -output_drc $reports/detail_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# antennas
# Each round places diodes where the routed wires still break the ratio, and reroutes.
set rounds 0
while {[check_antennas -report_file $reports/detail_route_antennas.rpt] && $rounds < $detail_route(antenna_rounds)} {
  repair_antennas $detail_route(diode) -iterations 1 -ratio_margin $detail_route(antenna_margin)
  detailed_route {*}$route_args
  incr rounds
}
puts "detail_route: $rounds antenna rounds"

# router markers
set markers 0
if {[file exists $reports/detail_route_drc.rpt]} {
  set handle [open $reports/detail_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

# supplies of the cells that this stage added
global_connect

write_db $::env(OUTPUT)

# The database is written either way, to look at the markers.
puts "detail_route: $markers router markers"
if {$markers > 0} {
  error "detail_route: $markers markers left, see $reports/detail_route_drc.rpt"
}
