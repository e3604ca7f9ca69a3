source [file dirname [file normalize [info script]]]/../flow/settings.tcl

set started [clock milliseconds]
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "slow" }]
set odb_file [expr { [info exists ::env(ODB)] ? [file normalize $::env(ODB)] : "$build_dir/final.odb" }]
set spef_file $build_dir/final_$corner.spef
set sdc_file $root_dir/constraints/[expr { $design eq "fce_150" ? "fce_150_func" : "fce_func" }].sdc
if { $corner ni $corners } {
  error "unknown corner $corner, expected one of $corners"
}
foreach file [list $odb_file $spef_file $sdc_file] {
  if { ![file exists $file] } {
    error "$file does not exist"
  }
}

# LIMITS
set max_fanout 8 ;# Liberty's default_max_fanout, which binds clocks too
# On the second revision the spare sinks are taken, so nothing is added and
# every leaf, with the LEAVE_K flops on it, must be within the bounds.
set added_flops [expr { [info exists ::env(SPARE_FLOPS)] ? $::env(SPARE_FLOPS) : 4 }]
set flop_master sg13g2_sdfrbpq_1
set wire_allowance [expr { [info exists ::env(SPARE_WIRE_FF)] ? $::env(SPARE_WIRE_FF) : 2.0 }] ;# fF of wire per added flop, 10 um at 0.2 fF/um
set slew_limit(slow) 0.23 ;# ns, 0.15 ns at typical
if { ![string is double -strict $wire_allowance] || $wire_allowance < 0 } {
  error "SPARE_WIRE_FF must be a capacitance in fF, not '$wire_allowance'"
}

# DESIGN AND PARASITICS
foreach lib $report_libs($corner) {
  read_liberty $lib
}
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc_file
set text [utl::teeStringEnd]
if { [regexp -line {^\[WARNING STA-} $text] } {
  error "$sdc_file gave warnings, see above"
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

# Slew, latency and fanout over the loads of a net.
proc measure { net } {
  set slew 0
  set latest 0
  set fanout 0
  foreach pin [get_pins -of_objects $net] {
    if { [get_property $pin direction] eq "output" } {
      set driver_slew [number [get_property $pin slew_max] "slew at [get_full_name $pin]"]
      continue
    }
    incr fanout
    set slew [expr { max($slew, [number [get_property $pin slew_max] "slew at [get_full_name $pin]"]) }]
    set latest [expr { max($latest, [latency $pin]) }]
  }
  return [list $fanout $slew $latest $driver_slew]
}

# LEAVES
# Every net on the clock pin of SOLVER_CTRL and of its frame-start copy.
set leaves {}
set patterns {u_regs.solver_fields*_reg u_regs.frame_solver_fields*_reg u_regs.frame_enable_reg}
if { $added_flops == 0 } {
  lappend patterns u_regs.leave_k*_reg u_regs.frame_leave_k*_reg
}
foreach pattern $patterns {
  set cells [get_cells -quiet $pattern]
  if { [llength $cells] == 0 } {
    error "no flop matches $pattern"
  }
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if { [llength $pin] != 1 } {
      error "[get_full_name $cell] has no CLK pin"
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if { $net ni $leaves } {
      lappend leaves $net
    }
  }
}
if { [llength $leaves] == 0 } {
  error "no leaf nets found"
}

# REGISTER RANGE
set latest_register 0
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
  if { ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    set latest_register [expr { max($latest_register, [latency $pin]) }]
  }
}
if { $latest_register <= 0 } {
  error "no core_clk register latency found"
}

# BEFORE
# The reduced model of each leaf's SPEF network is kept for the driver, with
# every load's Elmore delay.
set sides {{rise min} {rise max} {fall min} {fall max}}
foreach name $leaves {
  set net [get_nets $name]
  set before($name) [measure $net]
  set driver($name) [get_pins -of_objects $net -filter "direction == output"]
  if { [llength $driver($name)] != 1 } {
    error "$name has [llength $driver($name)] drivers"
  }
  foreach side $sides {
    set model [sta::find_pi_elmore $driver($name) {*}$side]
    if { [llength $model] != 3 } {
      error "$name has no parasitics from $spef_file"
    }
    set pi($name,$side) $model
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set elmore [sta::find_elmore $driver($name) $pin {*}$side]
      dict set elmores($name,$side) $pin [expr { $elmore eq "" ? 0.0 : $elmore }]
    }
  }
}

# ADDED LOAD
# The flops are added as load on each leaf's SPEF model rather than as
# instances, because OpenSTA drops a net's SPEF network once a pin is
# connected to it. Their pins and wire go on the far capacitance, and the
# load is taken to spread like the existing one, so every Elmore delay grows
# with the total capacitance.
set pin_cap [sta::capacitance_ui_sta [number [get_property [get_lib_pins */$flop_master/CLK] capacitance] \
  "$flop_master CLK capacitance"]]
set added_cap [expr { $added_flops * ($pin_cap + [sta::capacitance_ui_sta [expr { $wire_allowance / 1000 }]]) }]

proc apply_model { name extra } {
  global sides pi elmores driver
  foreach side $sides {
    lassign $pi($name,$side) c2 rpi c1
    sta::set_pi_model_cmd $driver($name) {*}$side $c2 $rpi [expr { $c1 + $extra }]
    set scale [expr { ($c2 + $c1 + $extra) / ($c2 + $c1) }]
    dict for {load elmore} $elmores($name,$side) {
      sta::set_elmore_cmd $driver($name) $load {*}$side [expr { $elmore * $scale }]
    }
  }
}

# With nothing added, the model set back must time each leaf as the SPEF
# did. With the load added, the driver's slew must rise.
foreach name $leaves {
  apply_model $name 0.0
}
foreach name $leaves {
  set restored($name) [measure [get_nets $name]]
}
foreach name $leaves {
  apply_model $name $added_cap
}
foreach name $leaves {
  set after($name) [measure [get_nets $name]]
}

# The clock gate above a leaf: the first sg13g2_slgcp cell up the tree from
# the leaf's driver, through the buffers between them. A copy of a gate
# (<gate>_N) counts as its gate.
proc leaf_gate { driver_pin } {
  set cell [get_cells -of_objects $driver_pin]
  while { ![string match sg13g2_slgcp* [get_property $cell ref_name]] } {
    if { ![regexp {^sg13g2_buf_} [get_property $cell ref_name]] } {
      error "[get_full_name $cell] ([get_property $cell ref_name]) stands between [get_full_name $driver_pin] and its clock gate"
    }
    set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set above [get_pins -quiet -of_objects $input -filter "direction == output"]
    if { [llength $above] != 1 } {
      error "no clock gate above [get_full_name $driver_pin]"
    }
    set cell [get_cells -of_objects $above]
  }
  return [regsub {_[0-9]+$} [get_full_name $cell] {}]
}

# TABLE
set failures 0
set limit [expr { [info exists slew_limit($corner)] ? $slew_limit($corner) : "" }]
puts "\n$corner corner, $added_flops $flop_master CLK pins\
  ([format %.2f [expr { $pin_cap * 1e15 }]] fF each) and $wire_allowance fF of wire each added to every leaf"
puts "latest core_clk register latency: [format %.3f $latest_register] ns"
puts [format "%-28s %-34s %6s %6s %9s %9s %9s %9s  %s" leaf driver fanout added slew_was slew late_ns margin_ns verdict]
foreach name $leaves {
  lassign $before($name) fanout slew_before latest_before driver_before
  lassign $restored($name) - slew_restored latest_restored driver_restored
  lassign $after($name) - slew_after latest_after driver_after
  if { abs($driver_restored - $driver_before) > 0.0005 || abs($slew_restored - $slew_before) > 0.0005
       || abs($latest_restored - $latest_before) > 0.0005 } {
    error "$name: the model set back gives slew $slew_restored ns and latency $latest_restored ns\
      for $slew_before ns and $latest_before ns from the SPEF"
  }
  if { $added_flops > 0 && $driver_after <= $driver_before + 0.001 } {
    error "$name: the added load left the driver's slew at $driver_after ns"
  }
  set fanout_after [expr { $fanout + $added_flops }]
  set problems {}
  if { $fanout_after > $max_fanout } {
    lappend problems fanout
    incr failures
  }
  if { $limit ne "" && $slew_after > $limit } {
    lappend problems slew
  }
  if { $latest_after > $latest_register } {
    lappend problems late
  }
  set gate [leaf_gate $driver($name)]
  if { ![info exists usable($gate)] } {
    set usable($gate) 0
  }
  if { [llength $problems] == 0 } {
    incr usable($gate)
  } elseif { $added_flops == 0 && "fanout" ni $problems } {
    incr failures
  }
  lappend slew_rise [expr { $slew_after - $slew_before }]
  puts [format "%-28s %-34s %6d %6d %9.3f %9.3f %9.3f %+9.3f  %s" $name \
    [get_full_name [get_cells -of_objects $driver($name)]] $fanout $fanout_after $slew_before $slew_after \
    $latest_after [expr { $latest_after - $latest_register }] \
    [expr { "fanout" in $problems ? "FAIL [join $problems ,]" : ([llength $problems] ? "unusable, [join $problems ,]" : "ok") }]]
}
puts "limits: fanout with the added flops <= $max_fanout,\
  [expr { $limit ne "" ? "sink slew <= $limit ns," : "sink slew not bounded at this corner," }]\
  latest leaf latency <= latest register latency (margin <= 0)"
puts [format "the SPEF model set back matches the SPEF on every leaf, and the added load raises the sink slew by\
  %.3f to %.3f ns" [tcl::mathfunc::min {*}$slew_rise] [tcl::mathfunc::max {*}$slew_rise]]
puts "[llength $leaves] leaves, [expr { ([clock milliseconds] - $started) / 1000 }] s"

# VERDICT
# Every leaf must keep room for four flops within the fanout limit. The
# revision adds four flops to each gate, so each gate needs four leaves that
# take all four within the slew and skew bounds, wherever they go.
foreach gate [lsort [array names usable]] {
  puts "$gate: $usable($gate) leaves take $added_flops added flops within every bound"
  if { $usable($gate) < $added_flops } {
    incr failures
  }
}
if { [array size usable] != 2 } {
  puts "expected the leaves of two gates, found [array size usable]"
  incr failures
}
if { $failures > 0 } {
  puts "FAIL: $failures limits broken at $corner"
  exit 1
}
puts "PASS: [llength $leaves] leaves at $corner"
