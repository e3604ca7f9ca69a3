source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl

open_checkpoint $build_dir/5_1_spares.odb
set db [ord::get_db]
set block [ord::get_db_block]

# The SRAM-pin check reads the netlist without case analysis, so resets that
# scan_mode would select stay live here too.
unset_case_analysis [get_ports scan_mode]

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_center { name } {
  return [box_center [[[ord::get_db_block] findBTerm $name] getBBox]]
}

# Manhattan length of a list of {x y} points
proc path_length { points } {
  set length 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x y
    incr length [expr { abs($x - $x0) + abs($y - $y0) }]
    set x0 $x
    set y0 $y
  }
  return $length
}

# SCAN FLOPS
set flop_masters [concat [dict keys $scan_twin] [dict values $scan_twin]]
foreach clock $clocks {
  set flops($clock) {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if { [$inst findITerm SCD] eq "NULL" } {
      continue
    }
    lappend flops($clock) $inst
    set location($inst) [box_center [$inst getBBox]]
    set live_reset($inst) [expr { [sta::pin_sim_logic_value [sta::find_pin [$inst getName]/RESET_B]] ne "1" }]

    # A spare flop counts as reset, since a metal fix may connect its reset.
    if { [string match ${spare_prefix}* [$inst getName]] } {
      set live_reset($inst) 1
    }
  }
}

# Each first stage must be followed on its chain by its own second stage, so
# that it feeds nothing else in shift either.
foreach clock $clocks {
  foreach inst $flops($clock) {
    set name [$inst getName]
    if { [regexp {u_sync_\w+\.stage1_reg$} $name] } {
      set second [$block findInst [regsub {stage1_reg$} $name stage2_reg]]
      if { $second eq "NULL" } {
        error "$name has no second stage"
      }
      set stage2_of($inst) $second
      set stage1_of($second) $inst
    }
  }
}

# SRAM PIN REGISTERS
# The registers that reach a macro input through logic, and the registers in
# their data fan-in, take their scan data only from registers without a live
# reset, as scripts/check_sram_pins.tcl requires. The walk here does not stop
# at constant pins, so it finds at least the registers that the check finds.
proc fanin_flops { start visited_name } {
  upvar 1 $visited_name visited
  global flop_masters
  set found {}
  set stack [list $start]
  while { [llength $stack] } {
    set net [[lindex $stack end] getNet]
    set stack [lrange $stack 0 end-1]
    if { $net eq "NULL" || [info exists visited($net)] } {
      continue
    }
    set visited($net) 1
    foreach pin [$net getITerms] {
      if { ![$pin isOutputSignal] } {
        continue
      }
      set inst [$pin getInst]
      if { [[$inst getMaster] getName] in $flop_masters } {
        lappend found $inst
      } elseif { ![[$inst getMaster] isBlock] && [$inst findITerm CLK] eq "NULL" } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] } {
            lappend stack $input
          }
        }
      }
    }
  }
  return $found
}

set sram_pins {^(A_MEN|A_WEN|A_REN|A_ADDR\[[0-9]+\]|A_DIN\[[0-9]+\]|A_BM\[[0-9]+\])$}
set pin_flops {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] && [regexp $sram_pins [[$pin getMTerm] getName]] } {
      lappend pin_flops {*}[fanin_flops $pin pin_nets]
    }
  }
}
set pin_flops [lsort -unique $pin_flops]
set feed_flops {}
foreach inst $pin_flops {
  lappend feed_flops {*}[fanin_flops [$inst findITerm D] feed_nets]
}
foreach inst [concat $pin_flops $feed_flops] {
  set guarded($inst) 1
  if { [info exists live_reset($inst)] && $live_reset($inst) } {
    error "[$inst getName] feeds an SRAM pin and has a live reset"
  }
}
puts "[llength $pin_flops] registers drive SRAM pins, [llength [lsort -unique $feed_flops]] feed them"

# CHAIN REGIONS
# The core_clk flops are cut into seven regions of equal count along the strip,
# chain 0 at the west end. A second stage joins its first stage's region in
# exchange for the region's flop nearest to it.
set chain_clock {core_clk core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk}
set core_chains 7

set sorted [lsort -integer -index 1 [lsort -integer -index 2 [lmap inst $flops(core_clk) {
  list $inst {*}$location($inst)
}]]]
set count [llength $sorted]
for {set index 0} {$index < $core_chains} {incr index} {
  set members($index) {}
  foreach record [lrange $sorted [expr { $index * $count / $core_chains }] \
      [expr { ($index + 1) * $count / $core_chains - 1 }]] {
    lappend members($index) [lindex $record 0]
    set region([lindex $record 0]) $index
  }
}
set members(7) $flops(cfg_clk)

foreach {first second} [array get stage2_of] {
  if { ![info exists region($first)] || $region($first) == $region($second) } {
    continue
  }
  set home $region($first)
  set away $region($second)
  lassign $location($second) x y
  set nearest {}
  set best 1e30
  foreach inst $members($home) {
    if { [info exists stage2_of($inst)] || [info exists stage1_of($inst)] } {
      continue
    }
    lassign $location($inst) u v
    if { abs($u - $x) + abs($v - $y) < $best } {
      set best [expr { abs($u - $x) + abs($v - $y) }]
      set nearest $inst
    }
  }
  set members($home) [lreplace $members($home) [lsearch -exact $members($home) $nearest] \
    [lsearch -exact $members($home) $nearest] $second]
  set members($away) [lreplace $members($away) [lsearch -exact $members($away) $second] \
    [lsearch -exact $members($away) $second] $nearest]
  set region($second) $home
  set region($nearest) $away
}

# ORDER
# Serpentine by x within bands of equal height, with the band count that gives
# the shortest path from scan_in to scan_out, then a 2-opt pass over segments
# of up to 100 flops.
proc serpentine { records bands } {
  set ys [lmap record $records { lindex $record 2 }]
  set low [tcl::mathfunc::min {*}$ys]
  set span [expr { [tcl::mathfunc::max {*}$ys] - $low + 1 }]
  set keyed {}
  foreach record $records {
    lassign $record inst x y
    set band [expr { ($y - $low) * $bands / $span }]
    lappend keyed [list $band [expr { $band % 2 ? -$x : $x }] $record]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc untangle { records window } {
  set count [llength $records]
  for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lindex $records $i] - ax ay
      lassign [lindex $records [expr { $i + 1 }]] - bx by
      set last [expr { min($count - 2, $i + $window) }]
      for {set j [expr { $i + 2 }]} {$j <= $last} {incr j} {
        lassign [lindex $records $j] - cx cy
        lassign [lindex $records [expr { $j + 1 }]] - dx dy
        set now [expr { abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy) }]
        set swapped [expr { abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) }]
        if { $swapped < $now } {
          set from [expr { $i + 1 }]
          set records [lreplace $records $from $j {*}[lreverse [lrange $records $from $j]]]
          lassign [lindex $records $from] - bx by
          set changed 1
        }
      }
    }
    if { !$changed } {
      break
    }
  }
  return $records
}

foreach clock $chain_clock index {0 1 2 3 4 5 6 7} {
  set start [list scan_in {*}[port_center "scan_in\[$index\]"]]
  set end [list scan_out {*}[port_center "scan_out\[$index\]"]]
  set records [lmap inst $members($index) { list $inst {*}$location($inst) }]
  set best_length 1e30
  for {set bands 1} {$bands <= 60} {incr bands} {
    set trial [concat [list $start] [serpentine $records $bands] [list $end]]
    set length [path_length [lmap record $trial { lrange $record 1 2 }]]
    if { $length < $best_length } {
      set best_length $length
      set best_order $trial
      set best_bands $bands
    }
  }
  set order [lmap record [lrange [untangle $best_order 100] 1 end-1] { lindex $record 0 }]
  set bands_of($index) $best_bands

  # Second stages behind their first stages
  foreach first [array names stage2_of] {
    set second $stage2_of($first)
    if { [lsearch -exact $order $first] < 0 } {
      continue
    }
    set order [lsearch -all -inline -not -exact $order $second]
    set order [linsert $order [expr { [lsearch -exact $order $first] + 1 }] $second]
  }

  # Keep each synchronizer pair out of the last 16 flops, at the place where it
  # adds the least wire.
  set tail 16
  foreach first [array names stage2_of] {
    set position [lsearch -exact $order $first]
    if { $position < 0 || $position < [llength $order] - $tail } {
      continue
    }
    set second $stage2_of($first)
    set order [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order $first] $second]
    lassign $location($first) x1 y1
    lassign $location($second) x2 y2
    set best_cost 1e30
    for {set position 1} {$position < [llength $order] - $tail} {incr position} {
      lassign $location([lindex $order [expr { $position - 1 }]]) ax ay
      lassign $location([lindex $order $position]) bx by
      set cost [expr { abs($ax - $x1) + abs($ay - $y1) + abs($x2 - $bx) + abs($y2 - $by) \
        - abs($ax - $bx) - abs($ay - $by) }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best_position $position
      }
    }
    set order [linsert $order $best_position $first $second]
  }

  # A guarded register behind a flop with a live reset gets a plain register
  # moved in front of it, the nearest on the chain that can leave its place.
  set moved($index) 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    if { ![info exists guarded($inst)] || !$live_reset([lindex $order [expr { $position - 1 }]]) } {
      continue
    }
    set donor -1
    for {set step 1} {$step < [llength $order] && $donor < 0} {incr step} {
      foreach candidate [list [expr { $position - $step }] [expr { $position + $step }]] {
        set flop [lindex $order $candidate]
        if { $candidate < 0 || $flop eq "" || $live_reset($flop) || [info exists guarded($flop)] \
            || [info exists stage1_of($flop)] } {
          continue
        }
        set next [lindex $order [expr { $candidate + 1 }]]
        if { $next ne "" && [info exists guarded($next)] && $candidate > 0 \
            && $live_reset([lindex $order [expr { $candidate - 1 }]]) } {
          continue
        }
        set donor $candidate
        break
      }
    }
    if { $donor < 0 } {
      error "chain $index has no register without a reset to put in front of [$inst getName]"
    }
    set flop [lindex $order $donor]
    set order [lreplace $order $donor $donor]
    set order [linsert $order [expr { $donor < $position ? $position - 1 : $position }] $flop]
    incr moved($index)
  }

  # Final rules
  foreach inst $order previous [concat {{}} [lrange $order 0 end-1]] {
    if { $previous ne "" && [info exists guarded($inst)] && $live_reset($previous) } {
      error "chain $index: [$inst getName] takes scan data from [$previous getName], which has a live reset"
    }
    if { [info exists stage1_of($inst)] && $previous ne $stage1_of($inst) } {
      error "chain $index: [$inst getName] does not follow its first stage"
    }
  }
  foreach inst [lrange $order end-[expr { $tail - 1 }] end] {
    if { [info exists stage2_of($inst)] } {
      error "chain $index ends within $tail flops of the first stage [$inst getName]"
    }
  }

  set chain($index) $order
  set wire($index) [path_length [concat [list [lrange $start 1 2]] \
    [lmap inst $order { set location($inst) }] [list [lrange $end 1 2]]]]
}

# STITCHING
# Each chain enters through a port buffer at its scan_in pin and leaves through
# one beside its last flop, which keeps the long wire off the flop.
set buffer_master [$db findMaster $port_buffer]
set core [$block getCoreArea]
foreach index {0 1 2 3 4 5 6 7} {
  set order $chain($index)

  # The port is unread before stitching, so buffer_ports has left it bare
  set port [$block findBTerm "scan_in\[$index\]"]
  if { [llength [[$port getNet] getITerms]] > 0 } {
    error "scan_in\[$index\] already has loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  lassign [port_center "scan_in\[$index\]"] x y
  $buffer setLocation [$core xMin] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm X] connect $net

  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block scan_q_[incr spare_nets]]
      $output connect $net
    }
  }

  # The RTL ties scan_out low
  set port [$block findBTerm "scan_out\[$index\]"]
  set driver [[$port getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    error "scan_out\[$index\] has no driver"
  }
  set driver_inst [$driver getInst]
  if { [[$driver_inst getMaster] getName] eq [lindex $tie_low 0] } {
    if { [llength [[$port getNet] getITerms]] != 1 } {
      error "the tie on scan_out\[$index\] drives other pins"
    }
    odb::dbInst_destroy $driver_inst
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    lassign $location([lindex $order end]) x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect [$port getNet]
  } else {
    set buffer $driver_inst
    set tie_net [[$buffer findITerm A] getNet]
    set tie [$tie_net getFirstOutput]
    if { $tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne [lindex $tie_low 0] } {
      error "scan_out\[$index\] is driven by [$driver_inst getName], not a tie or a port buffer"
    }
    [$buffer findITerm A] disconnect
    if { [llength [$tie_net getITerms]] == 1 } {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  [$buffer findITerm A] connect $net
}

# SCAN DATA TIES
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne [lindex $tie_low 0] } {
    continue
  }
  set net [[$inst findITerm [lindex $tie_low 1]] getNet]
  if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "removed $removed tie cells left on the scan data pins"

# REPORT
file mkdir $report_dir
set channel [open $report_dir/scan_chains.txt w]
puts $channel [format "%-6s %-9s %6s %6s %9s %6s  %-40s %s" chain clock flops bands wire_um moved first last]
foreach clock $chain_clock index {0 1 2 3 4 5 6 7} {
  set order $chain($index)
  puts $channel [format "%-6d %-9s %6d %6d %9.0f %6d  %-40s %s" $index $clock [llength $order] $bands_of($index) \
    [microns $wire($index)] $moved($index) [string map {\\ ""} [[lindex $order 0] getName]] \
    [string map {\\ ""} [[lindex $order end] getName]]]
}
puts $channel ""
puts $channel "Wire is the Manhattan length from scan_in through the flops to scan_out. Moved counts the registers\
  put in front of an SRAM-pin register or its fan-in, [array size guarded] in all, so that none takes scan data from\
  a flop with a live reset."
foreach first [lsort [lmap inst [array names stage2_of] { $inst getName }]] {
  set inst [$block findInst $first]
  foreach index {0 1 2 3 4 5 6 7} {
    set position [lsearch -exact $chain($index) $inst]
    if { $position >= 0 } {
      puts $channel "[string map {\\ ""} $first] is flop [expr { $position + 1 }] of [llength $chain($index)]\
        on chain $index, followed by its second stage."
    }
  }
}
close $channel
puts [read [open $report_dir/scan_chains.txt]]

write_db $build_dir/5_2_stitch.odb
