source [file join [file dirname [info script]] settings.tcl]

set placed_odb $build_dir/7_detail_place.odb
if { [info exists ::env(ODB)] } {
  set placed_odb [file normalize $::env(ODB)]
}
set floorplan_odb $build_dir/3_scan.odb
if { [info exists ::env(FLOORPLAN_ODB)] } {
  set floorplan_odb [file normalize $::env(FLOORPLAN_ODB)]
}

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc open_block {path} {
  if { ![file exists $path] } {
    error "$path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  return $block
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ROUTING LAYERS IN THE SETTINGS
# Signals route on Metal2 to Metal5. Metal1 carries cell pins only.
set signal_range {Metal2 Metal5}
set allowed_layers {Metal2 Metal3 Metal4 Metal5}

if { [split $signal_layers -] eq $signal_range } {
  pass "signal routing layers $signal_layers"
} else {
  fail "signal routing layers are $signal_layers, not Metal2-Metal5"
}
foreach name {pin_layer_vertical pin_layer_horizontal} {
  if { [set $name] ni $allowed_layers } {
    fail "$name is [set $name], outside Metal2 to Metal5"
  }
}

# UTILIZATION AT THE FLOORPLAN
# Standard cells after the scan swap plus macros, over the core, before placement adds any buffer.
# The ties on the scan data pins only hold them until the chains are stitched, so they are left out.
proc ties_scan_data {inst} {
  foreach pin [$inst getITerms] {
    if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
      foreach load [[$pin getNet] getITerms] {
        if { $load ne $pin && [[$load getMTerm] getName] ne "SCD" } {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

set block [open_block $floorplan_odb]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master getName] eq [lindex $tie_low 0] && [ties_scan_data $inst] } {
    continue
  } elseif { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} } {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if { abs($utilization - 52.0) <= 1.0 } {
  pass "utilization at the floorplan $figures"
} else {
  fail "utilization at the floorplan $figures, outside 51% to 53%"
}

# OUTLINE
set block [open_block $placed_odb]
set tech [[$block getDb] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

set aspect [expr {double([$die dx]) / [$die dy]}]
if { abs($aspect / 4.0 - 1.0) <= 0.01 } {
  pass [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
} else {
  fail [format "die %.2f x %.2f um has aspect %.3f, not 4:1 within 1%%" [um [$die dx]] [um [$die dy]] $aspect]
}

# MACROS
# The response banks and the parameter bank stand on the north edge (R0), the normal banks on the south edge (MX),
# each under its response bank. Every macro is flush with its core edge, with channels of at least 30 um.
set flush [expr {round(1.0 * $dbu)}]
set channel 30.0
set bank_names {u_bank_p u_bank_g0 u_bank_g1 u_bank_g2 u_bank_a0 u_bank_a1 u_bank_a2}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

foreach name $bank_names {
  set found {}
  foreach inst $macros {
    if { [string match "*$name*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    fail "[llength $found] macros match $name, not one"
    continue
  }
  set bank($name) [lindex $found 0]
  set box($name) [[lindex $found 0] getBBox]
}
if { [llength $macros] != [llength $bank_names] } {
  fail "[llength $macros] macros in the block, not [llength $bank_names]"
}

foreach name $bank_names {
  if { ![info exists bank($name)] } {
    continue
  }
  set inst $bank($name)
  set orient [$inst getOrient]
  set place [box_text $box($name)]
  if { [string match u_bank_a* $name] } {
    set edge south
    set wanted MX
    set gap [expr {[$box($name) yMin] - [$core yMin]}]
  } else {
    set edge north
    set wanted R0
    set gap [expr {[$core yMax] - [$box($name) yMax]}]
  }
  if { $orient ne $wanted } {
    fail "$name is $orient, not $wanted"
  }
  if { abs($gap) > $flush } {
    fail "$name at $place is [format %.2f [um $gap]] um off the $edge core edge"
  }
  if { [$box($name) xMin] < [$core xMin] || [$box($name) xMax] > [$core xMax] } {
    fail "$name at $place leaves the core"
  }
  if { $orient eq $wanted && abs($gap) <= $flush } {
    pass "$name $orient on the $edge edge at $place"
  }
}

if { [info exists box(u_bank_p)] && abs([$box(u_bank_p) xMin] - [$core xMin]) > $flush } {
  fail "u_bank_p is not at the north-west corner of the core"
}

foreach index {0 1 2} {
  set upper u_bank_g$index
  set lower u_bank_a$index
  if { [info exists box($upper)] && [info exists box($lower)] } {
    if { abs([$box($upper) xMin] - [$box($lower) xMin]) > $flush } {
      fail "$lower is not under $upper"
    }
  }
}

# Macro order and channels
set north_row {u_bank_p u_bank_g0 u_bank_g1 u_bank_g2}
set south_row {u_bank_a0 u_bank_a1 u_bank_a2}
foreach row [list $north_row $south_row] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    if { ![info exists box($west)] || ![info exists box($east)] } {
      continue
    }
    set gap [um [expr {[$box($east) xMin] - [$box($west) xMax]}]]
    if { $gap < $channel } {
      fail [format "channel between %s and %s is %.2f um, under %.0f um" $west $east $gap $channel]
    } else {
      pass [format "channel between %s and %s %.2f um" $west $east $gap]
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  foreach second [lrange $macros [expr {$i + 1}] end] {
    set first [lindex $macros $i]
    set one [$first getBBox]
    set two [$second getBBox]
    set x_gap [expr {max([$two xMin] - [$one xMax], [$one xMin] - [$two xMax])}]
    set y_gap [expr {max([$two yMin] - [$one yMax], [$one yMin] - [$two yMax])}]
    if { [um [expr {max($x_gap, $y_gap)}]] < $channel } {
      fail "[$first getName] and [$second getName] are closer than $channel um"
    }
  }
}

# Row fit from the masters alone, so a row that does not fit shows before the macros are placed
foreach row [list $north_row $south_row] {
  set width [expr {$channel * ([llength $row] - 1)}]
  foreach name $row {
    if { [info exists bank($name)] } {
      set width [expr {$width + [um [[$bank($name) getMaster] getWidth]]}]
    }
  }
  if { $width > [um [$core dx]] } {
    fail [format "macro row %s needs %.2f um, the core is %.2f um wide" [join $row ,] $width [um [$core dx]]]
  } else {
    pass [format "macro row %s needs %.2f um of %.2f um" [join $row ,] $width [um [$core dx]]]
  }
}

# PINS
# Measurement pins sit on the north edge between u_bank_p and u_bank_g0, estimate pins on the south edge west of u_bank_a0.
# The register port, clocks, resets and scan are on the west edge, and nothing is on the east edge.
set side_of_group {
  meas_* north
  est_* south
  reg_* west
  scan_* west
  core_clk west
  cfg_clk west
  core_rst_n west
  cfg_rst_n west
}

set pin_counts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  set pin_box {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
      if { $pin_box eq {} } {
        set pin_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lassign $pin_box x0 y0 x1 y1
        set pin_box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
                          [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
      }
    }
  }
  set layers [lsort -unique $layers]

  if { [$bterm getSigType] in {POWER GROUND} } {
    if { $layers ne {TopMetal1} } {
      fail "supply pin $name is on [expr {$layers eq {} ? {no layer} : $layers}], not TopMetal1"
    } else {
      pass "supply pin $name on TopMetal1"
    }
    continue
  }

  if { $pin_box eq {} } {
    fail "pin $name is not placed"
    continue
  }
  foreach layer $layers {
    if { $layer ni $allowed_layers } {
      fail "pin $name is on $layer"
    }
  }

  lassign $pin_box x0 y0 x1 y1
  set sides {}
  if { $y1 >= [$die yMax] } { lappend sides north }
  if { $y0 <= [$die yMin] } { lappend sides south }
  if { $x0 <= [$die xMin] } { lappend sides west }
  if { $x1 >= [$die xMax] } { lappend sides east }

  set wanted {}
  foreach {pattern side} $side_of_group {
    if { [string match $pattern $name] } {
      set wanted $side
      break
    }
  }
  if { $wanted eq {} } {
    fail "pin $name has no side in the plan"
    continue
  }
  if { $sides ne [list $wanted] } {
    fail "pin $name is on [expr {$sides eq {} ? {no edge} : [join $sides ,]}], not $wanted"
    continue
  }
  if { $wanted eq "north" && [info exists box(u_bank_p)] && [info exists box(u_bank_g0)] } {
    if { $x0 < [$box(u_bank_p) xMax] || $x1 > [$box(u_bank_g0) xMin] } {
      fail [format "pin %s at x %.2f is not between u_bank_p and u_bank_g0" $name [um $x0]]
      continue
    }
  }
  if { $wanted eq "south" && [info exists box(u_bank_a0)] && $x1 > [$box(u_bank_a0) xMin] } {
    fail [format "pin %s at x %.2f is not west of u_bank_a0" $name [um $x0]]
    continue
  }
  dict incr pin_counts $wanted
}
dict for {side count} $pin_counts {
  pass "$count signal pins on the $side edge where planned"
}

# TOPMETAL2
# TopMetal2 belongs to the chip, so the block draws nothing on it.
set top_layer [$tech findLayer TopMetal2]
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape getTechLayer] eq $top_layer } {
        incr shapes
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] eq $top_layer } {
    incr shapes
  }
}
if { $shapes > 0 } {
  fail "$shapes shapes on TopMetal2"
} else {
  pass "nothing on TopMetal2"
}

# SCAN FLOPS
proc signal_inputs {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] } {
      lappend inputs $pin
    }
  }
  return $inputs
}

# A flop's domain is the clock port reached from its clock pin through buffers, inverters and clock gates.
proc clock_port {net} {
  set start [$net getName]
  if { [info exists ::clock_of($start)] } {
    return $::clock_of($start)
  }
  set port unknown
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      set port [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    set inputs [signal_inputs $inst]
    if { $gate_clock ne "NULL" } {
      set net [$gate_clock getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  set ::clock_of($start) $port
  return $port
}

set scan_masters [dict values $scan_twin]
set flop_masters [concat [dict keys $scan_twin] $scan_masters]
array set scan_count {core_clk 0 cfg_clk 0}
set plain_flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $flop_masters } {
    continue
  }
  set name [$inst getName]
  set flop($name) [clock_port [[$inst findITerm CLK] getNet]]
  if { [[$inst getMaster] getName] ni $scan_masters } {
    lappend plain_flops $name
  } elseif { [info exists scan_count($flop($name))] } {
    incr scan_count($flop($name))
  } else {
    fail "scan flop $name is clocked from $flop($name)"
  }
}
foreach clock {core_clk cfg_clk} {
  if { $scan_count($clock) == 0 } {
    fail "no scan flops on $clock"
  } else {
    pass "$scan_count($clock) scan flops on $clock"
  }
}

# Only the reset synchronizers and the two reset copies stay off the chains
set unswapped {}
foreach name $plain_flops {
  set kept 0
  foreach pattern {*reset_sync* *sram_off* *ctl_rst*} {
    if { [string match $pattern $name] } {
      set kept 1
    }
  }
  if { !$kept } {
    lappend unswapped $name
  }
}
if { [llength $unswapped] > 0 } {
  fail "[llength $unswapped] flops were not swapped for scan flops, among them [join [lrange $unswapped 0 4] {, }]"
}
pass "[expr {[llength $plain_flops] - [llength $unswapped]}] reset flops kept off the chains"

# CHAINS
# Chains 0 to 6 hold the core_clk flops, balanced within one flop, and chain 7 the cfg_clk flops.
# Before stitching every scan output is tied off, and only the flop counts above are judged.
proc scan_source {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return {open {}}
    }
    set inst [$driver getInst]
    if { [info exists ::flop([$inst getName])] } {
      return [list flop [$inst getName]]
    }
    set inputs [signal_inputs $inst]
    if { [llength $inputs] != 1 } {
      return [list cell [$inst getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {open {}}
}

set chain_domain {core_clk core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk}
set chain_lengths {}
foreach clock $chain_domain index {0 1 2 3 4 5 6 7} {
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set in_port "scan_in\[$index\]"
  if { $out_port eq "NULL" } {
    fail "no port scan_out\[$index\]"
    lappend chain_lengths {}
    continue
  }
  lassign [scan_source [$out_port getNet]] kind name
  if { $kind ne "flop" } {
    lappend chain_lengths {}
    continue
  }
  if { [string match *u_sync_*stage1* $name] } {
    fail "chain $index ends on the synchronizer stage $name"
  }
  set length 0
  set seen [dict create]
  while { $kind eq "flop" && ![dict exists $seen $name] } {
    dict set seen $name 1
    incr length
    if { $flop($name) ne $clock } {
      fail "chain $index holds $name, clocked from $flop($name)"
    }
    set scan_input [[odb::dbBlock_findInst $block $name] findITerm SCD]
    if { $scan_input eq "NULL" } {
      fail "chain $index reaches $name, which has no scan input"
      break
    }
    lassign [scan_source [$scan_input getNet]] kind name
  }
  if { $kind ne "port" || $name ne $in_port } {
    fail "chain $index does not start at $in_port ($kind $name)"
  }
  lappend chain_lengths $length
}

if { [lsearch -all -inline -not $chain_lengths {}] eq {} } {
  pass "chains not stitched yet"
} elseif { [lsearch $chain_lengths {}] >= 0 } {
  fail "only some chains are stitched: $chain_lengths"
} else {
  set core_lengths [lrange $chain_lengths 0 6]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  if { $longest - $shortest > 1 } {
    fail "chains 0 to 6 range from $shortest to $longest flops"
  } else {
    pass "chains 0 to 6 hold $shortest to $longest flops"
  }
  if { [tcl::mathop::+ {*}$core_lengths] != $scan_count(core_clk) } {
    fail "chains 0 to 6 hold [tcl::mathop::+ {*}$core_lengths] of $scan_count(core_clk) core_clk scan flops"
  }
  if { [lindex $chain_lengths 7] != $scan_count(cfg_clk) } {
    fail "chain 7 holds [lindex $chain_lengths 7] of $scan_count(cfg_clk) cfg_clk scan flops"
  } else {
    pass "chain 7 holds all $scan_count(cfg_clk) cfg_clk scan flops"
  }
}

# VERDICT
if { $failures > 0 } {
  puts "TARGETS FAIL ($failures)"
  exit 1
}
puts "TARGETS PASS"
