# Haro-FCM 133 MHz grade, functional mode

# Clocks
create_clock -name clk_vec -period 7.50 [get_ports clk_vec]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sources this file again once the tree is built, and the port
# budgets below then count from the measured mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Functional use keeps the reset synchronizers out of their scan bypass
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports pch_*]
set_load 0.020 [get_ports {vec_* frec_* cfg_* scan_* clk_* rst_*}]

source /opt/signoff/sdc.tcl
set vec_timing [at_mean_arrival clk_vec]
set cfg_timing [at_mean_arrival clk_cfg]

# Pin-channel bus
set pch_inputs [get_ports {pch_cmp_lo* pch_cmp_hi*}]
set pch_outputs [get_ports {pch_valid pch_exp_lo* pch_exp_hi* pch_mask*}]
set_input_delay {*}$vec_timing -max 3.1 $pch_inputs
set_input_delay {*}$vec_timing -min 0.0 $pch_inputs
set_output_delay {*}$vec_timing -max 3.1 $pch_outputs
set_output_delay {*}$vec_timing -min 0.0 $pch_outputs

# Vector stream
set vec_inputs [get_ports {vec_valid vec_data* vec_addr*}]
set_input_delay {*}$vec_timing -max 3.9 $vec_inputs
set_input_delay {*}$vec_timing -min 0.0 $vec_inputs
set_output_delay {*}$vec_timing -max 3.9 [get_ports vec_ready]
set_output_delay {*}$vec_timing -min 0.0 [get_ports vec_ready]

# Fail-record stream
set frec_outputs [get_ports {frec_valid frec_data*}]
set_input_delay {*}$vec_timing -max 4.3 [get_ports frec_ready]
set_input_delay {*}$vec_timing -min 0.0 [get_ports frec_ready]
set_output_delay {*}$vec_timing -max 4.3 $frec_outputs
set_output_delay {*}$vec_timing -min 0.0 $frec_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_timing -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_timing -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_timing -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_timing -min 0.0 $cfg_outputs

# Scan ports
# scan_en is 0 in functional use, but it is timed here against both clocks so
# that the flow, which works from this file, buffers its tree and repairs hold
# on the shift paths. Chain 7 is the clk_cfg chain.
set vec_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set vec_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$vec_timing -max 2.0 [get_ports scan_en]
set_input_delay {*}$vec_timing -min 0.0 [get_ports scan_en]
set_input_delay {*}$cfg_timing -max 2.0 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_timing -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$vec_timing -max 2.0 $vec_scan_inputs
set_input_delay {*}$vec_timing -min 0.0 $vec_scan_inputs
set_input_delay {*}$cfg_timing -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_timing -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$vec_timing -max 2.0 $vec_scan_outputs
set_output_delay {*}$vec_timing -min 0.0 $vec_scan_outputs
set_output_delay {*}$cfg_timing -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_timing -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both resets assert asynchronously and release through two-flop
# synchronizers, so the port only has to reach the synchronizer flops within
# a vector cycle.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_vec_n rst_cfg_n}]
# The release edge is resampled, so removal at the first flop needs no check
set_false_path -hold -from [get_ports {rst_vec_n rst_cfg_n}]

# Register port crossings
# Requests, the restart answer, address and write data reach clk_vec
# through the agent's synchronizers and holding registers. One clk_vec period keeps every bit
# ahead of the second synchronizer edge that qualifies it.
set_max_delay 7.50 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_vec]
# The clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_vec]
# Acknowledge, restart level and read data go the other way, under the
# same one-period bound.
set_max_delay 7.50 -ignore_clock_latency -from [get_clocks clk_vec] -to [get_clocks clk_cfg]
# No phase relation in this direction either
set_false_path -hold -from [get_clocks clk_vec] -to [get_clocks clk_cfg]
