# Port buffers, electrical repair and setup repair on the placed design

source $::env(PROJECT_DIR)/flow/common/open.tcl
source $platform/setRC.tcl
set_routing_layers -signal Metal2-$repair(top_layer) -clock Metal2-$repair(top_layer)

# ports
buffer_ports -inputs -outputs -buffer_cell $repair(port_buffer)

# electrical
estimate_parasitics -placement
repair_design -max_utilization $repair(max_utilization)

# setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair(setup_margin) -max_utilization $repair(max_utilization) \
  -repair_tns $repair(tns_percent)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# supplies of the cells that this stage added
global_connect

write_db $::env(OUTPUT)
