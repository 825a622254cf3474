# Global routing of the top: the common stage, with rebuffer chains taken out after setup repair
source $::env(PROJECT_DIR)/flow/tarn_tda/rebuffer_chains.tcl
source $::env(PROJECT_DIR)/flow/common/global_route.tcl
