source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl
file mkdir $report_dir

set_thread_count $threads
read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design [dict get $design_config top]
read_constraints
set_dont_use $dont_use

# ABC BUFFERS
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CELL AREA
# Flops count at their scan twin's area, and each tie cell at one copy per
# load, since the scan stage and repair_tie_fanout give the netlist that is placed.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set name [$master getName]
  if { [dict exists $scan_twin $name] } {
    set twin [$db findMaster [dict get $scan_twin $name]]
    set area [expr { [$twin getWidth] * [$twin getHeight] }]
  }
  if { $name eq [lindex $tie_high 0] || $name eq [lindex $tie_low 0] } {
    set loads 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set loads [expr { [llength [[$iterm getNet] getITerms]] - 1 }]
      }
    }
    set area [expr { $area * max(1, $loads) }]
  }
  set cell_area [expr { $cell_area + $area }]
}
set cell_area [expr { double($cell_area) / $units / $units }]
set macro_area [expr { double($macro_area) / $units / $units }]

# CORE AND DIE
# The margin holds only the pins and their first wires, since the block has
# no ring. The floorplan snaps the core to whole sites and rows of the die.
set utilization 0.52
set aspect 4
foreach lib [$db getLibs] {
  if { [set core_site [$lib findSite $site]] ne "NULL" } {
    break
  }
}
set site_width [$core_site getWidth]
set row_height [$core_site getHeight]
set margin_x [expr { 21 * [dbu $track_pitch_x] }]
set margin_y [expr { 3 * $row_height }]

# The die height H solves (4H - 2 margin_x)(H - 2 margin_y) = core area.
# A speed grade takes the die height of the base's floorplan instead, so
# that it fills the base's slot with the same rows, macros and pins.
if { [info exists ::env(OUTLINE_ODB)] } {
  set outline_db [odb::dbDatabase_create]
  odb::read_db $outline_db $::env(OUTLINE_ODB)
  set die_height [[[[$outline_db getChip] getBlock] getDieArea] dy]
  odb::dbDatabase_destroy $outline_db
} else {
  set core_target [expr { ($cell_area + $macro_area) / $utilization * $units * $units }]
  set linear [expr { 8.0 * $margin_y + 2.0 * $margin_x }]
  set die_height [expr { ($linear + sqrt($linear * $linear - 16.0 * (4.0 * $margin_x * $margin_y - $core_target))) / 8.0 }]
}
set rows [expr { round(($die_height - 2 * $margin_y) / $row_height) }]
set core_height [expr { $rows * $row_height }]
set die_height [expr { $core_height + 2 * $margin_y }]
set die_width [expr { $aspect * $die_height }]
set core_width [expr { ($die_width - 2 * $margin_x) / $site_width * $site_width }]

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr { $core_llx + $core_width }]
set core_ury [expr { $core_lly + $core_height }]
set die_area [lmap value [list 0 0 $die_width $die_height] { microns $value }]
set core_area [lmap value [list $core_llx $core_lly $core_urx $core_ury] { microns $value }]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# PORTS BY SIDE
# Buses are kept in bit order, west to east on the north and south edges and
# south to north on the west edge.
set north_ports {meas_valid meas_ready meas_last meas_data}
set south_ports {est_valid est_ready est_last est_data}
set west_ports {
  scan_in scan_out scan_en scan_mode
  core_rst_n core_clk cfg_clk cfg_rst_n
  reg_req reg_write reg_addr reg_wdata reg_ack reg_err reg_rdata
}

proc expand_ports { block bases } {
  set names [lmap bterm [$block getBTerms] { $bterm getName }]
  set ports {}
  foreach base $bases {
    if { $base in $names } {
      lappend ports $base
      continue
    }
    set bits {}
    foreach name $names {
      if { [regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]\$" $name -> bit] } {
        lappend bits $bit
      }
    }
    if { $bits eq {} } {
      error "no port matches $base"
    }
    foreach bit [lsort -integer $bits] {
      lappend ports "$base\[$bit\]"
    }
  }
  return $ports
}

set north_ports [expand_ports $block $north_ports]
set south_ports [expand_ports $block $south_ports]
set west_ports [expand_ports $block $west_ports]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { $name ni [concat $north_ports $south_ports $west_ports] } {
    error "port $name has no side"
  }
}

set pin_pitch_x [expr { 4 * [dbu $track_pitch_x] }]
set pin_pitch_y [expr { 6 * [dbu $track_pitch_y] }]
set pin_clearance [dbu 4.8]
set min_channel [dbu 30]

# MACROS
proc find_bank { block name } {
  set found {}
  foreach inst [$block getInsts] {
    set path [string map {\\ ""} [$inst getName]]
    if { [[$inst getMaster] isBlock] && [regexp "(^|\\.)${name}(\\.|\$)" $path] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "expected one macro in $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_up { value grid } {
  return [expr { ($value + $grid - 1) / $grid * $grid }]
}

proc snap_down { value grid } {
  return [expr { $value / $grid * $grid }]
}

set bank_p [find_bank $block u_bank_p]
foreach index {0 1 2} {
  set bank_g($index) [find_bank $block u_bank_g$index]
  set bank_a($index) [find_bank $block u_bank_a$index]
}
set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macro_count
  }
}
if { $macro_count != 7 } {
  error "expected 7 macros, found $macro_count"
}

set p_width [[$bank_p getMaster] getWidth]
set p_height [[$bank_p getMaster] getHeight]
set bank_width [[$bank_g(0) getMaster] getWidth]
set bank_height [[$bank_g(0) getMaster] getHeight]

# The gap between u_bank_p and u_bank_g0 takes the measurement pins. The
# rest of the spare width is shared by the two channels between the
# response banks, and u_bank_g2 ends at the east edge of the core.
set meas_span [expr { ([llength $north_ports] - 1) * $pin_pitch_x }]
set gap_p [expr { max($min_channel, $meas_span + 2 * $pin_clearance) }]
set x_g(0) [snap_up [expr { $core_llx + $p_width + $gap_p }] $site_width]
set x_g(2) [snap_down [expr { $core_urx - $bank_width }] $site_width]
set spare [expr { $x_g(2) - $x_g(0) - 2 * $bank_width }]
set row_needed [expr { $p_width + $gap_p + 3 * $bank_width + 2 * $min_channel }]
if { $spare < 2 * $min_channel } {
  error [format "north macro row does not fit: core width %.2f um, row needs %.2f um" \
    [microns $core_width] [microns $row_needed]]
}
set x_g(1) [snap_down [expr { $x_g(0) + $bank_width + $spare / 2 }] $site_width]

set band [expr { $core_height - $p_height - $bank_height }]
if { $band < $min_channel } {
  error [format "macro rows leave %.2f um between them" [microns $band]]
}

set est_span [expr { ([llength $south_ports] - 1) * $pin_pitch_x }]
if { $est_span + 2 * $pin_clearance > $x_g(0) - $core_llx } {
  error "estimate pins do not fit west of u_bank_a0"
}

proc place_bank { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

place_bank $bank_p $core_llx [expr { $core_ury - $p_height }] R0
foreach index {0 1 2} {
  place_bank $bank_g($index) $x_g($index) [expr { $core_ury - $bank_height }] R0
  place_bank $bank_a($index) $x_g($index) $core_lly MX
}

# Rows within a row height of a macro are cut, which keeps a strip free of
# cells along the SRAM pin edges for pin access.
cut_rows -halo_width_x 2 -halo_width_y [microns $row_height]

# TIE CELLS
foreach tie [list $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells [lindex $tie 0]] 0] library]]
  repair_tie_fanout -separation 0 $library/[lindex $tie 0]/[lindex $tie 1]
}

# PINS
set pin_length [dbu 0.8]

proc place_row { ports layer x y step_x step_y size } {
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list [microns $x] [microns $y]] \
      -pin_size $size -force_to_die_boundary
    incr x $step_x
    incr y $step_y
  }
}

set x [snap_down [expr { $core_llx + $p_width + ($gap_p - $meas_span) / 2 }] [dbu $track_pitch_x]]
place_row $north_ports $pin_layer_vertical $x [expr { $die_height - $pin_length / 2 }] $pin_pitch_x 0 \
  [list 0.2 [microns $pin_length]]

set x [snap_down [expr { $core_llx + ($x_g(0) - $core_llx - $est_span) / 2 }] [dbu $track_pitch_x]]
place_row $south_ports $pin_layer_vertical $x [expr { $pin_length / 2 }] $pin_pitch_x 0 \
  [list 0.2 [microns $pin_length]]

# The clock input sits at the middle of the west edge, where the trunk runs.
set lowest [expr { $core_lly + $pin_clearance }]
set highest [expr { $core_ury - $p_height - $pin_clearance }]
set y [expr { ($core_lly + $core_ury) / 2 - [lsearch $west_ports core_clk] * $pin_pitch_y }]
set y [expr { min(max($y, $lowest), $highest - ([llength $west_ports] - 1) * $pin_pitch_y) }]
set y [snap_down $y [dbu $track_pitch_y]]
if { $y < $lowest } {
  error "west pins do not fit below u_bank_p"
}
place_row $west_ports $pin_layer_horizontal [expr { $pin_length / 2 }] $y 0 $pin_pitch_y \
  [list [microns $pin_length] 0.2]

# REPORT
set report [open $report_dir/2_floorplan.txt w]
puts $report [format "%-36s %12.1f um2" "cell area, flops at scan twin" $cell_area]
puts $report [format "%-36s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-36s %12.1f %%" "target utilization" [expr { 100 * $utilization }]]
puts $report [format "%-36s %12.2f x %.2f um" "die" [microns $die_width] [microns $die_height]]
puts $report [format "%-36s %12.2f x %.2f um" "core" [microns $core_width] [microns $core_height]]
puts $report [format "%-36s %12.2f um west, %.2f um east, %.2f um north and south" "margin" \
  [microns $core_llx] [microns [expr { $die_width - $core_urx }]] [microns $core_lly]]
puts $report [format "%-36s %12.1f %%" "utilization of the core" \
  [expr { 100 * ($cell_area + $macro_area) / ([microns $core_width] * [microns $core_height]) }]]
puts $report [format "%-36s %12.2f um" "gap u_bank_p to u_bank_g0" \
  [microns [expr { $x_g(0) - $core_llx - $p_width }]]]
puts $report [format "%-36s %12.2f um, %.2f um" "channels between response banks" \
  [microns [expr { $x_g(1) - $x_g(0) - $bank_width }]] [microns [expr { $x_g(2) - $x_g(1) - $bank_width }]]]
puts $report ""
foreach inst [concat $bank_p [lmap index {0 1 2} { set bank_g($index) }] [lmap index {0 1 2} { set bank_a($index) }]] {
  set box [$inst getBBox]
  puts $report [format "%-36s %4s  %9.3f %9.3f %9.3f %9.3f" [string map {\\ ""} [$inst getName]] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report
puts [read [open $report_dir/2_floorplan.txt]]

write_db $build_dir/2_floorplan.odb
