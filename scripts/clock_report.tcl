source [file dirname [file normalize [info script]]]/../flow/settings.tcl

set started [clock milliseconds]
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "slow" }]
set mode [expr { [info exists ::env(MODE)] ? $::env(MODE) : "func" }]
set out_dir $report_dir/clock
if { [info exists ::env(CLOCK_REPORT_DIR)] } {
  set out_dir [file normalize $::env(CLOCK_REPORT_DIR)]
}
if { $corner ni $corners } {
  error "unknown corner $corner, expected one of $corners"
}

# The mode names its SDC file, and the grade has a functional file of its
# own. SDC_FILES is ignored, because make exports the functional file alone
# to every recipe.
set sdc_files [list $root_dir/constraints/fce_$mode.sdc]
if { $design eq "fce_150" && $mode eq "func" } {
  set sdc_files [list $root_dir/constraints/fce_150_func.sdc]
}
set spef_file $build_dir/final_$corner.spef
foreach file [concat $build_dir/final.odb $spef_file $sdc_files] {
  if { ![file exists $file] } {
    error "$file does not exist"
  }
}
file mkdir $out_dir

# DESIGN AND PARASITICS
# Only this corner's libraries are read, so every arrival below belongs to it.
foreach lib $report_libs($corner) {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $spef_file

# CONSTRAINTS
# The mode's SDC is read as it stands. read_constraints would release the
# scan_en case analysis that the shift mode depends on.
set ::clock_tree_built 1
foreach file $sdc_files {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  if { [regexp -line {^\[WARNING STA-} $text] } {
    error "$file gave warnings, see above"
  }
}

# Tcl takes NaN and Inf as doubles, and STA gives 1e30 for no arrival.
proc number { value what } {
  if { ![string is double -strict $value] || [catch { expr { abs($value) < 1e29 } } finite] || !$finite } {
    error "no number for $what: '$value'"
  }
  return $value
}

# Early and late arrivals carry the 0.95 and 1.05 derates, so their mean is
# the underated latency.
proc latency { pin } {
  set name [get_full_name $pin]
  set late [number [get_property $pin arrival_max_rise] "late arrival at $name"]
  set early [number [get_property $pin arrival_min_rise] "early arrival at $name"]
  return [expr { ($late + $early) / 2 }]
}

proc stats { values } {
  set values [lsort -real $values]
  set count [llength $values]
  set mean [expr { double([tcl::mathop::+ {*}$values]) / $count }]
  return [list $count [lindex $values 0] $mean [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }]]
}

set figures {}
proc figure { key value } {
  global figures
  dict set figures $key $value
}

# LATENCY AT THE SINKS
set sram_count [llength [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]]
set sram_pins_found 0
set report [open $out_dir/clock_${corner}_$mode.rpt w]
puts $report "corner $corner, mode $mode, [join [lmap file $sdc_files { file tail $file }]], [file tail $spef_file]\n"
puts $report "insertion delay from the clock port (ns):"
puts $report [format "  %-9s %-9s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
foreach clock $clocks {
  if { [llength [all_registers -clock_pins -edge_triggered -fall_clock $clock]] > 0 } {
    error "$clock has falling-edge registers, which this report does not measure"
  }
  set pins [all_registers -clock_pins -edge_triggered -rise_clock $clock]
  set values(register) {}
  set values(sram) {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set kind [expr { [string match RM_IHPSG13_* [get_property $cell ref_name]] ? "sram" : "register" }]
    set value [latency $pin]
    lappend values($kind) $value
    set register_latency($clock,[get_full_name $cell]) $value
  }
  if { [llength $values(register)] == 0 } {
    error "no register clock pins found on $clock"
  }
  incr sram_pins_found [llength $values(sram)]
  set sink_count($clock) [llength $pins]

  foreach kind {register sram} {
    figure "$clock $kind pins" [llength $values($kind)]
    if { [llength $values($kind)] == 0 } {
      continue
    }
    lassign [stats $values($kind)] count low mean high spread
    figure "$clock $kind latency min" $low
    figure "$clock $kind latency max" $high
    figure "$clock $kind latency spread" $spread
    puts $report [format "  %-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind $count $low $mean $high $spread]
  }
}
if { $sram_pins_found != $sram_count } {
  error "found $sram_pins_found SRAM clock pins on the clocks for $sram_count SRAMs"
}

# SKEW ON THE SOLVER LOOP
# Each stage is taken over its worst endpoints, one path each. Skew is the
# capture latency less the launch latency, both underated.
set loop_paths 300
puts $report "\nsolver loop, capture less launch latency over the $loop_paths worst endpoints of each stage (ns):"
puts $report [format "  %-28s %6s %8s %8s %12s" stage paths min max worst_path]
foreach {stage arguments} [list \
    "S1 lane product" [list -to [get_pins {g_lane*.u_lane.product_*_reg/D}]] \
    "S2 slice reduction" [list -to [get_pins {g_slice*.u_slice.slice_*_reg/D}]] \
    "S3 solver sum" [list -to [get_pins {u_solver.acc_q*_reg/D}]] \
    "S4 shift/clamp/broadcast" [list -from [get_pins {u_solver.acc_q*_reg/CLK}] \
                                  -to [get_pins {g_lane*.u_lane.multiplicand_q*_reg/D}]]] {
  set skews {}
  foreach end [find_timing_paths -path_delay max {*}$arguments -group_path_count $loop_paths \
                 -endpoint_path_count 1] {
    set launch [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
    set capture [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
    if { ![info exists register_latency(core_clk,$launch)] || ![info exists register_latency(core_clk,$capture)] } {
      continue
    }
    lappend skews [expr { $register_latency(core_clk,$capture) - $register_latency(core_clk,$launch) }]
  }
  if { [llength $skews] == 0 } {
    error "no register to register path found for $stage"
  }
  set worst [lindex $skews 0]
  lassign [stats $skews] count low mean high spread
  set key [lindex $stage 0]
  figure "loop $key paths" $count
  figure "loop $key skew min" $low
  figure "loop $key skew max" $high
  figure "loop $key skew worst path" $worst
  puts $report [format "  %-28s %6d %+8.3f %+8.3f %+12.3f" $stage $count $low $high $worst]
}

# TREE
# The tree is walked from each clock port. Buffers, inverters and clock
# gates pass the clock on, except the tree builder's balance loads, whose
# outputs are left open. Antenna diodes are counted apart, and any other
# load is a sink.
proc passes_clock { master } {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]
}

# Area of an instance's master in um2, from the database
proc master_area { cell } {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

set tree [open $out_dir/tree.rpt w]
set unannotated 0
set worst_tree_slew 0
set worst_tree_pin ""
set worst_sink_slew 0
set worst_sink_pin ""
foreach clock $clocks {
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set nets [list [list [get_nets [$port_net getName]] 0]]
  set masters {}
  set areas {}
  set dummies {}
  set diodes 0
  set leaves {}
  set depths {}
  set mixed 0
  while { [llength $nets] > 0 } {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    set sinks 0
    set branches 0
    foreach pin [get_pins -of_objects $net] {
      set slew [number [get_property $pin slew_max] "slew at [get_full_name $pin]"]
      if { [get_property $pin direction] eq "output" } {
        if { [sta::find_pi_elmore $pin rise max] eq "" } {
          incr unannotated
        }
        set driver [get_cells -of_objects $pin]
        if { $slew > $worst_tree_slew } {
          set worst_tree_slew $slew
          set worst_tree_pin [get_full_name $pin]
        }
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if { [string match sg13g2_antenna* $master] } {
        incr diodes
      } elseif { [passes_clock $master] } {
        if { $slew > $worst_tree_slew } {
          set worst_tree_slew $slew
          set worst_tree_pin [get_full_name $pin]
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if { [[sta::sta_to_db_pin $output] getNet] eq "NULL" } {
          dict incr dummies $master
          dict set areas $master [master_area $cell]
          continue
        }
        dict incr masters $master
        dict set areas $master [master_area $cell]
        incr branches
        lappend nets [list [get_nets -of_objects $output] [expr { $depth + 1 }]]
      } else {
        incr sinks
        lappend depths $depth
        if { $slew > $worst_sink_slew } {
          set worst_sink_slew $slew
          set worst_sink_pin [get_full_name $pin]
        }
      }
    }
    if { $sinks > 0 && $depth > 0 } {
      set name [get_full_name $driver]
      set master [get_property $driver ref_name]
      if { [string match sg13g2_slgcp_* $master] && [regexp {_\d+$} $name] } {
        set kind "gate copy"
      } elseif { [string match sg13g2_slgcp_* $master] } {
        set kind "clock gate"
      } elseif { [regexp {^(clock|cfg)_leaf_} $name] } {
        set kind "leaf buffer"
      } else {
        set kind "buffer $master"
      }
      dict lappend leaves $kind $sinks
      if { $branches > 0 } {
        incr mixed
      }
    }
  }
  if { [llength $depths] == 0 } {
    error "the walk from $clock found no sinks"
  }

  puts $tree "$clock: [llength $depths] sinks, [lindex [lsort -integer $depths] 0] to\
    [lindex [lsort -integer $depths] end] cells from port to sink, $mixed leaf nets that also drive the tree,\
    $diodes antenna diodes"
  if { [llength $depths] != $sink_count($clock) } {
    error "the walk from $clock found [llength $depths] sinks for $sink_count($clock) register and SRAM clock pins"
  }
  puts $tree [format "  %-24s %6s %8s %8s %8s" "leaf drivers" count min_fo mean_fo max_fo]
  set all_fanouts {}
  dict for {kind fanouts} $leaves {
    lassign [stats $fanouts] count low mean high
    puts $tree [format "  %-24s %6d %8d %8.2f %8d" $kind $count $low $mean $high]
    lappend all_fanouts {*}$fanouts
  }
  lassign [stats $all_fanouts] count low mean high
  puts $tree [format "  %-24s %6d %8d %8.2f %8d" all $count $low $mean $high]
  puts $tree [format "  %-24s %6s %12s" "cells by master" count area_um2]
  set total_cells 0
  set total_area 0.0
  foreach master [lsort [dict keys $masters]] {
    set count [dict get $masters $master]
    set area [expr { $count * [dict get $areas $master] }]
    puts $tree [format "  %-24s %6d %12.1f" $master $count $area]
    incr total_cells $count
    set total_area [expr { $total_area + $area }]
  }
  if { [dict size $dummies] > 0 } {
    puts $tree [format "  %-24s %6s %12s" "balance loads by master" count area_um2]
    foreach master [lsort [dict keys $dummies]] {
      set count [dict get $dummies $master]
      set area [expr { $count * [dict get $areas $master] }]
      puts $tree [format "  %-24s %6d %12.1f" $master $count $area]
      incr total_cells $count
      set total_area [expr { $total_area + $area }]
    }
  }
  puts $tree [format "  %-24s %6d %12.1f" "tree cells, all" $total_cells $total_area]
  puts $tree ""
}
close $tree
if { $unannotated > 0 } {
  error "$unannotated clock nets have no parasitics from $spef_file"
}

# SLEW
figure "worst slew at a sink" $worst_sink_slew
figure "worst slew in the tree" $worst_tree_slew
puts $report "\nworst slew (ns):"
puts $report [format "  %-12s %8.3f  %s" "sink pin" $worst_sink_slew $worst_sink_pin]
puts $report [format "  %-12s %8.3f  %s" "tree pin" $worst_tree_slew $worst_tree_pin]
close $report

# FIGURES
# One figure a line, read by the summary.
set channel [open $out_dir/figures_${corner}_$mode.txt w]
dict for {key value} $figures {
  puts $channel "$key\t[number $value $key]"
}
close $channel
puts [read [open $out_dir/clock_${corner}_$mode.rpt]]
puts "clock report $corner $mode took [expr { ([clock milliseconds] - $started) / 1000 }] s"
