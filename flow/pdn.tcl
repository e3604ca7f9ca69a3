source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl

open_checkpoint $build_dir/3_scan.odb
set block [ord::get_db_block]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are the TopMetal1 straps, and TopMetal2 stays empty
# for the chip's grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies are upright Metal4 straps, with VDD! in the periphery and
# VDDARRAY! over the array. Metal5 straps at a 20 um pitch cross both parts
# in either orientation and carry them up to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Standard cells are not on rows yet, so only the grid and the macros are checked.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Every strap of every SRAM supply pin must have a via from the Metal5 grid.
proc via_boxes { block net_name } {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via eq "NULL" } {
        set via [$sbox getTechVia]
      }
      if { [[$via getBottomLayer] getName] eq "Metal4" } {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

set vias(VDD) [via_boxes $block VDD]
set vias(VSS) [via_boxes $block VSS]
set open_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no net"
      incr open_pins
      continue
    }
    foreach geometry [$iterm getGeometries] {
      set box [lindex $geometry 1]
      set reached 0
      foreach via $vias([$net getName]) {
        lassign $via x_min y_min x_max y_max
        if { $x_min < [$box xMax] && $x_max > [$box xMin] && $y_min < [$box yMax] && $y_max > [$box yMin] } {
          set reached 1
          break
        }
      }
      if { !$reached } {
        puts "Error: [$inst getName]/[[$iterm getMTerm] getName] strap at\
          [microns [$box xMin]] [microns [$box yMin]] has no via"
        incr open_pins
      }
    }
  }
}
if { $open_pins > 0 } {
  error "$open_pins SRAM supply straps are not connected to the grid"
}

write_db $build_dir/4_pdn.odb
