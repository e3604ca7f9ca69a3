source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl

set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "slow" }]
# The mode is named by the first constraints file (fce_func.sdc or
# fce_shift.sdc); the second revision's functional exception file follows it.
set mode [regsub {^fce_} [file rootname [file tail [lindex $sdc_files 0]]] ""]
if { [info exists ::env(REPORT_DIR)] } {
  set report_dir [file normalize $::env(REPORT_DIR)]
}
file mkdir $report_dir

# Setup is judged at the slow corner and hold at the fast one.
set checks {slow {setup max} fast {hold min}}
if { ![dict exists $checks $corner] } {
  error "corner $corner is neither slow nor fast"
}
lassign [dict get $checks $corner] check side

# An STA warning while reading the constraints or the parasitics means a name
# or a net was not found, so it stops the session.
proc read_strictly { args } {
  utl::teeStringBegin
  set code [catch { uplevel 1 $args } result]
  set text [utl::teeStringEnd]
  if { $code } {
    error $result
  }
  set warnings [regexp -all -line {^\[WARNING STA-.*$} $text]
  if { $warnings > 0 } {
    error "[lrange $args 0 end] gave $warnings warnings, see above"
  }
}

# SIGN-OFF VIEW
# One corner per session, read as in flow/report_loop.tcl.
set spef $build_dir/final_$corner.spef
if { ![file exists $spef] } {
  error "$spef does not exist"
}
set ::clock_tree_built 1
set_thread_count $threads
define_corners $corner
foreach lib $report_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/final.odb
read_strictly read_spef -corner $corner $spef
foreach file $sdc_files {
  read_strictly read_sdc $file
}
read_strictly read_spef -corner $corner $spef

# LABEL RULES
# The first rule that matches a path names it. A rule gives the label, then
# glob patterns for the startpoint, the endpoint and the clocks (launch>capture,
# none for an unclocked start). A pattern with a slash names pins, one without
# names ports, and every pattern must match something in the design.
set rules {
  "clock crossing"             *                        *                                      cfg_clk>core_clk
  "clock crossing"             *                        *                                      core_clk>cfg_clk
  "reset"                      core_rst_n               *                                      *
  "reset"                      cfg_rst_n                *                                      *
  "reset"                      *reset_sync.*/*          *                                      *
  "reset"                      *                        */RESET_B                              *
  "scan port"                  scan_*                   *                                      *
  "scan port"                  *                        scan_*                                 *
  "meas port"                  meas_*                   *                                      *
  "meas port"                  *                        meas_*                                 *
  "est port"                   est_*                    *                                      *
  "est port"                   *                        est_*                                  *
  "reg port"                   reg_*                    *                                      *
  "reg port"                   *                        reg_*                                  *
  "scan chain"                 *                        */SCD                                  *
  "S1 lane product"            *                        g_lane*.u_lane.product_*_reg/D         *
  "S2 slice reduction"         *                        g_slice*.u_slice.slice_*_reg/D         *
  "S3 solver sum"              *                        u_solver.acc_q*_reg/D                  *
  "S4 shift, clamp, broadcast" u_solver.acc_q*_reg/*    g_lane*.u_lane.multiplicand_q*_reg/D   *
  "S4 shift, clamp, broadcast" u_solver.acc_q*_reg/*    g_lane*.u_lane.g_current*_reg/D        *
  "S4 from frame settings"     u_regs.frame_*_reg/*     g_lane*.u_lane.multiplicand_q*_reg/D   *
  "S4 from frame settings"     u_regs.frame_*_reg/*     g_lane*.u_lane.g_current*_reg/D        *
  "SRAM read capture"          *.u_macro/A_DOUT*        *                                      *
  "SRAM write"                 *                        *.u_macro/*                            *
  "clock gate"                 *                        */GATE                                 *
  "register block"             u_regs.*/*               *                                      *
  "register block"             *                        u_regs.*/*                             *
  "register block"             u_port_cfg.*/*           *                                      *
  "register block"             *                        u_port_cfg.*/*                         *
  "intake"                     *                        u_intake.*/*                           *
  "control"                    *                        u_control.*/*                          *
  "moments"                    *                        u_moments.*/*                          *
  "output"                     *                        u_output.*/*                           *
  "banks"                      *                        u_banks.*/*                            *
  "lane"                       *                        g_lane*.u_lane.*/*                     *
  "slice"                      *                        g_slice*.u_slice.*/*                   *
  "solver"                     *                        u_solver.*/*                           *
}

foreach {label start end clocks} $rules {
  foreach pattern [list $start $end] {
    if { $pattern eq "*" } {
      continue
    }
    set objects [expr { [string match */* $pattern] ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern] }]
    set names [lmap object $objects { get_full_name $object }]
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

# WORST PATHS
# The worst endpoint of every path group is among its group's first three, so
# three per group, merged and sorted, give the worst three endpoints overall.
set rows {}
foreach path [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set clocks [clock_name [get_property $path startpoint_clock]]>[clock_name [get_property $path endpoint_clock]]
  lappend rows [list [get_property $path slack] $start $end $clocks [get_property $path endpoint]]
}

set worst {}
set seen {}
foreach row [lsort -real -index 0 $rows] {
  set end [lindex $row 2]
  if { $end in $seen } {
    continue
  }
  lappend seen $end
  lappend worst [linsert $row 4 [path_label {*}[lrange $row 1 3]]]
  if { [llength $worst] == 3 } {
    break
  }
}
if { [llength $worst] < 3 } {
  error "$mode at $corner: [llength $worst] timed $check endpoints found, expected at least 3"
}

# TABLE
set name worst_paths_${mode}_$corner
set table [open $report_dir/$name.txt w]
puts $table "$mode mode, $check at $corner"
puts $table [format "%9s  %-17s  %-26s  %s" slack_ns clocks label "startpoint -> endpoint"]
foreach row $worst {
  lassign $row slack start end clocks label
  lassign [split $clocks >] launch capture
  set shown [expr { $launch eq $capture ? $launch : $clocks }]
  puts $table [format "%9.3f  %-17s  %-26s  %s -> %s" $slack $shown $label $start $end]
}
close $table

utl::redirectFileBegin $report_dir/$name.rpt
foreach row $worst {
  report_checks -path_delay $side -to [lindex $row 5] -format full_clock_expanded -fields {capacitance slew fanout}
}
utl::redirectFileEnd
puts [exec cat $report_dir/$name.txt]
