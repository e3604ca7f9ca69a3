source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
source [file dirname [file normalize [info script]]]/path_labels.tcl

foreach name {ODB SPEF SDC_FILES OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set odb [file normalize $::env(ODB)]
set spef [file normalize $::env(SPEF)]
set out [file normalize $::env(OUT)]
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "slow" }]
set threshold [expr { [info exists ::env(THRESHOLD)] ? double($::env(THRESHOLD)) : 0.2 }]
set detail [file rootname $out].rpt
file delete -force $out $detail
file mkdir [file dirname $out]

if { ![info exists report_libs($corner)] } {
  error "corner $corner has no Liberty files"
}
foreach file [concat $report_libs($corner) [list $odb $spef] $sdc_files] {
  if { ![file isfile $file] } {
    error "$file does not exist"
  }
}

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
# Read as scripts/worst_paths.tcl reads it, with the SPEF before the SDC and
# again after it.
set ::clock_tree_built 1
define_corners $corner
foreach lib $report_libs($corner) {
  read_strictly read_liberty -corner $corner $lib
}
read_strictly read_db $odb
read_strictly read_spef -corner $corner $spef
foreach file $sdc_files {
  read_strictly read_sdc $file
}
read_strictly read_spef -corner $corner $spef
check_label_rules

proc path_row { path } {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set clocks [clock_name [get_property $path startpoint_clock]]>[clock_name [get_property $path endpoint_clock]]
  return [list [get_property $path slack] $start $end [path_label $start $end $clocks] $start_pin $end_pin]
}

# ENDPOINTS UNDER THE THRESHOLD
# The path count is per path group. A group that fills it may hide endpoints,
# so a full count stops the session.
set path_limit 200000
set paths [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
  -slack_max $threshold -sort_by_slack]
if { [llength $paths] >= $path_limit } {
  error "$path_limit or more paths under $threshold ns, raise the path count"
}

set rows [lmap path $paths { path_row $path }]
set seen {}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack start end label
  if { $slack >= $threshold || [dict exists $seen $end] } {
    continue
  }
  dict set seen $end 1
  if { ![info exists count($label)] } {
    set count($label) 0
    set tns($label) 0.0
    set worst($label) $row
  }
  incr count($label)
  set tns($label) [expr { $tns($label) + min($slack, 0.0) }]
}

# WHOLE DESIGN
# The worst path and the sum of the classes must agree with the tool's own
# worst slack and total negative slack, or an endpoint was lost on the way.
set design_worst [path_row [lindex [find_timing_paths -path_delay max -group_path_count 1 \
  -endpoint_path_count 1 -sort_by_slack] 0]]
set design_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set design_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
if { abs([lindex $design_worst 0] - $design_slack) > 0.0005 } {
  error "worst path slack [lindex $design_worst 0] against worst slack $design_slack"
}
set class_tns 0.0
foreach label [array names tns] {
  set class_tns [expr { $class_tns + $tns($label) }]
}
if { $threshold >= 0 && abs($class_tns - $design_tns) > 0.0005 } {
  error "the classes sum to $class_tns ns of negative slack, the design has $design_tns ns"
}

# NAMED CLASSES
# The worst path of each loop stage and of each class below, whatever its
# slack, found from and to the patterns of its own rules.
set named {
  "S1 lane product"
  "S2 slice reduction"
  "S3 solver sum"
  "S4 shift, clamp, broadcast"
  "S4 from frame settings"
  "SRAM read capture"
  "bank read capture"
  "meas_valid to frame gate"
  "step_first to lane gates"
}
set named_worst {}
foreach class $named {
  set found {}
  foreach {label start end clocks} $rules {
    if { $label ne $class } {
      continue
    }
    set arguments {}
    foreach {option pattern} [list -from $start -to $end] {
      if { $pattern ne "*" } {
        lappend arguments $option [pattern_objects $pattern]
      }
    }
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$arguments] {
      lappend found [path_row $path]
    }
  }
  if { [llength $found] == 0 } {
    error "no timed path for $class"
  }
  set row [lindex [lsort -real -index 0 $found] 0]
  if { [lindex $row 3] ne $class } {
    error "the worst path of $class, [lindex $row 1] -> [lindex $row 2], is labeled [lindex $row 3]"
  }
  lappend named_worst $row
}

# TABLE
set period [get_property [get_clocks core_clk] period]
set table [open $out w]
puts $table "Setup at $corner, endpoints under [format %+.3f $threshold] ns, core_clk [format %.3f $period] ns"
puts $table "database     $odb"
puts $table "parasitics   $spef"
foreach file $sdc_files {
  puts $table "constraints  $file"
}
lassign $design_worst slack start end label
puts $table [format "worst slack  %.3f ns (%s, %s -> %s)" $slack $label $start $end]
puts $table [format "total negative slack  %.3f ns" $design_tns]
puts $table ""
puts $table [format "%-28s %9s %9s %9s  %s" class endpoints worst_ns tns_ns "worst startpoint -> endpoint"]
set order [lsort -real -index 0 [lmap label [array names count] { list [lindex $worst($label) 0] $label }]]
set total 0
foreach item $order {
  set label [lindex $item 1]
  lassign $worst($label) slack start end
  puts $table [format "%-28s %9d %9.3f %9.3f  %s -> %s" $label $count($label) $slack $tns($label) $start $end]
  incr total $count($label)
}
puts $table [format "%-28s %9d" total $total]
puts $table ""
puts $table "Worst path of each named class"
puts $table [format "%-28s %9s  %s" class slack_ns "startpoint -> endpoint"]
foreach row $named_worst {
  lassign $row slack start end label
  puts $table [format "%-28s %9.3f  %s -> %s" $label $slack $start $end]
}
close $table

# PATH REPORTS
utl::redirectFileBegin $detail
foreach row [concat [lmap item $order { set worst([lindex $item 1]) }] $named_worst] {
  lassign $row slack start end label start_pin end_pin
  puts "== $label: $start -> $end"
  report_checks -path_delay max -from $start_pin -to $end_pin -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3
}
utl::redirectFileEnd
puts [exec cat $out]
