# Routing-congestion map of a top database's spine, as the OpenROAD viewer draws it on a global
# route of the global-route stage's derating (overflow allowed), for the run records.
# Generator of runs/tarn_tda_v17_congestion.png and runs/tarn_tda_v25_congestion.png (then cut
# to 800 px with ImageMagick: convert IN -resize 800x -colors 64 OUT).
# PROJECT_DIR=. LEVEL=tarn_tda BUILD_DIR=build/tarn_tda PARTITION_VIEWS=build/tda_chain/views \
#   INPUT=build/tarn_tda/13_cts.odb OUT=DIR QT_QPA_PLATFORM=offscreen \
#   openroad -gui -exit -no_init scripts/congestion_map.tcl
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/corners.tcl
set_routing_layers -signal Metal2-$global_route(top_layer) -clock Metal2-$global_route(top_layer)
foreach {layer adjustment} $global_route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowNumbers 0
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area {0 700 2700 1100} -width 1600 $::env(OUT)/cong_spine.png
