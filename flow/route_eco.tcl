source [file dirname [info script]]/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/clock.tcl

# ELECTRICAL ECO ON THE ROUTED DATABASE
# Repair at global routing works on estimated wires. A long net with one
# load can extract about a quarter above that estimate: in the grade's first
# routed trial a buf_1 drove 1.1 mm at 303.6 fF against its 300 fF limit
# (run R024). Here the routed database is extracted, slew, capacitance and
# fanout are repaired on the extracted values with a tenth of margin, and
# only the changed cells' nets are routed again.
set checkpoint $build_dir/10_route.odb
exec env CHECKPOINT=$checkpoint SPEF_PREFIX=$build_dir/10_route NUM_THREADS=$threads \
  openroad -exit -no_init -threads $threads $flow_dir/extract.tcl >@ stdout 2>@ stderr

set ::clock_tree_built 1
open_checkpoint $checkpoint
set block [ord::get_db_block]
set_false_path -hold -from [get_ports scan_en]
foreach corner $corners {
  read_spef -corner $corner $build_dir/10_route_$corner.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# VIOLATIONS ON THE EXTRACTED LAYOUT
report_to_file $report_dir/10_route_eco.before.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}

# LEGALIZATION
# Only the new and resized cells move.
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
# The changed cells' nets are routed again, and with them the 16 wide clock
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

set channel [open $report_dir/10_route_eco.rpt w]
puts $channel "cells added or resized: [llength $changed]"
foreach inst $changed {
  set name [$inst getName]
  set was [expr { [info exists master_before($name)] ? $master_before($name) : "new" }]
  puts $channel [format "  %-40s %-24s %s" $name $was [[$inst getMaster] getName]]
}
puts $channel "nets routed again: [llength $nets] (the changed cells' and the 16 wide clock nets)"
puts $channel "router violations: $violations, antenna nets: $antenna_nets after $rounds rounds of repair"
close $channel
puts [read [open $report_dir/10_route_eco.rpt]]
if { $violations != 0 || $antenna_nets != 0 } {
  error "the ECO left $violations router violations and $antenna_nets antenna nets"
}

write_db $build_dir/10_route_eco.odb
