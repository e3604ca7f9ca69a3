source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl

open_checkpoint $build_dir/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK DOMAINS
foreach clock $clocks {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set domain([[sta::sta_to_db_inst $cell] getName]) $clock
  }
}

# SCAN NETS
# SCD is tied low until the chains are stitched by location after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_data_tie]
set scan_data [odb::dbNet_create $block scan_data_low]
[$tie findITerm [lindex $tie_low 1]] connect $scan_data

# FLOP SWAP
# The reset synchronizers and the reset copies that guard the SRAM enables
# stay off the chains.
set excluded {(^|\.)u_(core|cfg)_reset_sync\.|sram_off|ctl_rst}
foreach clock [concat $clocks none] {
  set swapped($clock) 0
  set kept($clock) {}
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![dict exists $scan_twin [$master getName]] } {
    continue
  }
  set name [$inst getName]
  set clock none
  if { [info exists domain($name)] } {
    set clock $domain($name)
  }
  if { [regexp $excluded [string map {\\ ""} $name]] } {
    lappend kept($clock) $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin [$master getName]]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect $scan_data
  incr swapped($clock)
}

if { $swapped(none) > 0 } {
  error "$swapped(none) flops have no clock"
}

set library [get_name [get_property [lindex [get_lib_cells [lindex $tie_low 0]] 0] library]]
repair_tie_fanout -separation 0 $library/[lindex $tie_low 0]/[lindex $tie_low 1]

# REPORT
file mkdir $report_dir
set channel [open $report_dir/3_scan.txt w]
puts $channel [format "%-12s %10s %10s" clock swapped kept]
foreach clock $clocks {
  puts $channel [format "%-12s %10d %10d" $clock $swapped($clock) [llength $kept($clock)]]
}
puts $channel ""
puts $channel "flops kept off the chains:"
foreach clock [concat $clocks none] {
  foreach name [lsort $kept($clock)] {
    puts $channel "  $clock  [string map {\\ ""} $name]"
  }
}
close $channel
puts [read [open $report_dir/3_scan.txt]]

write_db $build_dir/3_scan.odb
