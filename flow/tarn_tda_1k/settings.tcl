# tarn_tda_1k flow settings: release 2.0's, around four tda_chain_1k partitions
# The partition's views come from build/tda_chain_1k (stages.py), under release 2.0's cell names.

source $::env(PROJECT_DIR)/flow/tarn_tda/settings.tcl

# global routing
# The SRAM and partition input diodes are release 2.0's script, which global_route.tcl sources from the level's folder.
set global_route(macro_diodes) ../tarn_tda/macro_diodes.tcl

# detailed placement
# Global placement left a correlator register over a southern partition, 650 um below the spine
# (run C18), beyond release 2.0's reach of 100 um (the setting is in microns).
set detail_place(max_displacement) {500 800}
