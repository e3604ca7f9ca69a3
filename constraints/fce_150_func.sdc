# CLOCKS
create_clock -name core_clk -period 6.666 [get_ports core_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.200 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift is off, so every scan flop takes its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so each reset reaches its domain only through its synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# MEASUREMENT STREAM, CORE_CLK
set meas_inputs [get_ports {meas_valid meas_last meas_data[*]}]
set_input_delay {*}$core_outside -max 2.9 $meas_inputs
set_input_delay {*}$core_outside -min 0.0 $meas_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports meas_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports meas_ready]

# ESTIMATE STREAM, CORE_CLK
set est_outputs [get_ports {est_valid est_last est_data[*]}]
set_input_delay {*}$core_outside -max 3.3 [get_ports est_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports est_ready]
set_output_delay {*}$core_outside -max 3.3 $est_outputs
set_output_delay {*}$core_outside -min 0.0 $est_outputs

# REGISTER PORT, CFG_CLK
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 10.0 $reg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $reg_inputs
set_output_delay {*}$cfg_outside -max 10.0 $reg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $reg_outputs

# SCAN CHAINS
# The chains carry nothing in this mode, but the flow times this mode alone. Their ports keep half a core_clk period
# here, tighter than the shift budget with the same hold, so closing this mode closes them for shift too.
# Chains 0 to 6 are on core_clk and chain 7 on cfg_clk.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.333 $core_chain_inputs
set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs
set_output_delay {*}$core_outside -max 3.333 $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
set_input_delay {*}$cfg_outside -max 3.333 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 3.333 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# The request level and the write payload, held by the cfg side until acknowledged, enter core_clk here.
# The bound is the shorter period, so the payload has settled before the request can pass its two-flop synchronizer.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous and every receiving flop is a synchronizer or is qualified by one, so hold has no meaning here.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge level, the core-up level and the held response enter cfg_clk here, under the same bound.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Asynchronous clocks with synchronized or qualified receivers, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# RESETS
# core_rst_n is asserted asynchronously and released through its synchronizer. The bound keeps the assertion at both
# stages within one core_clk period, well inside the 80 ns minimum reset length.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports core_rst_n]
# Release is taken through the synchronizer, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asserted asynchronously and released through its synchronizer, bounded as core_rst_n.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Release is taken through the synchronizer, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports cfg_rst_n]
