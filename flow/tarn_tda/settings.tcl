# tarn_tda flow settings, one array per stage
# A stage reruns when its own array, its scripts or the database before it change.

# design
# The partition's views come from its routed database (stages.py --partition).
set design(top) tarn_tda
set design(sdc) constraints/tarn_tda_func.sdc
set design(sdc_shift) constraints/tarn_tda_shift.sdc
set design(macro_lefs) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $::env(PARTITION_VIEWS)/tda_chain.lef]
set design(slow_libs) [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $::env(PARTITION_VIEWS)/tda_chain_slow.lib]
set design(typ_libs) [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib $::env(PARTITION_VIEWS)/tda_chain_typ.lib]
set design(fast_libs) [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $::env(PARTITION_VIEWS)/tda_chain_fast.lib]
# Extraction rules are nominal, so capacitance is scaled for the slow and fast corners.
set design(rcx_rules) IHP_rcx_patterns.rules
set design(capacitance_scale) {slow 1.12 typ 1.0 fast 0.88}

# floorplan
# The partitions' channels carry the south ports up to the spine and stay under 60 um. The spine
# is filled to a third only: beside the event tables it carries every net along the die, and at
# half full global routing overflowed there.
set floorplan(partition) tda_chain
set floorplan(channel) 57.6
set floorplan(margin_x) 9.6
set floorplan(margin_y) 7.56
set floorplan(spine_utilization) 0.33
set floorplan(repair_growth) 1.05
set floorplan(spine_min_rows) 12
# Release 1.0's spine of 70 rows (264.60 um), so that later RTL changes keep its outline and pins.
set floorplan(spine_rows) 70

# macro placement
# Partitions sit on the die's corners with the channels between them. The event tables keep a
# macro-free stretch of the spine's centre clear for the sums, the frame timer and the sequencer.
set macros(partition) tda_chain
set macros(table) RM_IHPSG13_1P_256x32_c2_bm_bist
set macros(spine_centre) 360.0
set macros(halo) 12.0
set macros(partition_halo) 2.0
# No cell within this much of a table's pin edge beyond its halo (macros.tcl)
set macros(pin_band) 24.0

# pin placement
set pins(side_layer) Metal3
set pins(bottom_layer) Metal2
set pins(side_pitch) 1.26
set pins(bottom_pitch) 0.96
set pins(width) 0.2
set pins(depth) 1.0

# power grid
set pdn(rail_width) 0.44
set pdn(topmetal1_width) 4.0
set pdn(topmetal1_pitch) 75.84
set pdn(topmetal2_width) 6.0
set pdn(topmetal2_pitch) 60.0
set pdn(partition_master) tda_chain
set pdn(table_master) RM_IHPSG13_1P_256x32_c2_bm_bist
set pdn(table_halo) 2.0
set pdn(metal5_width) 2.2
set pdn(table_metal5_pitch) 15.12
set pdn(table_metal5_offset) 3.0

# scan stitching
set stitch(chains) 4
set stitch(enable_port) scan_en
set stitch(in_port) scan_in
set stitch(out_port) scan_out
set stitch(band_height) 15.12
# The block's eight chains: the top's own four lead into the downlink partitions' chains, and the
# uplink partitions' chains make the other four.
set stitch(join) {
  {own:0 u_chain_dl1:0 u_chain_dl0:0} {own:1 u_chain_dl1:1 u_chain_dl0:1}
  {own:2 u_chain_dl1:2 u_chain_dl0:2} {own:3 u_chain_dl1:3 u_chain_dl0:3}
  {u_chain_ul1:0 u_chain_ul0:0} {u_chain_ul1:1 u_chain_ul0:1}
  {u_chain_ul1:2 u_chain_ul0:2} {u_chain_ul1:3 u_chain_ul0:3}
}

# global placement
set global_place(density) 0.6
set global_place(top_layer) TopMetal1
set global_place(padding) 1
set global_place(layer_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# spare cells
# A cluster holds what a late fix in the frame timing, sequencer or parser needs: a register and
# a few gates of control logic. The spine is 265 um tall, so two rows of 14 clusters are needed to
# keep every row within 120 um of one, though that is more than 2% of the cell area.
# No clock gate in the top's clusters: with the ties shared, the top's other cells shrank and a
# gate per cluster took the spares over 2.5% of them. An ECO register with an enable recirculates
# through the cluster's mux2.
set spares(cells) {
  sg13g2_sdfrbpq_1 1 sg13g2_inv_1 1 sg13g2_inv_4 1 sg13g2_buf_1 1 sg13g2_buf_4 1
  sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_xnor2_1 1
}
set spares(tie) sg13g2_tielo/L_LO
# The tie-high holds the reset of an ECO register, which needs a tie cell that no repair shares.
set spares(tie_high) sg13g2_tiehi/L_HI
set spares(tie_fanout) 8
set spares(columns) 14
set spares(rows) 2
set spares(cluster_rows) 2
set spares(north_band) 0.0
set spares(partition) tda_chain
set spares(partition_band) 15.0
set spares(macro_clearance) 15.0

# repair
set repair(top_layer) TopMetal1
set repair(port_buffer) sg13g2_buf_4
set repair(setup_margin) 0.0
set repair(tns_percent) 100
# The partitions fill most of the core, so the resizer's limit is counted over the whole die.
set repair(max_utilization) 98

# detailed placement
set detail_place(max_displacement) {500 100}

# timing report
set timing(top_layer) TopMetal1
set timing(paths) 20

# clock tree and its repair
# A built trunk runs from the south pin to the root at the die's centre and on, mirrored, to the
# four partition clock pins. Lines of pad buffers on the branches and ahead of the own tree make
# the partitions' registers, not their clock pins, arrive with the top's own registers.
set cts(clock) clk
set cts(top_layer) TopMetal1
set cts(partition) tda_chain
set cts(partition_clock_pin) clk
set cts(trunk_buffer) sg13g2_buf_8
set cts(trunk_distance) 220.0
set cts(pad_cell) sg13g2_buf_2
set cts(own_pad_cells) 4
set cts(partition_pad_cells) 4
set cts(clock_gate) sg13g2_slgcp_*
# A clock gate whose registers lie in groups more than this far apart along the die gets a copy
# for each far group (gate_clones.tcl).
set cts(gate_gap) 300.0
# Each gated group of registers is brought within this much of the own registers' mean arrival
# at the slow corner by delay cells ahead of its gate (gate_arrivals.tcl), in up to this many rounds.
set cts(gate_clock_pin) CLK
set cts(gate_tolerance) 0.08
set cts(gate_rounds) 3
set cts(gate_fanout) 8
# A gate or table moves up only onto a net of these drivers within this reach (um): in run C22 a
# gate lifted repeatedly onto the own tree's root took the ungated registers 1.9 ns later.
set cts(gate_lift_drivers) {clkbuf_* delaybuf_* clk_delay_* clk_gate_delay_* clk_far_buffer_*}
set cts(gate_lift_reach) 150.0
set cts(gate_reach) 0.6
# the global route on which the groups are evened out a second time: the global-route stage's own
set cts(gate_route_adjustments) {Metal2 0.3 Metal3 0.1 Metal4 0.08 Metal5 0.0 TopMetal1 0.08}
set cts(gate_route_iterations) 50
set cts(cluster_size) 8
set cts(cluster_diameter) 60
set cts(buffer_distance) 100
set cts(branch_buffer_distance) 20
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts(root_buffer) sg13g2_buf_8
set cts(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set cts(max_displacement) {500 100}
set cts(setup_margin) 0.05
set cts(max_utilization) 98
set cts(max_wire_length) 300
set cts(far_driver) sg13g2_buf_*
set cts(far_sink) 150.0
set cts(far_buffer) sg13g2_buf_4
set cts(leaf_nets) clknet_leaf_*
set cts(table) RM_IHPSG13_1P_256x32_c2_bm_bist
set cts(table_buffer) sg13g2_buf_2
set cts(table_clock_pin) A_CLK
set cts(rebuffer_from) {u_reset.top_rst_n$_DFF_P_}
set cts(rebuffer_pin) Q
set cts(rebuffer_cells) sg13g2_buf_*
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
set cts(tie_macro_loads) 2
set cts(test_ports) {scan_en test_mode}

# global routing
# Beside the event tables the spine's horizontal layers run nearly full, so every layer is
# derated about half as much as in the partition. With 0.6 on Metal2 and 0.3 on Metal3, the
# router's overflow passes sent clock branches between the east event table and the partitions
# four to five times their length round the corridor, and hold failed by 1.7 ns at the
# captures behind them. Derated by half, no clock net came out over twice its estimate.
# Release 2.1's residue unit took the spine's placed cell area from 244,000 to 289,000 um2. With
# the horizontal layers derated so, global routing could not clear its overflow beside the tables;
# with every layer derated less, detailed routing did not converge, most of its violations being
# Metal2 shorts at the cells' pins. So Metal2 keeps that derating and the horizontal layers get
# less.
set global_route(top_layer) TopMetal1
set global_route(layer_adjustments) {Metal2 0.3 Metal3 0.1 Metal4 0.08 Metal5 0.0 TopMetal1 0.08}
set global_route(congestion_iterations) 50
set global_route(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set global_route(diode) sg13g2_antennanp
set global_route(diode_pin) A
set global_route(antenna_iterations) 5
set global_route(antenna_margin) 20
set global_route(max_displacement) {500 100}
# Extraction read setup 1.4 ns and hold 0.12 ns worse than the global-routing estimate on the
# first routed top, so both are repaired here with margin.
set global_route(setup_margin) 0.3
set global_route(hold_margin) 0.15
set global_route(shift_hold_margin) 0.15
set global_route(macro_diodes) macro_diodes.tcl
set global_route(partition) tda_chain
set global_route(table) RM_IHPSG13_1P_256x32_c2_bm_bist
set global_route(diode_gap) 2.5
set global_route(max_utilization) 98

# detailed routing
set detail_route(top_layer) TopMetal1
set detail_route(end_iteration) 64
set detail_route(diode) sg13g2_antennanp
set detail_route(antenna_rounds) 3
set detail_route(antenna_margin) 10

# ECO on the routed database
# Extraction read fast-corner hold up to 0.1 ns below the global-routing estimate, and slews and
# loads over their limits on nets that detailed routing took the long way round, so both are
# repaired once more on the extracted wiring.
# Flat timing across both levels read hold inside a partition a few ps worse than alone.
set eco(top_layer) TopMetal1
set eco(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# The reroute after the ECO took an event-table address net from 0.531 to 0.672 ns of slew, over
# the pin's 0.595 ns limit, so the top finds its slew and load misses with half as much capacitance
# again.
set eco(capacitance_margin) 1.5
set eco(buffers) sg13g2_buf_*
# The largest buffer moves too many neighbours in the crowded spine.
set eco(strong_buffer) sg13g2_buf_8
set eco(driver_buffer) sg13g2_buf_8
# The event tables are fed from the sequencer across the spine, so each input over its limit gets
# a buffer at the pin.
set eco(macro_input_buffers) 1
# Release 1.0 repaired to +0.19 ns here and lost it to the reroute that follows, which the
# repair judges without wires on the nets that it changed.
set eco(setup_margin) 0.4
set eco(hold_margin) 0.06
set eco(max_utilization) 98
set eco(max_displacement) {500 100}
set eco(layer_adjustments) {Metal2 0.3 Metal3 0.1 Metal4 0.08 Metal5 0.0 TopMetal1 0.08}
set eco(congestion_iterations) 50
set eco(end_iteration) 64
set eco(diode) sg13g2_antennanp
set eco(antenna_rounds) 3
set eco(antenna_margin) 10

# fill, GDS and parasitics
# All four partitions are instances of the one routed partition GDS, which holds its SRAMs.
set final(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final(gds_files) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds [file dirname $::env(PARTITION_VIEWS)]/final/tda_chain.gds]
set final(gds_allow_empty) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# views for hand-off
set views(corners) {slow typ fast}
