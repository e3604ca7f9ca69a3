source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/clock.tcl

# The SDC propagates the clocks and moves the port budgets to the built tree.
set ::clock_tree_built 1
open_checkpoint $build_dir/8_cts.odb
set block [ord::get_db_block]

# Both sign-off modes hold scan_en constant, so its hold is not timed (see cts.tcl).
set_false_path -hold -from [get_ports scan_en]
set_sram_hold_margin

# SIGN-OFF CORNERS
# Sign-off extracts with nominal rules and takes 12% more capacitance at
# slow and 12% less at fast. The platform's layer and wire values are set
# again for each corner with the same factors, so that repair aims at the
# corners that sign-off times.
foreach line [split [read [open $platform_dir/setRC.tcl]] "\n"] {
  if { ![regexp {^set_(layer|wire)_rc\s} $line] } {
    continue
  }
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set words [concat $line -corner $corner]
    set index [lsearch -exact $words -capacitance]
    if { $index >= 0 } {
      lset words [incr index] [expr { [lindex $words $index] * $factor }]
    }
    {*}$words
  }
}

# SLACK TABLE
proc report_slack { file } {
  global clocks corners
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %-6s %10s %10s %12s %10s" clock corner check worst_ns wns_ns tns_ns failing]
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      foreach clock $clocks {
        set worst 1e30
        set tns 0.0
        set failing 0
        foreach end [find_timing_paths -scenes $corner -path_group $clock -path_delay $side \
                       -group_path_count 1000000 -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$end slack]]
          set worst [expr { min($worst, $slack) }]
          if { $slack < 0 } {
            set tns [expr { $tns + $slack }]
            incr failing
          }
        }
        puts $channel [format "%-10s %-6s %-6s %10.3f %10.3f %12.3f %10d" $clock $corner $check $worst \
          [expr { min(0.0, $worst) }] $tns $failing]
      }
    }
  }
  close $channel
  puts [read [open $file]]
}

# LONG SRAM OUTPUTS
# An SRAM output whose load stands more than 200 um away gets a buffer at the
# pin. Such a net read 69.3 fF extracted against the macro pin's limit of
# 64 fF, where this stage estimated 30 to 40 fF and a capacitance limit set
# on the macro pin was not repaired (run R017: u_bank_a1 A_DOUT[36], 304 um
# from its capture register). Extraction gave about 0.23 fF a micron at
# slow, so 200 um keeps a quarter of margin.
set long_limit [dbu 200]
set long_outputs 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == output"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set far 0
  foreach load [$net getITerms] {
    if { $load ne $iterm } {
      set box [$load getBBox]
      set far [expr { max($far, abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) }]
    }
  }
  if { $far > $long_limit } {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name sram_out_buffer_$long_outputs -net_name sram_out_$long_outputs
    puts "[get_full_name $pin] drives a load [microns $far] um away, buffered at the pin"
    incr long_outputs
  }
}

# SRAM PIN DIODES
# The SRAM abstracts carry no antenna areas, so check_antennas sees neither a
# long wire into an SRAM input nor one from an SRAM output onto a gate. Each
# such SRAM input and each gate that an SRAM output drives gets a diode of its
# own beside it. Tied inputs are left out, because their nets are short.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
proc add_diode { net x y } {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master sram_diode_[llength $diodes]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend diodes $diode
}

proc tied { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [tied $net] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        if { [$sink isInputSignal] && ![[$cell getMaster] isBlock] } {
          lassign [$cell getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "SRAM pin diodes: [llength $diodes]"

# GLOBAL ROUTE
# Metal2 and Metal3 keep most of their tracks for the detailed router, which
# slows down when they are crowded.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

utl::teeStringBegin
set failed [catch { global_route -verbose -congestion_report_file $report_dir/9_groute.congestion.rpt } message]
set text [utl::teeStringEnd]

# OVERFLOW
set overflow -1
set channel [open $report_dir/9_groute.overflow.rpt w]
foreach line [split $text "\n"] {
  if { [regexp {^(Layer |Metal\d|Total)} $line] } {
    puts $channel $line
  }
  if { [regexp {^Total\s.*\s(\d+)\s*$} $line -> total] } {
    set overflow $total
  }
}
close $channel
if { $failed || $overflow != 0 } {
  error "global route overflows ($overflow in total, see 9_groute.overflow.rpt): $message"
}

# REPAIR
# Electrical limits are repaired on the routed estimate, with a fifth of
# margin on capacitance because one SRAM output came out 15% over its limit
# once routed. Timing is repaired only within its margins, since every
# change reroutes the nets it touches. Setup keeps 0.3 ns here because the
# extracted wires read up to 0.2 ns slower than this estimate.
set setup_margin 0.3
set hold_margin 0.05
estimate_parasitics -global_routing
report_slack $report_dir/9_groute.before_repair.slack.rpt
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
global_route -start_incremental
repair_design -cap_margin 20
if { $worst_setup < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin
}
if { $worst_hold < $hold_margin } {
  repair_timing -hold -hold_margin $hold_margin
}
unset_sram_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_groute.repair_congestion.rpt
global_connect

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/9_groute.antenna.rpt]

# TIMING
estimate_parasitics -global_routing
report_slack $report_dir/9_groute.slack.rpt
report_to_file $report_dir/9_groute.timing.rpt foreach corner $corners {
  foreach clock $clocks {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -path_group $clock \
      -format full_clock_expanded -fields {capacitance slew fanout}
    report_checks -scenes $corner -path_delay min -group_path_count 3 -path_group $clock \
      -format full_clock_expanded -fields {capacitance slew fanout}
  }
}

write_db $build_dir/9_groute.odb

# CONGESTION PICTURE
write_guides $build_dir/9_groute.guide
write_def $build_dir/9_groute.def
if { ![file exists $report_dir/9_groute.congestion.rpt] } {
  close [open $report_dir/9_groute.congestion.rpt w]
}
exec klayout -zz -r $flow_dir/picture.py -rd def_file=$build_dir/9_groute.def \
  -rd lefs=[join [concat $tech_lef $cell_lef $sram_lefs] ,] -rd guides=$build_dir/9_groute.guide \
  -rd markers=$report_dir/9_groute.congestion.rpt -rd out=$report_dir/9_groute.congestion.png

puts [read [open $report_dir/9_groute.overflow.rpt]]
puts "antenna nets after repair: $antenna_nets"
