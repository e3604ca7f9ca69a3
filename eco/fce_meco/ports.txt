# Each port of fce_meco_patch and where it meets the base.
# signal: the value on that pin, taken from the pin's net or from any net that
#   buffers of the base copy it onto.
# old, new: the net that drove that D pin before the change, and the pin itself
#   after it.
# flop: the spare flop's pin.
port              kind    pin
latency_valid     signal  u_control.latency_valid_reg/Q
latency[0]        signal  u_control.latency[0]_reg/Q
latency[1]        signal  u_control.latency[1]_reg/Q
latency[2]        signal  u_control.latency[2]_reg/Q
latency[3]        signal  u_control.latency[3]_reg/Q
latency[4]        signal  u_control.latency[4]_reg/Q
latency[5]        signal  u_control.latency[5]_reg/Q
latency[6]        signal  u_control.latency[6]_reg/Q
latency[7]        signal  u_control.latency[7]_reg/Q
latency[8]        signal  u_control.latency[8]_reg/Q
latency[9]        signal  u_control.latency[9]_reg/Q
latency[10]       signal  u_control.latency[10]_reg/Q
latency[11]       signal  u_control.latency[11]_reg/Q
state_execute     signal  u_regs.state[2]_reg/Q
executing         signal  _150650_/X
op_write          signal  u_regs.op_write_reg/Q
op_status         signal  u_regs.op_select[2]_reg/Q
write_late        signal  u_port_cfg.req_wdata[4]_reg/Q
err_old           old     u_regs.resp_err_reg/D
err_new           new     u_regs.resp_err_reg/D
rdata_old         old     u_regs.resp_rdata[4]_reg/D
rdata_new         new     u_regs.resp_rdata[4]_reg/D
late              flop    Q
late_next         flop    D
-                 reset   u_regs.latency_last[0]_reg/RESET_B
