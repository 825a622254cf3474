# Trial V14 (runs/, Release 2.1): a timing ECO on the top's routed database, outside the build
#
# Run by hand like a flow stage, for example on C17's detailed-routing database:
#   PROJECT_DIR=$PWD LEVEL=tarn_tda INPUT=build/tarn_tda/15_detail_route.odb OUTPUT=OUT.odb \
#   BUILD_DIR=FOLDER PARTITION_VIEWS=build/tda_chain/views NUM_CORES=3 \
#   openroad -exit -no_init -threads 3 eco/timing_eco_trial.tcl
# It takes the rebuffer chains out, repairs setup and hold on the extracted wiring, and routes
# only the nets whose pins changed. In V14 the repair reached -0.605 ns, and the incremental
# detailed route then stopped on wires that the router read back as diagonal (DRT-1010).

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/corners.tcl
source $::env(PROJECT_DIR)/flow/tarn_tda/rebuffer_chains.tcl

# the trial's settings
array set timing_eco {
  top_layer TopMetal1
  dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  layer_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.08 Metal5 0.0 TopMetal1 0.08}
  setup_margin 0.1
  hold_margin 0.06
  max_utilization 98
  max_displacement {500 100}
  end_iteration 64
  diode sg13g2_antennanp
  antenna_rounds 3
  antenna_margin 10
}
set_dont_use $timing_eco(dont_use)
set_routing_layers -signal Metal2-$timing_eco(top_layer) -clock Metal2-$timing_eco(top_layer)
set_thread_count $::env(NUM_CORES)
foreach {layer adjustment} $timing_eco(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# extracted parasitics
set eco_dir $::env(BUILD_DIR)/timing_eco
file mkdir $eco_dir
read_extracted $eco_dir $design(top)
slack_line "timing_eco: extracted"

# every net's pins with their cells and places, to find the nets that the repair changes
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]
set cells_before [llength [$block getInsts]]

# wires of the nets whose pins changed
proc clear_changed {before} {
  set changed 0
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    incr changed
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $changed
}

# chains, setup and hold
# The chains go before the incremental global route starts: taken out during it, the router found
# no segment at the merged nets' pins (GRT-0703). The wrapper of rebuffer_chains.tcl repairs setup,
# takes out any chain that the repair strings, and repairs again without buffering.
puts "timing_eco: [remove_rebuffer_chains] chain buffers removed"
puts "timing_eco: [clear_changed $before] nets without their chain buffers"
set before [net_pins]
global_route -start_incremental
repair_timing -setup -setup_margin $timing_eco(setup_margin) -repair_tns 100 -max_utilization $timing_eco(max_utilization)
repair_timing -hold -hold_margin $timing_eco(hold_margin) -max_utilization $timing_eco(max_utilization)
detailed_placement -max_displacement $timing_eco(max_displacement)
check_placement -verbose

# wires of the changed nets only
set changed [clear_changed $before]
puts "timing_eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added or removed, $changed more nets routed again"
global_route -end_incremental -congestion_report_file $reports/timing_eco_congestion.rpt

# routing
set markers [route_clean timing_eco $timing_eco(end_iteration) $timing_eco(diode) $timing_eco(antenna_rounds) $timing_eco(antenna_margin)]
if {$markers > 0} {
  error "timing_eco: $markers router markers left"
}
write_db $::env(OUTPUT)

# timing on the new wiring
read_extracted $eco_dir $design(top)_routed
slack_line "timing_eco: routed"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/timing_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/timing_eco_hold.rpt
