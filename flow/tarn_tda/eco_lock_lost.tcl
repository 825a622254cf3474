# Metal-only ECO of release 1.2's top: SYNC_STATUS bit 4 (lock lost) and ID revision 2
# Sourced by flow/common/metal_eco.tcl. Nets and cells are those of release 1.2's final netlist.
# Spare clusters: 7 beside the parser's answer registers, 10 and 11 beside the lock register and the
# index decoder, 12 beside the read multiplexer of answer bits 1 and 4.

# new nets
foreach name {
  eco_read_taken_near eco_read_taken eco_locked_last eco_lock_fell eco_read_clear_n
  eco_lock_lost_next_n eco_lock_lost_kept eco_lock_lost_next eco_lock_lost
  eco_status_lock_lost_n eco_read_bit4_n eco_read_index0_n eco_read_bit1_n eco_read_bit0_select
} {
  eco_net $name
}

# read of a top register taken: stage_pipe[0] & stage_top_read, then a buffer for the 380 um to cluster 11
eco_connect spare_7_and2_1_1 A {u_parser.stage_pipe\[0\]}
eco_connect spare_7_and2_1_1 B u_parser.stage_top_read
eco_connect spare_7_and2_1_1 X eco_read_taken_near
eco_use spare_7_and2_1_1 "read_taken = stage_pipe\[0\] & stage_top_read"
eco_connect spare_7_buf_4_1 A eco_read_taken_near
eco_connect spare_7_buf_4_1 X eco_read_taken
eco_use spare_7_buf_4_1 "read_taken, buffered towards cluster 11"

# locked_last: copy of locked on locked's own clock leaf, RESET_B held by locked's tie-high
# Synchronous resets are in the D logic, and the copy needs none (locked is 0 through reset).
eco_connect spare_10_sdfrbpq_1_1 CLK clknet_5_18_0_clk_regs
eco_connect spare_10_sdfrbpq_1_1 RESET_B net3015
eco_connect spare_10_sdfrbpq_1_1 D locked
eco_connect spare_10_sdfrbpq_1_1 Q eco_locked_last
eco_use spare_10_sdfrbpq_1_1 "register u_registers.locked_last (D = locked), off the scan chains"

# lock_fell = locked_last & ~locked, as a multiplexer whose A1 stays on its tie-low
eco_connect spare_10_mux2_1_1 A0 eco_locked_last
eco_connect spare_10_mux2_1_1 S locked
eco_connect spare_10_mux2_1_1 X eco_lock_fell
eco_use spare_10_mux2_1_1 "lock_fell = locked ? 0 : locked_last"

# clear: read_taken & (read_index == 7), inverted; _05629_ is the read multiplexer's select of index 7
eco_connect spare_11_nand2_1_1 A eco_read_taken
eco_connect spare_11_nand2_1_1 B _05629_
eco_connect spare_11_nand2_1_1 Y eco_read_clear_n
eco_use spare_11_nand2_1_1 "~read_sync_status = ~(read_taken & read_index == 7)"

# next state: rst_n & (lock_fell | (lock_lost & ~read_sync_status))
# net5863 is a true copy of the top reset (buffer max_length5872), with one load before the patch.
eco_connect spare_11_a21oi_1_1 A1 eco_lock_lost
eco_connect spare_11_a21oi_1_1 A2 eco_read_clear_n
eco_connect spare_11_a21oi_1_1 B1 eco_lock_fell
eco_connect spare_11_a21oi_1_1 Y eco_lock_lost_next_n
eco_use spare_11_a21oi_1_1 "~(lock_lost & ~read_sync_status | lock_fell)"
eco_connect spare_11_inv_1_1 A eco_lock_lost_next_n
eco_connect spare_11_inv_1_1 Y eco_lock_lost_kept
eco_use spare_11_inv_1_1 "lock_lost & ~read_sync_status | lock_fell"
eco_connect spare_11_mux2_1_1 A1 eco_lock_lost_kept
eco_connect spare_11_mux2_1_1 S net5863
eco_connect spare_11_mux2_1_1 X eco_lock_lost_next
eco_use spare_11_mux2_1_1 "synchronous reset: rst_n ? next : 0 (A0 on its tie-low)"

# lock_lost register on the same leaf, which then has 8 sinks, the Liberty fanout limit
eco_connect spare_11_sdfrbpq_1_1 CLK clknet_5_18_0_clk_regs
eco_connect spare_11_sdfrbpq_1_1 RESET_B net3015
eco_connect spare_11_sdfrbpq_1_1 D eco_lock_lost_next
eco_connect spare_11_sdfrbpq_1_1 Q eco_lock_lost
eco_use spare_11_sdfrbpq_1_1 "register u_registers.lock_lost, off the scan chains"

# answer bit 4: _05862_ is ~(read data bit 4) of the register multiplexer, which the command branch
# ignores (_12172_ is an o21ai with command_valid on A1). It becomes _05862_ & ~(index 7 & lock_lost).
# net5567 is a buffered copy of the index-7 select.
eco_connect spare_12_nand2_1_1 A net5567
eco_connect spare_12_nand2_1_1 B eco_lock_lost
eco_connect spare_12_nand2_1_1 Y eco_status_lock_lost_n
eco_use spare_12_nand2_1_1 "~(read_index == 7 & lock_lost)"
eco_connect spare_12_mux2_1_1 A1 _05862_
eco_connect spare_12_mux2_1_1 S eco_status_lock_lost_n
eco_connect spare_12_mux2_1_1 X eco_read_bit4_n
eco_use spare_12_mux2_1_1 "~(read data bit 4) with SYNC_STATUS bit 4, as an AND (A0 on its tie-low)"
eco_move_pin _12172_ A2 eco_read_bit4_n

# ID revision 2: ~(read_index == 0) from the decoder's halves, _05607_ = ~a1 & ~a0 and
# net2068 = ~a3 & ~a2. Their common NAND, _05608_, already drives 8 pins, the Liberty fanout limit.
eco_connect spare_10_nand2_1_1 A _05607_
eco_connect spare_10_nand2_1_1 B net2068
eco_connect spare_10_nand2_1_1 Y eco_read_index0_n
eco_use spare_10_nand2_1_1 "~(read_index == 0)"

# answer bit 1: _05900_ is ~(read data bit 1) into _12213_, whose A1 is command_valid, so the AND
# with ~(read_index == 0) sets bit 1 for ID
eco_connect spare_12_and2_1_1 A _05900_
eco_connect spare_12_and2_1_1 B eco_read_index0_n
eco_connect spare_12_and2_1_1 X eco_read_bit1_n
eco_use spare_12_and2_1_1 "~(read data bit 1) with ID bit 1 set"
eco_move_pin _12213_ A2 eco_read_bit1_n

# answer bit 0: _12229_ gives bit 0 of the register branch, ~((_05913_ | _05921_) & B1), with
# B1 = ~command_valid (net6522); B1 & ~(read_index == 0) takes ID's bit 0 out
eco_connect spare_10_and2_1_1 A net6522
eco_connect spare_10_and2_1_1 B eco_read_index0_n
eco_connect spare_10_and2_1_1 X eco_read_bit0_select
eco_use spare_10_and2_1_1 "~command_valid & ~(read_index == 0): ID bit 0 cleared"
eco_move_pin _12229_ B1 eco_read_bit0_select
