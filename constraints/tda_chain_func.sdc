# tda_chain, mode func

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
# Both sides of every partition port are registered near the pin. The first budget gave each side
# half the period. The budgets below are the one revision, from the first flat timing across both
# levels: each is the top's worst delay to or from the pin in the four places, plus half of the
# margin that the two sides left together, so that both keep the same slack.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample input, from the top's port register
set sample_in [get_ports {in_data[*] in_valid}]
set_input_delay {*}$outside -max 4.45 $sample_in
set_input_delay {*}$outside -min 0.0 $sample_in

# reset, carrier enable and straps, from the top's distribution register
set reset_in [get_ports {rst_n carrier_en strap_carrier strap_dir}]
set_input_delay {*}$outside -max 5.30 $reset_in
set_input_delay {*}$outside -min 0.0 $reset_in

# switching strobe and action, from the top's distribution register
set switch_in [get_ports {sw_strobe sw_action[*]}]
set_input_delay {*}$outside -max 4.15 $switch_in
set_input_delay {*}$outside -min 0.0 $switch_in

# configuration, from the top's distribution register
set config_in [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 3.90 $config_in
set_input_delay {*}$outside -min 0.0 $config_in

# read data and activity, to the top's capture registers
set control_out [get_ports {cfg_rdata[*] chain_active}]
set_output_delay {*}$outside -max 5.80 $control_out
set_output_delay {*}$outside -min 0.0 $control_out

# sample output, to the top's capture register
set sample_out [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -max 4.90 $sample_out
set_output_delay {*}$outside -min 0.0 $sample_out

# scan
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 5.40 $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max 5.45 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
