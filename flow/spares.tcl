source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl

open_checkpoint $build_dir/5_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# ISLAND GRID
# Columns of equal pitch over the core's width, and rows of equal pitch over
# the band between the two macro rows. The free stretches along the north and
# south edges between macros take islands of their own at mid height of the
# macro row; gaps narrower than min_gap are macro channels and stay empty.
set max_pitch [dbu 200]
set min_gap [dbu 100]
set edge_clearance [dbu 20]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set band_low [$core yMin]
set band_high [$core yMax]
foreach box $macros {
  if { [$box yMax] < $core_middle } {
    set band_low [expr { max($band_low, [$box yMax]) }]
  } else {
    set band_high [expr { min($band_high, [$box yMin]) }]
  }
}

set sites {}
set columns [expr { int(ceil(double([$core dx]) / $max_pitch)) }]
set rows [expr { int(ceil(double($band_high - $band_low) / $max_pitch)) }]
set x_pitch [expr { double([$core dx]) / $columns }]
set y_pitch [expr { double($band_high - $band_low) / $rows }]
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    lappend sites [list [expr { round([$core xMin] + ($column + 0.5) * $x_pitch) }] \
      [expr { round($band_low + ($row + 0.5) * $y_pitch) }]]
  }
}

foreach side {south north} {
  set row_boxes {}
  foreach box $macros {
    if { ([$box yMax] < $core_middle) == ($side eq "south") } {
      lappend row_boxes $box
    }
  }
  set low [expr { $side eq "south" ? [$core yMin] : $band_high }]
  set high [expr { $side eq "south" ? $band_low : [$core yMax] }]
  set edges [lsort -integer -index 0 [lmap box $row_boxes { list [$box xMin] [$box xMax] }]]
  set free_start [$core xMin]
  foreach edge [concat $edges [list [list [$core xMax] [$core xMax]]]] {
    lassign $edge from to
    set width [expr { $from - $free_start - 2 * $edge_clearance }]
    if { $width >= $min_gap } {
      set count [expr { int(ceil(double($width) / $max_pitch)) }]
      for { set index 0 } { $index < $count } { incr index } {
        lappend sites [list [expr { round($free_start + $edge_clearance + ($index + 0.5) * $width / $count) }] \
          [expr { ($low + $high) / 2 }]]
      }
    } elseif { $from - $free_start >= [dbu 10] && $free_start > [$core xMin] } {
      # A channel's registers are served from its mouth in the band.
      set mouth [expr { $side eq "south" ? $band_low + $edge_clearance : $band_high - $edge_clearance }]
      lappend sites [list [expr { ($free_start + $from) / 2 }] $mouth]
    }
    set free_start [expr { max($free_start, $to) }]
  }
}

# ISLAND CONTENTS
# Two scan flops, one of each logic function that a small change is built
# from, a buffer and a delay cell for timing, two antenna diodes, and ties.
# Rows of an island are filled in this order.
set island_rows {
  {
    {flop_0 sg13g2_sdfrbpq_1} {nand2 sg13g2_nand2_1} {nor2 sg13g2_nor2_1} {inv_0 sg13g2_inv_1}
    {inv_1 sg13g2_inv_1} {and2 sg13g2_and2_1} {or2 sg13g2_or2_1} {high_0 sg13g2_tiehi} {low_0 sg13g2_tielo}
  }
  {
    {flop_1 sg13g2_sdfrbpq_1} {xor2 sg13g2_xor2_1} {mux2 sg13g2_mux2_1} {a21oi sg13g2_a21oi_1}
    {o21ai sg13g2_o21ai_1} {buf sg13g2_buf_4} {delay sg13g2_dlygate4sd3_1} {diode_0 sg13g2_antennanp}
    {diode_1 sg13g2_antennanp} {high_1 sg13g2_tiehi} {low_1 sg13g2_tielo}
  }
}

# Tied inputs of each cell. Each flop's reset is tied inactive and its data
# low. No tie drives more than seven inputs besides a diode, within the
# fanout limit of 8.
set ties {
  flop_0 {RESET_B high_0 D low_0} flop_1 {RESET_B high_1 D low_1}
  nand2 {A high_0 B high_0} nor2 {A low_0 B low_0} inv_0 {A low_0} inv_1 {A high_0}
  and2 {A high_0 B high_0} or2 {A low_0 B low_0} buf {A high_0} diode_0 {A low_0}
  xor2 {A low_1 B low_1} mux2 {A0 high_1 A1 high_1 S high_1} a21oi {A1 high_1 A2 high_1 B1 high_1}
  o21ai {A1 low_1 A2 low_1 B1 low_1} delay {A low_1} diode_1 {A low_1}
}

# Flops of the two islands nearest the register port's cfg side are on
# cfg_clk, so that side can take a metal fix too.
set port_x 0
set port_y 0
set port_cells 0
foreach inst [$block getInsts] {
  if { [string match u_port_cfg.* [$inst getName]] } {
    lassign [$inst getLocation] x y
    incr port_x $x
    incr port_y $y
    incr port_cells
  }
}
if { $port_cells == 0 } {
  error "no cell of u_port_cfg found"
}
set port_x [expr { $port_x / $port_cells }]
set port_y [expr { $port_y / $port_cells }]
set by_port [lsort -real -index 1 [lmap site $sites {
  lassign $site x y
  list $site [expr { hypot($x - $port_x, $y - $port_y) }]
}]]
set cfg_sites [lmap entry [lrange $by_port 0 1] { lindex $entry 0 }]

# Scan enable of the nearest flop of the same clock, as the scan stage
# connected them; repair buffers the scan enable nets later.
foreach clock $clocks {
  set scan_flops($clock) {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if { [$inst findITerm SCE] ne "NULL" } {
      lappend scan_flops($clock) $inst
    }
  }
}
proc nearest_scan_enable { clock x y } {
  global scan_flops
  set best 1e30
  foreach inst $scan_flops($clock) {
    lassign [$inst getLocation] u v
    set distance [expr { abs($u - $x) + abs($v - $y) }]
    if { $distance < $best } {
      set best $distance
      set net [[$inst findITerm SCE] getNet]
    }
  }
  return $net
}

proc row_at { y } {
  set best 1e30
  foreach row [[ord::get_db_block] getRows] {
    set distance [expr { abs([lindex [$row getOrigin] 1] - $y) }]
    if { $distance < $best } {
      set best $distance
      set found $row
    }
  }
  return $found
}

# ISLANDS
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set island 0
set kept {}
set kept_nets {}
set channel [open $report_dir/spares.txt w]
puts $channel [format "%-10s %-8s %10s %10s %6s %10s" island clock x_um y_um cells area_um2]
foreach site $sites {
  lassign $site x y
  set clock [expr { $site in $cfg_sites ? "cfg_clk" : "core_clk" }]
  set prefix ${spare_prefix}${island}_
  set area 0
  set cells 0

  # Ties first, so that every tied input finds its net. A tie net is named
  # apart from its tie cell, since a SPEF reader takes NAME:1 for a pin of an
  # instance NAME before a node of a net NAME.
  foreach row_cells $island_rows {
    foreach entry $row_cells {
      lassign $entry role master
      if { [string match high_* $role] || [string match low_* $role] } {
        set net [odb::dbNet_create $block ${prefix}tie_${role}]
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}${role}]
        [$inst findITerm [expr { [string match high_* $role] ? [lindex $tie_high 1] : [lindex $tie_low 1] }]] connect $net
        set tie_net($role) $net
      }
    }
  }

  foreach row_cells $island_rows offset {0 1} {
    set row [row_at [expr { $y + $offset * $row_height }]]
    set width 0
    foreach entry $row_cells {
      incr width [[$db findMaster [lindex $entry 1]] getWidth]
    }
    set row_x [lindex [$row getOrigin] 0]
    set cursor [expr { $row_x + (($x - $width / 2 - $row_x) / $site_width) * $site_width }]
    foreach entry $row_cells {
      lassign $entry role master
      set inst [$block findInst ${prefix}${role}]
      if { $inst eq "NULL" } {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}${role}]
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [lindex [$row getOrigin] 1]
      $inst setPlacementStatus PLACED
      set cursor [expr { $cursor + [[$inst getMaster] getWidth] }]
      incr area [expr { [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] }]
      incr cells

      if { [dict exists $ties $role] } {
        foreach {pin tie} [dict get $ties $role] {
          [$inst findITerm $pin] connect $tie_net($tie)
        }
      }
      if { [string match flop_* $role] } {
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm SCE] connect [nearest_scan_enable $clock $x $y]
      } else {
        lappend kept $inst
      }
    }
  }
  foreach role [array names tie_net] {
    lappend kept_nets $tie_net($role)
  }
  array unset tie_net

  puts $channel [format "%-10s %-8s %10.1f %10.1f %6d %10.1f" ${spare_prefix}${island} $clock \
    [microns $x] [microns $y] $cells [expr { $area / 1e6 }]]
  incr island
}

# Supplies are connected before dont_touch, which global_connect respects.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# DISTANCE TO THE NEAREST ISLAND
set worst 0
set worst_name ""
set far 0
foreach clock $clocks {
  foreach inst $scan_flops($clock) {
    lassign [$inst getLocation] u v
    set nearest [tcl::mathfunc::min {*}[lmap site $sites {
      lassign $site x y
      expr { hypot($u - $x, $v - $y) }
    }]]
    if { $nearest > [dbu 150] } {
      incr far
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
}
puts $channel ""
puts $channel [format "%d islands, %d columns at %.1f um and %d rows at %.1f um in the band, %d along the macro rows" \
  $island $columns [microns [expr { round($x_pitch) }]] $rows [microns [expr { round($y_pitch) }]] [expr { $island - $columns * $rows }]]
puts $channel [format "registers farther than 150 um from an island: %d" $far]
puts $channel [format "farthest register from an island: %.1f um (%s)" [microns [expr { round($worst) }]] [string map {\\ ""} $worst_name]]
close $channel
puts [read [open $report_dir/spares.txt]]

write_db $build_dir/5_1_spares.odb
