# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift: every scan flop takes its scan input, and the clock-gate test enables hold the gates open.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset ports drive their domains directly, bypassing the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# SCAN CHAINS 0 TO 6, CORE_CLK
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 8.0 $core_chain_inputs
set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs
set_output_delay {*}$core_outside -max 8.0 $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs

# SCAN CHAIN 7, CFG_CLK
set_input_delay {*}$cfg_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# The neighbours' paths do not change with the mode, so these ports keep their functional budgets at the shift period.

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

# CLOCK CROSSINGS
# No chain crosses a domain. The functional paths between the domains remain, because a flop's data checks do not depend
# on its scan enable, but they carry nothing while shifting. They are bounded by one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous and the receiving data pins are ignored in shift, so hold is not checked.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The same functional paths in the other direction, bounded by one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Receiving data pins are ignored in shift, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# RESETS
# The tester holds both resets inactive through shift. With scan_mode high each port reaches every flop of its domain
# through the bypass, so it is bounded by one shift period like any asynchronous input.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n]
# The reset does not switch while shifting, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n reaches the cfg_clk flops through its bypass, bounded as core_rst_n.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The reset does not switch while shifting, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports cfg_rst_n]
