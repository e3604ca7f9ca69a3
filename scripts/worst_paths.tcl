source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl

set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "slow" }]
# The mode is named by the first constraints file (fce_func.sdc or
# fce_shift.sdc); the second revision's functional exception file follows it.
set mode [regsub {^fce_(150_)?} [file rootname [file tail [lindex $sdc_files 0]]] ""]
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
source [file dirname [file normalize [info script]]]/path_labels.tcl
check_label_rules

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
