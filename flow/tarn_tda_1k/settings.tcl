# tarn_tda_1k flow settings: release 2.0's, around four tda_chain_1k partitions
# The partition's views come from build/tda_chain_1k (stages.py), under release 2.0's cell names.

source $::env(PROJECT_DIR)/flow/tarn_tda/settings.tcl

# macro placement
# On the derivative's die the 24 um band beside the event tables pushed logic to the spine's west
# end, whose overflow then took nets there 4 to 20 times their length (C19: -1.700 ns routed,
# -8.485 ns after the stage's repair). With 12 um the stage routed at -0.786 ns, with none at
# -0.888 ns (V12, V13).
set macros(pin_band) 12.0

# detailed placement
# Global placement left a correlator register over a southern partition, 650 um below the spine
# (run C18), beyond release 2.0's reach of 100 um (the setting is in microns).
set detail_place(max_displacement) {500 800}

# global routing
# The SRAM and partition input diodes are release 2.0's script, which global_route.tcl sources from the level's folder.
set global_route(macro_diodes) ../tarn_tda/macro_diodes.tcl
# On the derivative's smaller die, Metal2 derated 0.3 left overflow at the spine's west end and in
# the south channel, and its removal took nets there 4 to 20 times their length (run C18): routed
# setup -12.27 ns. With C14's settings its global route ended at -0.311 ns.
set global_route(layer_adjustments) {Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.0 TopMetal1 0.05}
set eco(layer_adjustments) {Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.0 TopMetal1 0.05}
set cts(gate_route_adjustments) {Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.0 TopMetal1 0.05}
