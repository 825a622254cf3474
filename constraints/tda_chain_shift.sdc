# tda_chain, mode shift

# clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Shift selects every scan flop's scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode forces every clock gate on and keeps reset off the flops, so the whole chain shifts.
set_case_analysis 1 [get_ports test_mode]

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets
# The partition takes the block's shift budget of 10 ns on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 10.0

# every input but the clock
set inputs [get_ports {in_data[*] in_valid rst_n carrier_en strap_carrier strap_dir sw_strobe sw_action[*] cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# every output
set outputs [get_ports {cfg_rdata[*] chain_active out_data[*] out_valid scan_out[*]}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
