# SECOND REVISION
# The frame-start copy of SOLVER_CTRL changes only when a frame's first word is taken, and meas_ready stays low from a
# good frame's last word until its estimate has left, so no copy changes during a solve. Its paths through the S4 shift
# and threshold compare to the lanes have two cycles for setup, with hold at the launching edge. An assertion in fce.sv,
# checked in every bench run, requires that the copy never changes at the edge before a current write or a bypass.
set frame_settings [get_cells {
  u_regs.frame_solver_fields\[0\]_reg u_regs.frame_solver_fields\[1\]_reg
  u_regs.frame_solver_fields\[2\]_reg u_regs.frame_solver_fields\[3\]_reg
  u_regs.frame_leave_k\[0\]_reg u_regs.frame_leave_k\[1\]_reg u_regs.frame_leave_k\[2\]_reg u_regs.frame_leave_k\[3\]_reg}]
set lane_registers [get_cells {g_lane*.u_lane.g_current*.value*_reg g_lane*.u_lane.multiplicand_q*_reg}]
set_multicycle_path 2 -setup -from $frame_settings -to $lane_registers
set_multicycle_path 1 -hold -from $frame_settings -to $lane_registers
