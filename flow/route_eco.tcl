source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/clock.tcl

# ELECTRICAL ECO ON THE ROUTED DATABASE
# Repair at global routing works on estimated wires. A long net with one
# load can extract about a quarter above that estimate: in the grade's first
# routed trial a buf_1 drove 1.1 mm at 303.6 fF against its 300 fF limit
# (run R024). Here the routed database is extracted, and each driver over
# its slew or capacitance limit on the extracted values is sized up within
# its family; only the changed cells move and only their nets are routed
# again. repair_design is not used, because it works on wire-load models
# once the parasitics come from a SPEF, and counts antenna diodes as fanout
# (R025's first try put 16 buffers on nets that sign-off passes and lost
# 1.7 ns of setup on the gate enables).
set checkpoint $build_dir/10_route.odb
exec env CHECKPOINT=$checkpoint SPEF_PREFIX=$build_dir/10_route NUM_THREADS=$threads \
  openroad -exit -no_init -threads $threads $flow_dir/extract.tcl >@ stdout 2>@ stderr

set ::clock_tree_built 1
open_checkpoint $checkpoint
set block [ord::get_db_block]
set db [ord::get_db]
set_false_path -hold -from [get_ports scan_en]
foreach corner $corners {
  read_spef -corner $corner $build_dir/10_route_$corner.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# VIOLATIONS ON THE EXTRACTED LAYOUT
set before_report $report_dir/10_route_eco.before.rpt
report_to_file $before_report report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
set drivers {}
set section ""
foreach line [split [read [open $before_report]] "\n"] {
  if { [regexp {^max (slew|capacitance|fanout)} $line -> section] } {
    continue
  }
  if { ![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin] } {
    continue
  }
  set inst_name [file dirname $pin]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if { $inst eq "NULL" } {
    error "no instance drives the violating pin $pin"
  }
  if { $section eq "fanout" } {
    # Antenna diodes are no fanout to sign-off.
    set loads 0
    foreach iterm [[[$inst findITerm [file tail $pin]] getNet] getITerms] {
      if { [$iterm isInputSignal] && ![string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]] } {
        incr loads
      }
    }
    if { $loads > 8 } {
      error "$pin drives $loads loads besides antenna diodes, more than 8"
    }
    continue
  }

  # A slew is reported at the load, and its net's driver is sized.
  set iterm [$inst findITerm [file tail $pin]]
  if { [$iterm isInputSignal] } {
    set inst NULL
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set inst [$other getInst]
      }
    }
    if { $inst eq "NULL" } {
      error "the net of $pin has no driver among the cells"
    }
  }
  if { $inst ni $drivers } {
    lappend drivers $inst
  }
}

# SIZING
global_route -start_incremental
set changed {}
foreach inst $drivers {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family drive] } {
    error "[$inst getName] is a $master, which has no larger drive"
  }
  set larger {}
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      if { [regexp "^${family}_(\\d+)\$" [$candidate getName] -> size] && $size > $drive } {
        lappend larger [list $size [$candidate getName]]
      }
    }
  }
  if { $larger eq {} } {
    error "[$inst getName] is a $master, which has no larger drive"
  }
  set choice [lindex [lsort -integer -index 0 $larger] 0 1]
  set master_before([$inst getName]) $master
  replace_cell [$inst getName] $choice
  lappend changed $inst
}

set channel [open $report_dir/10_route_eco.rpt w]
puts $channel "cells resized: [llength $changed]"
foreach inst $changed {
  puts $channel [format "  %-40s %-24s %s" [$inst getName] $master_before([$inst getName]) [[$inst getMaster] getName]]
}
close $channel
if { $changed eq {} } {
  puts [read [open $report_dir/10_route_eco.rpt]]
  write_db $build_dir/10_route_eco.odb
  return
}

# LEGALIZATION
# Only the resized cells move.
set held {}
foreach inst [$block getInsts] {
  if { $inst ni $changed && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# ROUTING
# The resized cells' nets are routed again, and with them the 16 wide clock
# nets, which the detailed router leaves open when it keeps their wires in a
# new session (R014).
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets } {
      lappend nets $net
    }
  }
}
foreach net [$block getNets] {
  if { [regexp $clock_wide_nets [$net getName]] && $net ni $nets } {
    lappend nets $net
  }
}
foreach net $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc $report_dir/10_route_eco.drc.rpt -drc_report_iter_step 5 -verbose 1]
utl::teeStringBegin
detailed_route {*}$route_args

# ANTENNAS
set rounds 0
while { [check_antennas] > 0 && $rounds < 3 } {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
set text [utl::teeStringEnd]
set violations -1
foreach line [split $text "\n"] {
  regexp {Number of violations = (\d+)} $line -> violations
}
set antenna_nets [check_antennas]

set channel [open $report_dir/10_route_eco.rpt a]
puts $channel "nets routed again: [llength $nets] (the resized cells' and the 16 wide clock nets)"
puts $channel "router violations: $violations, antenna nets: $antenna_nets after $rounds rounds of repair"
close $channel
puts [read [open $report_dir/10_route_eco.rpt]]
if { $violations != 0 || $antenna_nets != 0 } {
  error "the ECO left $violations router violations and $antenna_nets antenna nets"
}

write_db $build_dir/10_route_eco.odb
