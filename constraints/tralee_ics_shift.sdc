# Tralee-ICS scan shift mode

# Mode
# Shift holds both test straps high, so scan_clk clocks the core and ring domains through their clock muxes and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Clocks
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 0.260 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Electrical environment
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {est_valid est_first est_data[*]}]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$scan_outside -max 20.000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.000 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 20.000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.000 [get_ports {scan_out[*]}]

# Functional ports
set_input_delay {*}$scan_outside -max 20.000 [get_ports {tx_valid tx_first tx_data[*] mute err_valid err_first err_data[*] est_ready}]
set_input_delay {*}$scan_outside -min 0.000 [get_ports {tx_valid tx_first tx_data[*] mute err_valid err_first err_data[*] est_ready}]
set_input_delay {*}$scan_outside -max 20.000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$scan_outside -min 0.000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$scan_outside -max 20.000 [get_ports {tx_ready err_ready est_valid est_first est_data[*]}]
set_output_delay {*}$scan_outside -min 0.000 [get_ports {tx_ready err_ready est_valid est_first est_data[*]}]
set_output_delay {*}$scan_outside -max 20.000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$scan_outside -min 0.000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
# While shifting, every flop loads its scan input, the tester holds the functional inputs still and reads only scan_out.
set_false_path -from [get_ports {tx_valid tx_first tx_data[*] mute err_valid err_first err_data[*] est_ready}]
set_false_path -from [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_false_path -to [get_ports {tx_ready err_ready est_valid est_first est_data[*]}]
set_false_path -to [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# Resets
# The tester holds both resets inactive while shifting. Bound them as in functional mode, without the removal check.
set_max_delay 8.680 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 50.000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
