# tda_chain_1k flow settings: release 2.0's, then what the single 1024x32 SRAM changes
# stages.py keys each stage on both files' lines of its array.

source $::env(PROJECT_DIR)/flow/tda_chain/settings.tcl

# design
set design(macro_lefs) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef]
set design(slow_libs) [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib]
set design(typ_libs) [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib]
set design(fast_libs) [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib]

# floorplan
# The width is the narrowest on the Metal4 pitch pair whose die reaches 1,273 um, below which the
# block's macro-free spine centre falls under 300 um. The height is set in rows for 53% placed
# utilization (cells without spares, and the SRAM, over the core).
set floorplan(core_size) {1264.32 710.64}

# macro placement
# The SRAM's place along the south edge, as the share of the free width west of it (0.5 centres it).
set macros(master) RM_IHPSG13_1P_1024x32_c2_bm_bist
set macros(position) 0.5

# power grid
set pdn(sram_master) RM_IHPSG13_1P_1024x32_c2_bm_bist

# fill, GDS and parasitics
set final(gds_files) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds]

# global routing
# Diodes beside the input ports' loads as well as at the SRAM's inputs (macro_diodes.tcl).
set global_route(macro_diodes) macro_diodes.tcl
