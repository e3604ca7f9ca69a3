source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl

set checkpoint [expr { [info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "7_detail_place" }]
if { [info exists ::env(REPORT_DIR)] } {
  set report_dir [file normalize $::env(REPORT_DIR)]
}
file mkdir $report_dir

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

if { $checkpoint eq "final" } {
  # SIGN-OFF VIEW
  # One corner per session with propagated clocks and the extracted SPEF. The
  # SDC is read as is, so scan_en keeps the mode's constant and needs no hold
  # exception. The SPEF is read before the SDC, so the port budgets take their
  # reference register on the routed tree, and again after it, because OpenSTA
  # times the SDC's set_load wrongly until the parasitics are read again.
  set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "slow" }]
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
  set name loop_stages_final_$corner
} else {
  open_checkpoint $build_dir/$checkpoint.odb
  estimate_parasitics -placement
  set name loop_stages
}

# STAGE ENDPOINTS
# Each stage of the solver loop ends on its own register row, found by name.
proc stage_pins { pattern args } {
  set pins [get_pins -quiet $pattern {*}$args]
  if { [llength $pins] == 0 } {
    error "no register matches $pattern"
  }
  return $pins
}

set lane_operands [stage_pins {g_lane*.u_lane.multiplicand_q*_reg/D}]
set lane_products [stage_pins {g_lane*.u_lane.product_*_reg/D}]
set slice_sums [stage_pins {g_slice*.u_slice.slice_*_reg/D}]
set solver_sum [stage_pins {u_solver.acc_q*_reg/D}]
set solver_sum_out [stage_pins {u_solver.acc_q*_reg/CLK}]
set capture_rows [stage_pins {*.u_macro/*} -filter "direction == output"]

# SLACKS
set report $report_dir/$name.rpt
set summary_file $report_dir/$name.txt
utl::redirectFileBegin $report
foreach {stage arguments} [list \
    "S1 lane product" [list -to $lane_products] \
    "S2 slice reduction" [list -to $slice_sums] \
    "S3 solver sum" [list -to $solver_sum] \
    "S4 shift, clamp, broadcast" [list -from $solver_sum_out -to $lane_operands] \
    "SRAM read capture" [list -from $capture_rows]] {
  puts "== $stage"
  report_checks -path_delay max -format full_clock_expanded {*}$arguments
  set path [lindex [find_timing_paths -path_delay max {*}$arguments] 0]
  if { $path eq "" } {
    utl::redirectFileEnd
    error "no timed path for $stage"
  }
  set slack($stage) [get_property $path slack]
}
utl::redirectFileEnd

set summary [open $summary_file w]
if { $checkpoint eq "final" } {
  puts $summary "Loop stages, setup at $corner on final.odb"
}
puts $summary [format "%-32s %10s" stage "slack_ns"]
foreach stage [lsort [array names slack]] {
  puts $summary [format "%-32s %10.3f" $stage $slack($stage)]
}
close $summary
puts [exec cat $summary_file]
