source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl

open_checkpoint $build_dir/7_detail_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# LEAF DRIVERS
# Each flop on core_clk gets a leaf driver beside it: a copy of its clock
# gate, or for ungated flops an sg13g2_buf_1, which has the gate's output
# stage and is 20 to 40 ps faster. The tree is then built on the leaf
# drivers alone, so gated and ungated flops sit at the same depth and no
# gated net needs a tree of its own, which the tree builder would not
# balance with the rest. The SRAM clock pins join the ungated groups, which
# puts them on the register tree. The copies of u_gate_solver and
# u_gate_frame keep room for the four flops that a later revision adds to
# SOLVER_CTRL and to its frame-start copy.
set max_fanout 8 ;# Liberty's default_max_fanout, which binds clocks too
set gate_master sg13g2_slgcp_1
set leaf_master [$db findMaster sg13g2_buf_1]
set leaf_fanout 6
set spare_fanout 4
set spare_gates {u_regs.u_gate_solver.u_cell u_regs.u_gate_frame.u_cell}

# A leaf's load is estimated from its clock pins (2.6 fF each) and its
# half-perimeter (0.2 fF/um, the clock wire with some Steiner detour). At 26 fF
# the drivers' slew stays near 0.2 ns at slow, which is about 0.13 ns at
# typical, against sign-off's 0.15 ns.
set leaf_load 26.0
set pin_load 2.6
set wire_load [expr { 0.2 / [dbu 1] }]

proc centre { iterm } {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Cuts a group across its longer side, in proportion to the number of full
# leaves on each side, until each part is within the fanout and the load,
# with room for the given number of flops still to come.
proc split_group { iterms limit { reserve 0 } } {
  global leaf_load pin_load wire_load
  set points [lmap iterm $iterms { concat [centre $iterm] $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set load [expr { ([llength $iterms] + $reserve) * $pin_load + ($width + $height) * $wire_load }]
  if { [llength $iterms] == 1 || ([llength $iterms] <= $limit && $load <= $leaf_load) } {
    return [list $iterms]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $points]
  set parts [expr { max(2, ([llength $sorted] + $limit - 1) / $limit) }]
  set half [expr { round(double([llength $sorted]) * (($parts + 1) / 2) / $parts) }]
  set first [lmap point [lrange $sorted 0 [expr { $half - 1 }]] { lindex $point 2 }]
  set second [lmap point [lrange $sorted $half end] { lindex $point 2 }]
  return [concat [split_group $first $limit $reserve] [split_group $second $limit $reserve]]
}

proc place_at_centroid { inst iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set master [$inst getMaster]
  set x [expr { $x / [llength $iterms] - [$master getWidth] / 2 }]
  set y [expr { $y / [llength $iterms] - [$master getHeight] / 2 }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set core_net [[$block findBTerm core_clk] getNet]
set gates {}
set ungated {}
foreach iterm [$core_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$master getName] eq $gate_master } {
    lappend gates [$iterm getInst]
  } elseif { [$master isBlock] || [string match sg13g2_*df* [$master getName]] } {
    lappend ungated $iterm
  } else {
    error "unexpected load [[$iterm getInst] getName] on core_clk"
  }
}

# Each new net is named apart from its driver, since a SPEF reader takes
# NAME:1 for a pin of an instance NAME before a node of a net NAME.
set leaf_count 0
foreach group [split_group $ungated $leaf_fanout] {
  set buffer [odb::dbInst_create $block $leaf_master "clock_leaf_$leaf_count"]
  set net [odb::dbNet_create $block "clock_leaf_${leaf_count}_X"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $core_net
  [$buffer findITerm X] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  place_at_centroid $buffer $group
  incr leaf_count
}

set gate_copies 0
foreach gate $gates {
  set name [string map {\\ ""} [$gate getName]]
  set reserve [expr { $name in $spare_gates ? $spare_fanout : 0 }]
  set limit [expr { $name in $spare_gates ? $max_fanout - $spare_fanout : $leaf_fanout }]
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [$output getITerms] [$gate findITerm GCLK]]
  set groups [split_group $sinks $limit $reserve]
  place_at_centroid $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centroid $copy $group
    incr gate_copies
  }
}
puts "leaf buffers $leaf_count, clock gates [llength $gates], gate copies $gate_copies"

# TRUNK
# core_clk runs from its west pin along the centre line of the core to the
# middle of the strip, where the tree builder takes over. Only the last
# trunk net is handed to the tree builder, which would otherwise buffer the
# trunk again.
set trunk_master [$db findMaster sg13g2_buf_16]
set trunk_step [dbu 200]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_y [expr { [$pin_box yCenter] - [$trunk_master getHeight] / 2 }]
set trunk_end [expr { ([$core xMin] + [$core xMax]) / 2 }]
set loads [$core_net getITerms]
set net $core_net
set trunk {}
for { set x [expr { [$core xMin] + $trunk_step / 4 }] } { $x < $trunk_end } { incr x $trunk_step } {
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_[llength $trunk]"]
  $buffer setLocation $x $trunk_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_trunk_[llength $trunk]_X"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  lappend trunk $buffer
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
set tap_net [$net getName]

# ENABLES AND LEGALIZATION
# The gate copies share their enables, which repair_design buffers to the
# fanout limit.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
}

# TREE
# The leaf drivers are clustered by the fanout limit under buf_4 leaves.
# Without insertion delays the gate copies share the one tree with the leaf
# buffers rather than get a macro tree. cfg_clk gets its own small tree.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list $tap_net cfg_clk] \
  -no_insertion_delay \
  -sink_clustering_enable \
  -sink_clustering_size $max_fanout \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -repair_clock_nets

# LEAF DEPTH
# The tree builder hangs a few leaf drivers straight on a branch buffer, a
# level above the rest, so each such group gets a leaf buffer of its own.
set branch_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] eq "CLOCK" && $driver ne "NULL"
       && [string match clkbuf_* [[$driver getInst] getName]]
       && ![string match clkbuf_leaf_* [[$driver getInst] getName]] } {
    lappend branch_nets [$net getName]
  }
}
foreach name $branch_nets {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { ![$pin is_driver]
         && ([[$inst getMaster] getName] eq $gate_master || [string match clock_leaf_* [$inst getName]]) } {
      lappend pins $pin
    }
  }
  if { [llength $pins] > 0 } {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -load_pins $pins \
      -buffer_name clock_level -net_name clock_level_X]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  }
}

global_connect
detailed_placement

# PROPAGATED CLOCKS
# scan_en keeps the ideal input delay that read_constraints gives it, while
# the tree adds over 3 ns at every flop. Both sign-off modes hold it
# constant, so its hold to the scan enables is not repaired.
set ::clock_tree_built 1
read_constraints
set_false_path -hold -from [get_ports scan_en]
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup and hold are repaired at slow and fast
# together. Setup keeps a margin ahead of global routing, whose estimate
# reads worse than the tree's. The hold margin is above the 0.03 ns that
# left nothing at sign-off on a block of this kit and size.
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build_dir/8_cts.odb

# CLOCK TREE
# The tree is walked from each clock port: buffers and gates are counted by
# master, and every net's fanout and depth are kept.
set channel [open $report_dir/8_cts.clock.rpt w]
foreach clock $clocks {
  set nets [list [list [[$block findBTerm $clock] getNet] 0]]
  set masters {}
  set sinks 0
  set widest 0
  set max_depth 0
  while { [llength $nets] > 0 } {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    set widest [expr { max($widest, [llength $loads]) }]
    set max_depth [expr { max($max_depth, $depth) }]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if { [[$inst getMaster] isBlock] || $output eq "NULL" || [$output getNet] eq "NULL"
           || [[$output getNet] getSigType] ne "CLOCK" } {
        incr sinks
        continue
      }
      dict incr masters [[$inst getMaster] getName]
      lappend nets [list [$output getNet] [expr { $depth + 1 }]]
    }
  }
  puts $channel "$clock: $sinks sinks, max fanout $widest, $max_depth cells from port to sink"
  dict for {master count} $masters {
    puts $channel [format "  %-16s %6d" $master $count]
  }
}

puts $channel "\ntrunk and first levels of the tree (um):"
foreach inst [$block getInsts] {
  if { [regexp {^(clock_trunk_\d+|clkbuf_[012]_\S*clock_trunk\S*)$} [$inst getName]] } {
    lassign [$inst getLocation] x y
    puts $channel [format "  %-32s %-14s %9.1f %9.1f" [$inst getName] [[$inst getMaster] getName] \
      [microns $x] [microns $y]]
  }
}

# Latency of every register clock pin at its active edge, as sign-off reads
# it, with the SRAMs apart.
set arrivals [::clock_arrival::latencies]
puts $channel "\nlatency at the registers (ns):"
puts $channel [format "  %-10s %-6s %8s %8s %8s %8s %8s" clock corner min mean max spread p10_p90]
foreach clock $clocks {
  foreach corner $corners {
    set values {}
    dict for {pin times} [dict get $arrivals $clock] {
      if { [[[$pin instance] cell] name] ni $sram_masters } {
        lappend values [expr { [dict get $times $corner] * 1e9 }]
      }
    }
    set values [lsort -real $values]
    set count [llength $values]
    set mean($clock,$corner) [expr { [tcl::mathop::+ {*}$values] / $count }]
    puts $channel [format "  %-10s %-6s %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $corner [lindex $values 0] \
      $mean($clock,$corner) [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }] \
      [expr { [lindex $values [expr { $count * 9 / 10 }]] - [lindex $values [expr { $count / 10 }]] }]]
  }
}
puts $channel "\nSRAM clock pins against the mean of the core_clk registers (ns):"
dict for {pin times} [dict get $arrivals core_clk] {
  if { [[[$pin instance] cell] name] in $sram_masters } {
    puts -nonewline $channel [format "  %-36s" [sta::get_full_name $pin]]
    foreach corner $corners {
      puts -nonewline $channel [format " %s %+.3f" $corner \
        [expr { [dict get $times $corner] * 1e9 - $mean(core_clk,$corner) }]]
    }
    puts $channel ""
  }
}

# Slew at every clock pin, listed in its own file.
set pins_channel [open $report_dir/8_cts.clock_slew.rpt w]
puts $pins_channel [format "%-60s %8s %8s" pin slow_ns fast_ns]
foreach corner $corners {
  set worst($corner) 0
}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set line [format "%-60s" [get_full_name $pin]]
  foreach corner $corners {
    set slew 0
    foreach edge {rise fall} {
      set slew [expr { max($slew, [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 4]) }]
    }
    set worst($corner) [expr { max($worst($corner), $slew) }]
    append line [format " %8.3f" $slew]
  }
  puts $pins_channel $line
}
close $pins_channel
puts $channel "\nworst clock pin slew (ns): slow [format %.3f $worst(slow)], fast [format %.3f $worst(fast)]"
close $channel

report_to_file $report_dir/8_cts.skew.rpt foreach corner $corners {
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
  report_clock_latency -scenes $corner
}

# SLACK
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

report_slack $report_dir/8_cts.slack.rpt
report_to_file $report_dir/8_cts.timing.rpt foreach corner $corners {
  foreach clock $clocks {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -path_group $clock \
      -format full_clock_expanded -fields {capacitance slew fanout}
    report_checks -scenes $corner -path_delay min -group_path_count 3 -path_group $clock \
      -format full_clock_expanded -fields {capacitance slew fanout}
  }
}
report_to_file $report_dir/8_cts.area.rpt report_design_area

# SPARE SINKS
# Four flops are added for a moment to each leaf that clocks SOLVER_CTRL or
# its frame-start copy, and the leaf must then stay within the fanout limit,
# keep its slew at slow under 0.23 ns (0.15 ns at typical, by the ratio of
# the gate's own tables) and keep every arrival within the register range.
# The database is already written, so the flops are never saved.
set spare_flops [get_cells {u_regs.solver_fields*_reg u_regs.frame_solver_fields*_reg u_regs.frame_enable_reg}]
set leaves {}
foreach cell $spare_flops {
  foreach pin [get_pins -of_objects $cell] {
    if { [$pin port_name] eq "CLK" } {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if { $net ni $leaves } {
        lappend leaves $net
      }
    }
  }
}
set dummy_master [[sta::sta_to_db_inst [lindex $spare_flops 0]] getMaster]
set dummies {}
foreach net $leaves {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  for { set index 0 } { $index < $spare_fanout } { incr index } {
    set dummy [odb::dbInst_create $block $dummy_master "spare_check_[llength $dummies]"]
    $dummy setLocation $x $y
    $dummy setPlacementStatus PLACED
    [$dummy findITerm CLK] connect $net
    lappend dummies $dummy
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max

foreach corner $corners {
  set highest($corner) 0
  dict for {pin times} [dict get $arrivals core_clk] {
    if { [[[$pin instance] cell] name] ni $sram_masters } {
      set highest($corner) [expr { max($highest($corner), [dict get $times $corner] * 1e9) }]
    }
  }
}
set spare_failures 0
set channel [open $report_dir/8_cts.spare.rpt w]
puts $channel "SOLVER_CTRL and frame-start leaves, each with $spare_fanout added flops:"
puts $channel [format "%-44s %-30s %6s %9s %9s %9s %9s" leaf driver sinks slew_slow slew_fast late_slow late_fast]
foreach net $leaves {
  set driver [[$net getFirstOutput] getInst]
  set fanout [expr { [llength [$net getITerms]] - 1 }]
  set slews {}
  set lates {}
  foreach corner $corners {
    set slew 0
    set arrival 0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if { [$pin is_driver] } {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [expr { max($slew, [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 4]) }]
      }
      set times [::clock_arrival::at_vertex $vertex rise 1]
      set arrival [expr { max($arrival, [dict get $times core_clk $corner] * 1e9) }]
    }
    lappend slews $slew
    lappend lates [expr { $arrival - $highest($corner) }]
    if { $arrival > $highest($corner) } {
      incr spare_failures
    }
  }
  if { $fanout > $max_fanout || [lindex $slews 0] > 0.23 } {
    incr spare_failures
  }
  puts $channel [format "%-44s %-30s %6d %9.3f %9.3f %+9.3f %+9.3f" [$net getName] [$driver getName] \
    $fanout {*}$slews {*}$lates]
}
puts $channel "late: the latest arrival on the leaf, with the added flops, less the latest register arrival before them"
puts $channel [expr { $spare_failures ? "FAIL: $spare_failures limits broken" : "PASS" }]
close $channel
puts [read [open $report_dir/8_cts.spare.rpt]]
foreach dummy $dummies {
  odb::dbInst_destroy $dummy
}
if { $spare_failures } {
  error "SOLVER_CTRL leaves cannot take four more flops, see 8_cts.spare.rpt"
}
