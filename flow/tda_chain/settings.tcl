# tda_chain flow settings, one array per stage
# A stage reruns when its own array, its scripts or the database before it change.

# design
set design(top) tda_chain
set design(sdc) constraints/tda_chain_func.sdc
set design(sdc_shift) constraints/tda_chain_shift.sdc
set design(macro_lefs) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
set design(slow_libs) [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set design(typ_libs) [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
set design(fast_libs) [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
# Extraction rules are nominal, so capacitance is scaled for the slow and fast corners.
set design(rcx_rules) IHP_rcx_patterns.rules
set design(capacitance_scale) {slow 1.12 typ 1.0 fast 0.88}

# floorplan
# Standard cells plus SRAMs over the core. Scan flops and placement repair are counted in ahead of time.
# The aspect is wider than 1.5:1, so that two partitions side by side over a spine of top logic
# give the block its 1.5:1 (design plan, Floorplan).
set floorplan(utilization) 0.53
set floorplan(repair_growth) 1.02
set floorplan(aspect) 1.75
set floorplan(macro_room) 100.0
set floorplan(margin_x) 4.8
set floorplan(margin_y) 3.78
# Release 1.3's core (die 1288.32 x 740.88 um = 954,491 um2, under the 955,000 um2 goal). Release 2.0's
# synthesis would size it 1279.68 x 733.32; the placed utilization moved by less than half a point,
# so the released outline stays.
set floorplan(core_size) {1278.72 733.32}

# macro placement
set macros(master) RM_IHPSG13_1P_512x32_c2_bm_bist
set macros(gap) 0.0
set macros(halo) 12.0

# pin placement
set pins(layer) Metal4
set pins(pitch) 0.96
set pins(end_margin) 12.0
set pins(width) 0.2
set pins(depth) 1.0

# scan stitching
set stitch(chains) 4
set stitch(enable_port) scan_en
set stitch(in_port) scan_in
set stitch(out_port) scan_out
set stitch(band_height) 15.12

# power grid
set pdn(rail_width) 0.44
set pdn(metal5_width) 2.2
set pdn(topmetal1_width) 4.0
set pdn(topmetal1_pitch) 75.84
set pdn(sram_master) RM_IHPSG13_1P_512x32_c2_bm_bist
set pdn(sram_halo) 2.0
set pdn(sram_metal5_pitch) 15.12
set pdn(sram_metal5_offset) 3.0

# global placement
set global_place(density) 0.62
set global_place(top_layer) Metal5
set global_place(padding) 1
set global_place(layer_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# spare cells
# A cluster holds what a late fix in the control or gating logic needs: two registers and a few
# gates. 6 x 4 clusters give about 2% of the cell area and keep every row within 150 um of one.
set spares(cells) {
  sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1 sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_buf_1 1 sg13g2_buf_4 1
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_xnor2_1 1
}
set spares(tie) sg13g2_tielo/L_LO
# The tie-high holds the reset of an ECO register, which needs a tie cell that no repair shares.
set spares(tie_high) sg13g2_tiehi/L_HI
set spares(tie_fanout) 8
set spares(columns) 6
set spares(rows) 4
set spares(cluster_rows) 3
set spares(north_band) 20.0
set spares(partition) none
set spares(partition_band) 0.0
set spares(macro_clearance) 15.0

# repair
set repair(top_layer) Metal5
set repair(port_buffer) sg13g2_buf_4
set repair(setup_margin) 0.0
set repair(tns_percent) 100
set repair(max_utilization) 80

# detailed placement
set detail_place(max_displacement) {500 100}

# timing report
set timing(top_layer) Metal5
set timing(paths) 20

# clock tree and its repair
# Leaves are clustered by 8 because of the Liberty fanout limit, and the root gets a buffer every
# 100 um on its way from the pin.
set cts(clock) clk
set cts(root_gate) u_root_gate*
set cts(top_layer) Metal5
set cts(cluster_size) 8
set cts(cluster_diameter) 60
set cts(buffer_distance) 100
set cts(branch_buffer_distance) 20
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts(root_buffer) sg13g2_buf_8
set cts(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set cts(max_displacement) {500 100}
set cts(setup_margin) 0.05
set cts(hold_margin) 0.03
set cts(max_hold_buffer_percent) 20
set cts(max_utilization) 80
set cts(ungated_buffer) sg13g2_buf_8
# Delay chains of the tree are rebuilt from delay cells, with buffers for the remainder. The
# stage delays are those of each cell in a chain of its own kind, slow and fast, in ns.
set cts(delay_pattern) delaybuf_*
set cts(delay_cell) sg13g2_dlygate4sd3_1
set cts(delay_cell_delay) {slow 0.593 fast 0.255}
set cts(delay_buffer) sg13g2_buf_2
set cts(delay_buffer_delay) {slow 0.108 fast 0.046}
set cts(tie_high) sg13g2_tiehi/L_HI
set cts(tie_low) sg13g2_tielo/L_LO
set cts(tie_loads) 7
set cts(tie_span) 80.0
set cts(test_ports) {scan_en test_mode}

# global routing
set global_route(top_layer) Metal5
set global_route(layer_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set global_route(congestion_iterations) 50
set global_route(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set global_route(diode) sg13g2_antennanp
set global_route(diode_pin) A
set global_route(antenna_iterations) 5
set global_route(antenna_margin) 20
set global_route(max_displacement) {500 100}
set global_route(macro_diodes) macro_diodes.tcl
set global_route(diode_gap) 2.5
set global_route(setup_margin) 0.0
# Hold is repaired here only to a small margin, since the ECO stage repairs it again on the
# extracted wiring. Release 1.1's margin of 0.12 ns added 278 cells here, and 249 of them left more
# hold slack than their own delay on its final wiring.
set global_route(hold_margin) 0.03
set global_route(max_utilization) 80

# detailed routing
set detail_route(top_layer) Metal5
set detail_route(end_iteration) 64
set detail_route(diode) sg13g2_antennanp
set detail_route(antenna_rounds) 3
set detail_route(antenna_margin) 10

# ECO on the routed database
# Extraction read fast-corner hold up to 0.1 ns below the global-routing estimate, and slews and
# loads over their limits on nets that detailed routing took the long way round, so both are
# repaired once more on the extracted wiring.
# Flat timing across both levels read hold inside a partition a few ps worse than alone.
set eco(top_layer) Metal5
set eco(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# The whole new route moved an SRAM data input's slew by 27% (A_DIN[29] 0.491 to 0.623 ns against
# 0.595, run D2, behind a hold delay cell on a 250 um net to both SRAMs). A margin of 1.2 found 2
# of the SRAM data pins within reach of their limit, 1.5 (the top's) finds all 12.
set eco(capacitance_margin) 1.5
set eco(buffers) sg13g2_buf_*
set eco(strong_buffer) sg13g2_buf_16
set eco(driver_buffer) sg13g2_buf_8
# In the partition a stronger driver was enough for the SRAM inputs (runs/, T4).
set eco(macro_input_buffers) 0
set eco(setup_margin) 0.0
set eco(hold_margin) 0.06
set eco(max_utilization) 80
set eco(max_displacement) {500 100}
set eco(layer_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set eco(congestion_iterations) 50
set eco(end_iteration) 64
set eco(diode) sg13g2_antennanp
set eco(antenna_rounds) 3
set eco(antenna_margin) 10

# fill, GDS and parasitics
set final(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final(gds_files) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds]
set final(gds_allow_empty) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# views for the top
set views(corners) {slow typ fast}
