source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl

set checkpoint $build_dir/[expr { [info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "7_detail_place" }].odb
open_checkpoint $checkpoint
estimate_parasitics -placement

# STAGE ENDPOINTS
# Each stage of the solver loop ends on its own register row, found by name.
proc stage_pins { pattern } {
  set pins [get_pins -quiet $pattern]
  if { [llength $pins] == 0 } {
    error "no register matches $pattern"
  }
  return $pins
}

set lane_operands [stage_pins {g_lane*.u_lane.multiplicand_q*_reg/D}]
set lane_products [stage_pins {g_lane*.u_lane.product_*_reg/D}]
set slice_sums [stage_pins {g_slice*.u_slice.slice_*_reg/D}]
set solver_sum [stage_pins {u_solver.acc_q*_reg/D}]
set solver_sum_out [get_pins u_solver.acc_q*_reg/CLK]
set capture_rows [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"]

set report $build_dir/reports/loop_stages.rpt
set summary [open $build_dir/reports/loop_stages.txt w]
puts $summary [format "%-32s %10s" stage "slack_ns"]

utl::redirectFileBegin $report
foreach {name arguments} [list \
    "S1 lane product" [list -to $lane_products] \
    "S2 slice reduction" [list -to $slice_sums] \
    "S3 solver sum" [list -to $solver_sum] \
    "S4 shift, clamp, broadcast" [list -from $solver_sum_out -to $lane_operands] \
    "SRAM read capture" [list -from $capture_rows]] {
  puts "== $name"
  report_checks -path_delay max -format full_clock_expanded {*}$arguments
  set path [lindex [find_timing_paths -path_delay max {*}$arguments] 0]
  set slack($name) [get_property $path slack]
}
utl::redirectFileEnd

foreach name [lsort [array names slack]] {
  puts $summary [format "%-32s %10.3f" $name $slack($name)]
}
close $summary
puts [exec cat $build_dir/reports/loop_stages.txt]
