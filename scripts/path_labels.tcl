# LABEL RULES
# The first rule that matches a path names it. A rule gives the label, then
# glob patterns for the startpoint, the endpoint and the clocks (launch>capture,
# none for an unclocked start). A pattern with a slash names pins, one without
# names ports, and every pattern must match something in the design.
# The three rules after the resets are the classes that limit fce_150. They
# come ahead of the port, clock gate and banks rules that would otherwise
# take their paths.
set rules {
  "clock crossing"             *                            *                                                cfg_clk>core_clk
  "clock crossing"             *                            *                                                core_clk>cfg_clk
  "reset"                      core_rst_n                   *                                                *
  "reset"                      cfg_rst_n                    *                                                *
  "reset"                      *reset_sync.*/*              *                                                *
  "reset"                      *                            */RESET_B                                        *
  "bank read capture"          *                            u_banks.bank_read_data*_reg/D                    *
  "meas_valid to frame gate"   meas_valid                   u_regs.u_gate_frame.u_cell*/GATE                 *
  "step_first to lane gates"   u_solver.step_first*_reg/*   g_lane*.u_lane.u_gate_accumulator.u_cell*/GATE   *
  "scan port"                  scan_*                       *                                                *
  "scan port"                  *                            scan_*                                           *
  "meas port"                  meas_*                       *                                                *
  "meas port"                  *                            meas_*                                           *
  "est port"                   est_*                        *                                                *
  "est port"                   *                            est_*                                            *
  "reg port"                   reg_*                        *                                                *
  "reg port"                   *                            reg_*                                            *
  "scan chain"                 *                            */SCD                                            *
  "S1 lane product"            *                            g_lane*.u_lane.product_*_reg/D                   *
  "S2 slice reduction"         *                            g_slice*.u_slice.slice_*_reg/D                   *
  "S3 solver sum"              *                            u_solver.acc_q*_reg/D                            *
  "S4 shift, clamp, broadcast" u_solver.acc_q*_reg/*        g_lane*.u_lane.multiplicand_q*_reg/D             *
  "S4 shift, clamp, broadcast" u_solver.acc_q*_reg/*        g_lane*.u_lane.g_current*_reg/D                  *
  "S4 from frame settings"     u_regs.frame_*_reg/*         g_lane*.u_lane.multiplicand_q*_reg/D             *
  "S4 from frame settings"     u_regs.frame_*_reg/*         g_lane*.u_lane.g_current*_reg/D                  *
  "SRAM read capture"          *.u_macro/A_DOUT*            *                                                *
  "SRAM write"                 *                            *.u_macro/*                                      *
  "clock gate"                 *                            */GATE                                           *
  "register block"             u_regs.*/*                   *                                                *
  "register block"             *                            u_regs.*/*                                       *
  "register block"             u_port_cfg.*/*               *                                                *
  "register block"             *                            u_port_cfg.*/*                                   *
  "intake"                     *                            u_intake.*/*                                     *
  "control"                    *                            u_control.*/*                                    *
  "moments"                    *                            u_moments.*/*                                    *
  "output"                     *                            u_output.*/*                                     *
  "banks"                      *                            u_banks.*/*                                      *
  "lane"                       *                            g_lane*.u_lane.*/*                               *
  "slice"                      *                            g_slice*.u_slice.*/*                             *
  "solver"                     *                            u_solver.*/*                                     *
}

proc pattern_objects { pattern } {
  return [expr { [string match */* $pattern] ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern] }]
}

# Run after the constraints are read, because the clock patterns need them.
proc check_label_rules {} {
  foreach {label start end clocks} $::rules {
    foreach pattern [list $start $end] {
      if { $pattern eq "*" } {
        continue
      }
      set names [lmap object [pattern_objects $pattern] { get_full_name $object }]
      if { [lsearch -glob $names $pattern] < 0 } {
        error "rule \"$label\": $pattern matches nothing in the design"
      }
    }
    foreach clock [split $clocks >] {
      if { $clock ne "*" && [llength [get_clocks -quiet $clock]] == 0 } {
        error "rule \"$label\": no clock $clock"
      }
    }
  }
}

proc path_label { start end clocks } {
  foreach {label start_pattern end_pattern clock_pattern} $::rules {
    if { [string match $start_pattern $start] && [string match $end_pattern $end]
         && [string match $clock_pattern $clocks] } {
      return $label
    }
  }
  error "no rule labels the path from $start to $end ($clocks)"
}

proc clock_name { clock } {
  return [expr { $clock eq "NULL" ? "none" : [get_name $clock] }]
}
