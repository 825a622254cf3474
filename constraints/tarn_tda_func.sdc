# tarn_tda, mode func

# clock
create_clock -name clk -period 8.68 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Function runs with scan shift off. Holding scan_en low selects every scan flop's D input.
set_case_analysis 0 [get_ports scan_en]
# Function runs with test mode off, so clock gates follow their enables and reset acts.
set_case_analysis 0 [get_ports test_mode]

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# fronthaul converter, west edge
set fronthaul_in [get_ports {fh_rx_data[*] fh_rx_valid}]
set_input_delay {*}$outside -max 4.7 $fronthaul_in
set_input_delay {*}$outside -min 0.0 $fronthaul_in
set fronthaul_out [get_ports {fh_tx_data[*] fh_tx_valid}]
set_output_delay {*}$outside -max 4.7 $fronthaul_out
set_output_delay {*}$outside -min 0.0 $fronthaul_out

# antenna converter, east edge
set antenna_in [get_ports {ant_rx_data[*] ant_rx_valid}]
set_input_delay {*}$outside -max 3.9 $antenna_in
set_input_delay {*}$outside -min 0.0 $antenna_in
set antenna_out [get_ports {ant_tx_data[*] ant_tx_valid}]
set_output_delay {*}$outside -max 3.9 $antenna_out
set_output_delay {*}$outside -min 0.0 $antenna_out

# steering word, south edge
set steering [get_ports {vcxo_word[*] vcxo_update}]
set_output_delay {*}$outside -max 3.1 $steering
set_output_delay {*}$outside -min 0.0 $steering

# straps and reset, south edge
set south_in [get_ports {strap_unit_id[*] strap_carrier_en[*] rst_n}]
set_input_delay {*}$outside -max 3.1 $south_in
set_input_delay {*}$outside -min 0.0 $south_in

# scan, south edge
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.1 $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max 3.1 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
