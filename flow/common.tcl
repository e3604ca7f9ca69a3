proc read_libraries { } {
  global corners corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# An SDC line that names nothing only warns in OpenSTA, so it is made fatal here.
proc read_constraints { } {
  global sdc_files
  foreach file $sdc_files {
    if { ![file exists $file] } {
      error "constraints file $file does not exist"
    }
    utl::teeStringBegin
    read_sdc $file
    set text [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING STA-.*$} $text]
    if { $warnings > 0 } {
      error "$file gave $warnings warnings, see above"
    }
  }

  # Buffering and repair skip a net under case analysis, which would leave the
  # 6,000 scan enables on the port's driver. The flow therefore times scan_en
  # as an input at the start of each clock's cycle, while the sign-off modes
  # hold it constant.
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set_input_delay 0 -clock core_clk $scan_enable
  set_input_delay 0 -clock cfg_clk -add_delay $scan_enable
}

proc open_checkpoint { checkpoint } {
  global threads platform_dir dont_use
  set_thread_count $threads
  read_libraries
  read_db $checkpoint
  read_constraints
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

proc report_to_file { file args } {
  utl::redirectFileBegin $file
  set code [catch { uplevel 1 $args } result]
  utl::redirectFileEnd
  if { $code } {
    error $result
  }
}

# REPORTS AFTER PLACEMENT
proc report_placement { stage } {
  global report_dir build_dir clocks flow_dir tech_lef cell_lef sram_lefs
  set prefix $report_dir/$stage
  set block [ord::get_db_block]
  estimate_parasitics -placement

  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] }]
    if { [$master isBlock] } {
      incr macro_area $area
    } else {
      incr cell_area $area
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { [$core dx] * [$core dy] }]
  report_to_file $prefix.area.rpt report_design_area
  set channel [open $prefix.area.rpt a]
  puts $channel [format "cell area %.1f um2, macro area %.1f um2, core area %.1f um2" \
    [expr { $cell_area / 1e6 }] [expr { $macro_area / 1e6 }] [expr { $core_area / 1e6 }]]
  puts $channel [format "utilization %.1f%% (cells and macros over the core)" \
    [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
  puts $channel [format "cell density %.1f%% (cells over the core less the macros)" \
    [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]
  close $channel

  report_to_file $prefix.timing.rpt foreach clock $clocks {
    report_checks -scenes slow -path_delay max -group_path_count 5 -path_group $clock \
      -format full_clock_expanded -fields {capacitance slew fanout}
  }

  set channel [open $prefix.slack.rpt w]
  puts $channel [format "%-10s %10s %10s %12s %10s" clock worst_ns wns_ns tns_ns failing]
  foreach clock $clocks {
    set worst 1e30
    set tns 0.0
    set failing 0
    foreach pin [sta::endpoints] {
      set slack [sta::endpoint_slack $pin $clock max]
      set worst [expr { min($worst, $slack) }]
      if { $slack < 0 } {
        set tns [expr { $tns + $slack }]
        incr failing
      }
    }
    puts $channel [format "%-10s %10.3f %10.3f %12.3f %10d" $clock $worst [expr { min(0.0, $worst) }] \
      $tns $failing]
  }
  close $channel

  report_to_file $prefix.sram.rpt foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    report_checks -scenes slow -path_delay max -format full_clock_expanded \
      -through [get_pins -of_objects $cell -filter "direction == output"]
  }

  report_lanes $prefix.lanes.rpt

  write_def $build_dir/$stage.def
  exec klayout -zz -r $flow_dir/picture.py -rd def_file=$build_dir/$stage.def \
    -rd lefs=[join [concat $tech_lef $cell_lef $sram_lefs] ,] -rd out=$prefix.png
  puts [read [open $prefix.area.rpt]]
  puts [read [open $prefix.slack.rpt]]
}

# Each lane's flops against the quarter of its response bank's A_DOUT edge
# (bits 16m to 16m + 15), and the slices and solver against their banks.
proc report_lanes { file } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [[$inst getMaster] isBlock] } {
      regexp {u_bank_(\w+)} $name -> bank
      set macro($bank) $inst
      continue
    }
    if { ![$inst isPlaced] } {
      continue
    }
    if { [regexp {^g_lane\[(\d+)\]\.} $name -> index] } {
      set group lane$index
    } elseif { [regexp {^g_slice\[(\d+)\]\.} $name -> index] } {
      set group slice$index
    } elseif { [regexp {^u_solver\.} $name] } {
      set group solver
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs($group) $x
    lappend ys($group) $y
  }

  set channel [open $file w]
  puts $channel [format "%-8s %6s %9s %9s %9s %9s %9s" group flops x_um y_um spread_um from_um to_um]
  foreach group [lsort -dictionary [array names xs]] {
    set count [llength $xs($group)]
    set sorted [lsort -integer $xs($group)]
    set x [lindex $sorted [expr { $count / 2 }]]
    set y [lindex [lsort -integer $ys($group)] [expr { $count / 2 }]]
    set spread [expr { [lindex $sorted [expr { $count * 9 / 10 }]] - [lindex $sorted [expr { $count / 10 }]] }]
    if { [regexp {lane(\d+)} $group -> lane] } {
      set bank $macro(g[expr { $lane / 4 }])
      set quarter [expr { $lane % 4 }]
      set from [[[$bank findITerm "A_DOUT\[[expr { 16 * $quarter }]\]"] getBBox] xMin]
      set to [[[$bank findITerm "A_DOUT\[[expr { 16 * $quarter + 15 }]\]"] getBBox] xMax]
    } else {
      set bank $macro(g[expr { $group eq "solver" ? 1 : [string index $group end] }])
      set from [[$bank getBBox] xMin]
      set to [[$bank getBBox] xMax]
    }
    puts $channel [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $group $count [microns $x] [microns $y] \
      [microns $spread] [microns $from] [microns $to]]
  }
  puts $channel "x and y are medians of the group's flops, spread holds the middle 80% in x, and\
    from and to bound the lane's A_DOUT quarter or the bank of the slice and the solver."
  close $channel
}
