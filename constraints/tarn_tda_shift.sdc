# tarn_tda, mode shift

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every input but the clock
set inputs [get_ports {fh_rx_data[*] fh_rx_valid ant_rx_data[*] ant_rx_valid strap_unit_id[*] strap_carrier_en[*] rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# every output
set outputs [get_ports {fh_tx_data[*] fh_tx_valid ant_tx_data[*] ant_tx_valid vcxo_word[*] vcxo_update scan_out[*]}]
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
