# Tralee-ICS functional mode

# Mode
# Functional operation holds both test straps low, so only core_clk and ring_clk reach the registers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clocks
create_clock -name core_clk -period 8.680 [get_ports core_clk]
create_clock -name ring_clk -period 50.000 [get_ports ring_clk]
set_clock_uncertainty -setup 0.260 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]
set_clock_uncertainty -setup 1.000 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.050 [get_clocks ring_clk]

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
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Transmit spectra and mute
set_input_delay {*}$core_outside -max 3.500 [get_ports {tx_valid tx_first tx_data[*] mute}]
set_input_delay {*}$core_outside -min 0.000 [get_ports {tx_valid tx_first tx_data[*] mute}]
set_output_delay {*}$core_outside -max 3.500 [get_ports tx_ready]
set_output_delay {*}$core_outside -min 0.000 [get_ports tx_ready]

# Error spectra
set_input_delay {*}$core_outside -max 3.900 [get_ports {err_valid err_first err_data[*]}]
set_input_delay {*}$core_outside -min 0.000 [get_ports {err_valid err_first err_data[*]}]
set_output_delay {*}$core_outside -max 3.900 [get_ports err_ready]
set_output_delay {*}$core_outside -min 0.000 [get_ports err_ready]

# Leakage estimate
set_output_delay {*}$core_outside -max 4.300 [get_ports {est_valid est_first est_data[*]}]
set_output_delay {*}$core_outside -min 0.000 [get_ports {est_valid est_first est_data[*]}]
set_input_delay {*}$core_outside -max 4.300 [get_ports est_ready]
set_input_delay {*}$core_outside -min 0.000 [get_ports est_ready]

# Register ring
set_input_delay {*}$ring_outside -max 20.000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring_outside -min 0.000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring_outside -max 20.000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# Scan ports
# Scan data moves only while scan_en is high, which this mode never has.
set_input_delay {*}$ring_outside -max 20.000 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0.000 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max 20.000 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0.000 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max 20.000 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay {*}$core_outside -min 0.000 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_output_delay {*}$core_outside -max 20.000 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_output_delay {*}$core_outside -min 0.000 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
# The scan ports carry data only in shift mode, where they are timed against scan_clk.
set_false_path -from [get_ports {scan_in[*]}]
# The scan outputs are read only in shift mode, where they are timed against scan_clk.
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# Both resets are asserted asynchronously and released through a two-stage synchronizer in their own domain.
# Bound the raw reset to one period of its domain and drop the removal check, which the synchronizer makes moot.
set_max_delay 8.680 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 50.000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# Settings and counter snapshots cross by a four-phase level handshake. Each word is loaded no later than the level that qualifies it and is held until the handshake is idle again.
# Bound every crossing to one core_clk period so that a word settles before the far side's synchronizer shows the level, and drop the hold check.
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
